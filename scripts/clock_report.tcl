# clock arrival at every register of a routed layout, for one mode and one corner
# openroad takes no script arguments, so the options come as a Tcl list in CLOCK_REPORT_ARGS

proc fail {message} {
  puts "cannot run: $message"
  puts "FAIL"
  exit 1
}

array set option {
  -def "" -odb "" -lef {} -lib {} -sdc "" -spef "" -rcx "" -mode "" -corner "" -clock clk
  -latency {} -skew 80 -chain_spread 70 -table "" -write_spef "" -flop_test_enable 0
  -apart_gates {*u_posterior.*}
}
if {![info exists ::env(CLOCK_REPORT_ARGS)]} { fail "CLOCK_REPORT_ARGS is not set" }
foreach {name value} $::env(CLOCK_REPORT_ARGS) {
  if {![info exists option($name)]} { fail "unknown option $name" }
  set option($name) $value
}
set required [expr {$option(-write_spef) eq "" ? {-lib -sdc -mode -corner} : {-rcx}}]
foreach name $required {
  if {$option($name) eq ""} { fail "$name is required" }
}
foreach file [concat $option(-lef) $option(-lib) $option(-sdc) $option(-def) $option(-odb) $option(-spef) $option(-rcx)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# design and views
if {[catch {
  foreach lib $option(-lib) { read_liberty $lib }
  if {$option(-odb) ne ""} {
    read_db $option(-odb)
  } else {
    if {$option(-def) eq ""} { error "-def or -odb is required" }
    foreach lef $option(-lef) { read_lef $lef }
    read_def $option(-def)
  }
} message]} { fail $message }

# parasitics
if {[catch {
  if {$option(-spef) ne ""} {
    read_spef $option(-spef)
  } elseif {$option(-rcx) ne ""} {
    extract_parasitics -ext_model_file $option(-rcx)
  } else {
    error "-spef or -rcx is required, since arrivals without parasitics mean nothing here"
  }
} message]} { fail $message }

# extraction alone, so that the sessions of every mode and corner share one SPEF
if {$option(-write_spef) ne ""} {
  if {[catch {write_spef $option(-write_spef)} message]} { fail $message }
  puts "wrote $option(-write_spef)"
  exit 0
}

# constraints, with the tree in place
set clock_tree_built 1
if {[catch {read_sdc $option(-sdc)} message]} { fail "$option(-sdc): $message" }

# The timer passes no clock edge through a gate whose test enable is held at 1, so in shift mode
# the scan flops' SE pins are held in place of the port; the clock gates' enables are then left open.
if {$option(-flop_test_enable)} {
  set scan_port [get_ports -quiet scan_en]
  if {[llength $scan_port] == 0} { fail "no port scan_en" }
  unset_case_analysis $scan_port
  set flop_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {[llength $flop_pins] == 0} { fail "no scan flop SE pins" }
  set_case_analysis 1 $flop_pins
}
set clocks [get_clocks -quiet $option(-clock)]
if {[llength $clocks] == 0} { fail "the SDC makes no clock $option(-clock)" }
set_propagated_clock $clocks
set_cmd_units -time ps
report_checks -path_delay max -format end > /dev/null
set waveform [lmap edge [[lindex $clocks 0] waveform] { sta::time_sta_ui $edge }]
set edge_time(rise) [lindex $waveform 0]
set edge_time(fall) [lindex $waveform 1]

set block [ord::get_db_block]
proc is_block {instance} {
  return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}

# the latency of the active edge is taken midway between early and late arrival, the underated value under symmetric derates
proc latency {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} { return "" }
  return [expr {($late + $early) / 2.0 - $::edge_time($edge)}]
}

# registers
set arrival [dict create]
set unclocked {}
foreach edge {rise fall} {
  foreach pin [all_registers -edge_triggered -${edge}_clock $clocks -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[is_block $instance]} continue
    dict set clock_pin [get_full_name $instance] $pin
    set value [latency $pin $edge]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set arrival [get_full_name $instance] $value
  }
}
if {[dict size $arrival] == 0} { fail "no register is clocked by $option(-clock)" }

proc registers_from {pins} {
  set found {}
  if {[llength $pins] == 0} { return $found }
  foreach pin [get_fanout -from $pins -endpoints_only -flat -trace_arcs all] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin lib_pin_name] in {SI SE}} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::arrival $name]} { dict set found $name 1 }
  }
  return [dict keys $found]
}

proc registers_to {pins} {
  set found {}
  if {[llength $pins] == 0} { return $found }
  foreach pin [get_fanin -to $pins -startpoints_only -flat -trace_arcs all] {
    if {[catch {get_cells -quiet -of_objects $pin} cell] || [llength $cell] == 0} continue
    set name [get_full_name $cell]
    if {[dict exists $::arrival $name]} { dict set found $name 1 }
  }
  return [dict keys $found]
}

proc ports {patterns direction} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq $direction} { lappend found $port }
    }
  }
  return $found
}

