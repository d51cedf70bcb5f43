# sta takes no script arguments, so the options come as a Tcl list in MODEL_CHECK_ARGS

proc fail {message} {
  puts "cannot run: $message"
  puts "FAIL"
  exit 1
}

array set option {-lib {} -netlist "" -top "" -spef "" -port_spef "" -sdc "" -period 1000 -derate {} -case {}
  -conditions "" -out ""}
if {![info exists ::env(MODEL_CHECK_ARGS)]} { fail "MODEL_CHECK_ARGS is not set" }
foreach {name value} $::env(MODEL_CHECK_ARGS) {
  if {![info exists option($name)]} { fail "unknown option $name" }
  set option($name) $value
}
foreach name {-lib -netlist -top -conditions -out} {
  if {$option($name) eq ""} { fail "$name is required" }
}
foreach file [concat $option(-lib) $option(-netlist) $option(-spef) $option(-port_spef) $option(-sdc) \
    $option(-conditions)] {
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
  foreach {port value} $option(-case) {
    set_case_analysis $value [get_ports $port]
  }
} message]} { fail "constraints: $message" }
set clocks [get_clocks -quiet clk]
if {[llength $clocks] != 1} { fail "no clock clk" }
set period [get_property $clocks period]
if {abs($period - $option(-period)) > 0.01} { fail "clk has a period of $period ps, the mode $option(-period) ps" }
set_propagated_clock $clocks
set_clock_latency -source 0 $clocks

# zero budgets at every port
set clock_port [get_ports clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set outputs [all_outputs]
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 $outputs
foreach port [concat $inputs $outputs] {
  set port_of([get_full_name $port]) $port
}

# conditions: a clock slew, and a slew at every input and a load at every output
set conditions {}
set stream [open $option(-conditions)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} { continue }
  switch -- [lindex $line 0] {
    condition {
      set condition [lindex $line 1]
      lappend conditions $condition
      set settings($condition) {}
    }
    clock - slew - load {
      if {![info exists condition]} { fail "a setting ahead of the first condition" }
      lappend settings($condition) $line
    }
    default { fail "cannot read the condition line '$line'" }
  }
}
close $stream
if {$conditions eq {}} { fail "no condition in $option(-conditions)" }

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
puts $stream "# condition port direction max_rise max_fall min_rise min_fall (slacks in ps, period $period)"
foreach condition $conditions {
  array unset given
  foreach setting $settings($condition) {
    lassign $setting kind value names
    if {$kind eq "clock"} {
      set_input_transition $value $clock_port
      set given(clk) 1
      continue
    }
    set ports {}
    foreach name $names {
      if {![info exists port_of($name)]} { fail "$condition: no port $name" }
      lappend ports $port_of($name)
      set given($name) 1
    }
    if {$kind eq "slew"} {
      set_input_transition $value $ports
    } else {
      set_load $value $ports
    }
  }

  # A load set on a port after the first update leaves its net's parasitics stale or drops them, so the
  # port nets are read again after every change. That gives the figures of a fresh session.
  if {$option(-port_spef) ne ""} {
    if {[catch { read_spef $option(-port_spef) } message]} { fail "port nets: $message" }
  }
  if {[array size given] != [array size port_of] + 1} {
    fail "$condition sets [array size given] of [expr {[array size port_of] + 1}] ports"
  }
  report_checks -path_delay min_max -format end > /dev/null
  foreach port $inputs {
    puts $stream [join [list $condition [get_full_name $port] input [figure $port slack_max_rise] \
      [figure $port slack_max_fall] [figure $port slack_min_rise] [figure $port slack_min_fall]]]
  }
  foreach port $outputs {
    puts $stream [join [list $condition [get_full_name $port] output [figure $port slack_max_rise] \
      [figure $port slack_max_fall] [figure $port slack_min_rise] [figure $port slack_min_fall]]]
  }
  puts "$condition done"
}
close $stream
puts "ports [expr {[llength $inputs] + [llength $outputs]}] conditions [llength $conditions]"
puts "DONE"
