# sta takes no script arguments, so the options come as a Tcl list in ABUTMENT_ARGS

proc fail {message} {
  puts "cannot run: $message"
  puts "FAIL"
  exit 1
}

array set option {-lib "" -netlist "" -top "" -period 1000 -setup_uncertainty 30 -hold_uncertainty 10
  -derate {0.95 1.05} -slew 20}
if {![info exists ::env(ABUTMENT_ARGS)]} { fail "ABUTMENT_ARGS is not set" }
foreach {name value} $::env(ABUTMENT_ARGS) {
  if {![info exists option($name)]} { fail "unknown option $name" }
  set option($name) $value
}
if {$option(-top) eq ""} { fail "-top is required" }
foreach file [list $option(-lib) $option(-netlist)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

if {[catch {
  read_liberty $option(-lib)
  read_verilog $option(-netlist)
  link_design $option(-top)
} message]} { fail $message }

# clk, ideal at both copies
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period $option(-period) [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $option(-setup_uncertainty) [get_clocks clk]
set_clock_uncertainty -hold $option(-hold_uncertainty) [get_clocks clk]
set_input_transition $option(-slew) [get_ports clk]
set_timing_derate -early [lindex $option(-derate) 0]
set_timing_derate -late [lindex $option(-derate) 1]

# data and valid from a to b, credit from b back to a
set links {
  a_to_b {b/chain_in_data[*] b/chain_in_valid}
  b_to_a {a/chain_out_credit[*]}
}
foreach {link pins} $links {
  set endpoints [get_pins $pins]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} { fail "no $check path $link" }
    set worst [lindex $paths 0]
    puts [format "link %s %s paths %d worst %.2f at %s" $link $check [llength $paths] \
      [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
  }
}
report_checks -to [get_pins {b/chain_in_* a/chain_out_credit[*]}] -path_delay min_max -format full_clock_expanded

puts "DONE"