# port registers
set score_in [registers_from [ports {score_*} input]]
set score_out [registers_to [ports {score_*} output]]
set west [concat [registers_from [ports {chain_in_*} input]] [registers_to [ports {chain_in_*} output]]]
set east [concat [registers_from [ports {chain_out_*} input]] [registers_to [ports {chain_out_*} output]]]
set port_registers [lsort -unique [concat $score_in $score_out $west $east]]
set west [lsort -unique $west]
set east [lsort -unique $east]
set group [dict create]
foreach name $port_registers { dict set group $name score }
foreach name $east { dict set group $name east_chain }
foreach name $west { dict set group $name west_chain }

proc stats {names} {
  set values [lmap name $names { dict get $::arrival $name }]
  if {[llength $values] == 0} { return {0 0 0 0} }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean]
}

set failed 0
set rows {}
proc row {group names limit verdict} {
  lassign [stats $names] count low high mean
  lappend ::rows [format "%-26s %7d %8.1f %8.1f %8.1f %8.1f  %-22s %s" $group $count $low $high $mean \
    [expr {$high - $low}] $limit $verdict]
  if {$verdict eq "FAIL"} { set ::failed 1 }
}

set all [dict keys $arrival]
lassign [stats $all] count low high mean
row "all registers" $all "skew <= $option(-skew)" [expr {$high - $low <= $option(-skew) ? "ok" : "FAIL"}]

lassign [stats $port_registers] count low high mean
if {$count == 0} {
  row "port registers" {} "some" FAIL
} elseif {[llength $option(-latency)] == 2} {
  lassign $option(-latency) latency_min latency_max
  set verdict [expr {$low >= $latency_min && $high <= $latency_max ? "ok" : "FAIL"}]
  row "port registers" $port_registers "insertion $latency_min to $latency_max" $verdict
} else {
  row "port registers" $port_registers "insertion not judged" "--"
}
row "  score inputs" $score_in "" [expr {[llength $score_in] ? "" : "FAIL"}]
row "  score outputs" $score_out "" [expr {[llength $score_out] ? "" : "FAIL"}]
row "  west chain" $west "" [expr {[llength $west] ? "" : "FAIL"}]
row "  east chain" $east "" [expr {[llength $east] ? "" : "FAIL"}]
set chain [lsort -unique [concat $west $east]]
lassign [stats $chain] count low high mean
row "west and east chain" $chain "spread <= $option(-chain_spread)" \
  [expr {$count > 0 && $high - $low <= $option(-chain_spread) ? "ok" : "FAIL"}]

# a port register's leaf net carries no clock gate of the named units, whose subtrees would set its latency
set shared {}
foreach name $port_registers {
  set clock_net [get_nets -quiet -of_objects [dict get $clock_pin $name]]
  if {[llength $clock_net] == 0} { fail "$name has no clock net" }
  foreach pin [get_pins -of_objects $clock_net] {
    set gate [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $gate ref_name]]} continue
    foreach pattern $option(-apart_gates) {
      if {[string match $pattern [get_full_name $gate]]} { dict set shared [get_full_name $gate] [get_full_name $clock_net] }
    }
  }
}
lappend rows [format "%-26s %7d %8s %8s %8s %8s  %-22s %s" "gates on port leaves" [dict size $shared] "" "" "" "" \
  "none of [join $option(-apart_gates)]" [expr {[dict size $shared] ? "FAIL" : "ok"}]]
if {[dict size $shared]} {
  set failed 1
  dict for {gate net} $shared { lappend rows "  $gate on $net" }
}

# banks, for information
set bank_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pin ""
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_clock]} {
      set clock_pin $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  if {$clock_pin eq ""} continue
  set bank_arrival [latency $clock_pin rise]
  set near [lsort -unique [concat [registers_to $inputs] [registers_from $outputs]]]
  lassign [stats $near] near_count near_low near_high near_mean
  set shown [string map {\\ ""} $name]
  if {$bank_arrival eq ""} {
    lappend bank_rows [format "%-40s %8s" $shown "unclocked"]
  } else {
    lappend bank_rows [format "%-40s %8.1f %6d %8.1f %8.1f" $shown $bank_arrival $near_count $near_mean \
      [expr {$near_count ? $near_mean - $bank_arrival : 0}]]
  }
}

puts "mode $option(-mode), corner $option(-corner): [dict size $arrival] registers, [llength $port_registers] at ports, times in ps"
puts [format "%-26s %7s %8s %8s %8s %8s  %-22s %s" group count min max mean spread target verdict]
foreach line $rows { puts $line }
if {[llength $unclocked]} {
  puts "registers without an arrival: [llength $unclocked] ([lrange $unclocked 0 3])"
  set failed 1
}
if {[llength $bank_rows]} {
  puts [format "%-40s %8s %6s %8s %8s" "bank clock pin" arrival regs "reg mean" lead]
  foreach line $bank_rows { puts $line }
}

if {$option(-table) ne ""} {
  set stream [open $option(-table) w]
  puts $stream "register\tgroup\tarrival_ps"
  foreach name $all {
    set kind [expr {[dict exists $group $name] ? [dict get $group $name] : "other"}]
    puts $stream [format "%s\t%s\t%.2f" $name $kind [dict get $arrival $name]]
  }
  close $stream
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
