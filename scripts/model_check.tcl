# sta takes no script arguments, so the options come as a Tcl list in MODEL_CHECK_ARGS

proc fail {message} {
  puts "cannot run: $message"
  puts "FAIL"
  exit 1
}

array set option {-lib {} -netlist "" -top "" -spef "" -sdc "" -period 1000 -derate {} -slew 20 -load 4 -out ""}
if {![info exists ::env(MODEL_CHECK_ARGS)]} { fail "MODEL_CHECK_ARGS is not set" }
foreach {name value} $::env(MODEL_CHECK_ARGS) {
  if {![info exists option($name)]} { fail "unknown option $name" }
  set option($name) $value
}
foreach name {-lib -netlist -top -out} {
  if {$option($name) eq ""} { fail "$name is required" }
}
foreach file [concat $option(-lib) $option(-netlist) $option(-spef) $option(-sdc)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# design
if {[catch {
  foreach lib $option(-lib) { read_liberty $lib }
  read_verilog $option(-netlist)
  link_design $option(-top)
  if {$option(-spef) ne ""} { read_spef $option(-spef) }
} message]} { fail $message }

# constraints: the block's own, or for the model a clock and the chip's derate, which the model's
# delay arcs leave to the chip while its checks hold the block's own
set_cmd_units -time ps -capacitance fF
if {[catch {
  if {$option(-sdc) ne ""} {
    read_sdc $option(-sdc)
  } else {
    create_clock -name clk -period $option(-period) [get_ports clk]
    if {[llength $option(-derate)] == 2} {
      set_timing_derate -early [lindex $option(-derate) 0]
      set_timing_derate -late [lindex $option(-derate) 1]
    }
  }
} message]} { fail "constraints: $message" }
set clocks [get_clocks -quiet clk]
if {[llength $clocks] != 1} { fail "no clock clk" }
set_propagated_clock $clocks
set_clock_latency -source 0 $clocks

# zero budgets at every port, with one slew and one load
set clock_port [get_ports clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set outputs [all_outputs]
set_input_transition $option(-slew) [all_inputs]
set_load $option(-load) $outputs
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 $outputs
report_checks -path_delay min_max -format end > /dev/null

# slacks against zero budgets: the caller turns them into setup, hold and clock-to-output times
proc figure {port property} {
  # held by case analysis
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} {
    return "-"
  }
  set slack [get_property $port $property]
  if {$slack eq "" || [string is alpha -strict $slack] || abs($slack) > 1e20} { return "-" }
  return $slack
}
set stream [open $option(-out) w]
puts $stream "# port direction max_rise max_fall min_rise min_fall (slacks in ps)"
foreach port $inputs {
  puts $stream [join [list [get_full_name $port] input [figure $port slack_max_rise] [figure $port slack_max_fall] \
    [figure $port slack_min_rise] [figure $port slack_min_fall]]]
}
foreach port $outputs {
  puts $stream [join [list [get_full_name $port] output [figure $port slack_max_rise] [figure $port slack_max_fall] \
    [figure $port slack_min_rise] [figure $port slack_min_fall]]]
}
close $stream
puts "ports [expr {[llength $inputs] + [llength $outputs]}]"
puts "DONE"
