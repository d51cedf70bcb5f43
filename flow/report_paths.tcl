# worst paths of a saved stage by unit and loop stage; run with STAGE_ODB, STAGE_SDC, STAGE_CORNER and, for
# extracted parasitics, STAGE_SPEF
source [file join [file dirname [info script]] kit.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(STAGE_CORNER)
read_db $::env(STAGE_ODB)
foreach vt {LVT SLVT} {
  foreach lib [kit_libs $platform $vt [dict get {slow SS fast FF} $corner]] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match *cts* [$inst getName]]} { set tree 1; break }
}
if {$tree} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(STAGE_SDC)
}
# an extraction where one is given, else the estimate of the stage
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
  set parasitics extracted
} else {
  set parasitics placement
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} { set parasitics global_routing; break }
  }
  estimate_parasitics -$parasitics
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts "stage [file tail $::env(STAGE_ODB)], [file tail $::env(STAGE_SDC)], corner $corner, clock tree $tree,\
  $parasitics parasitics, $delay delay"
report_worst_slack -$delay -digits 1
report_tns -$delay -digits 1

proc registers {patterns} {
  get_cells -quiet -filter "ref_name =~ SDF*" $patterns
}

# functional inputs only, so that the scan links are left out
proc data_pins {cells} {
  get_pins -quiet -of_objects $cells -filter "direction == input && name != CLK && name != clk && name != SI && name != SE"
}

# Cell delay is the time from a cell's input to its output, and wire delay the time from a driver to the
# next cell's input. The depth counts the cells after the launching register.
proc describe {path_end} {
  set cell 0.0
  set wire 0.0
  set depth 0
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] pin]
  set start [file dirname [get_full_name $first]]
  set last_instance ""
  set last_arrival ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set instance [expr {[string first / $name] < 0 ? "" : [file dirname $name]}]
    set arrival [get_property $point arrival]
    if {$last_arrival ne ""} {
      if {$instance ne "" && $instance eq $last_instance} {
        set cell [expr {$cell + $arrival - $last_arrival}]
        if {$instance ne $start} { incr depth }
      } else {
        set wire [expr {$wire + $arrival - $last_arrival}]
      }
    }
    set last_instance $instance
    set last_arrival $arrival
  }
  set total [expr {$cell + $wire}]
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  format "%8.1f  %5d  %7.1f  %7.1f  %5.1f%%" [get_property $path_end slack] $depth $cell $wire $share
}

proc endpoints {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return "$start -> $end"
}

# unit of an endpoint, and the loop stage in a lane
proc unit {name} {
  foreach {pattern label} {
    {/SI$} {scan link}
    {g_lane\[\d+\]\.u_lane\.(edge_term|stay_tie_r1|mode_r1)} R1
    {g_lane\[\d+\]\.u_lane\.\w+_r2} R2
    {g_lane\[\d+\]\.u_lane\.\w+_r3} R3
    {g_lane\[\d+\]\.u_lane\.(total_r4|pointer)} R4
    {u_column_store\.g_slot.*stored} R5
    {/ENA$} {clock gate}
    {u_column_store} {column store}
    {u_posterior} posterior
    {u_bank} banks
    {u_traceback} traceback
    {u_chain|^chain_} chain
    {u_sequencer} sequencer
    {u_ingress|^score_} ingress
  } {
    if {[regexp $pattern $name]} { return $label }
  }
  return other
}

# crfd16 holds crfd as u_crfd
set top [expr {[llength [get_cells -quiet u_crfd.*]] ? "u_crfd." : ""}]
set lanes [llength [get_cells ${top}g_lane*.u_gate.u_icg]]
set lane ${top}g_lane*.u_lane
set r1 [registers "$lane.edge_term* $lane.stay_tie_r1* $lane.mode_r1*"]
set column [registers ${top}u_column_store.g_slot*]
set entry [registers ${top}u_ingress.g_entry*]
set buffers [registers ${top}u_ingress.g_slot*]
set banks [get_cells -filter "ref_name == fakeram_256x128"]

# the leaves of the posterior's group tree are its last nodes, 80 bits each
set leaves {}
set nodes {}
foreach cell [registers ${top}u_posterior.node*] {
  regexp {node\[(\d+)\]} [get_full_name $cell] -> bit
  if {$bit >= 80 * ($lanes - 1)} { lappend leaves $cell } else { lappend nodes $cell }
}

set groups [list \
  "R1, shuffle and score add"       [list -from $column -to [data_pins $r1]] \
  "R1, shuffle select fan-out"      [list -from [registers ${top}u_sequencer.r1_*] -to [data_pins $r1]] \
  "R1, score from timestep buffers" [list -from $buffers -to [data_pins $r1]] \
  "R2, lse2 pairs"                  [list -to [data_pins [registers $lane.*_r2*]]] \
  "R3, moves combined"              [list -to [data_pins [registers $lane.*_r3*]]] \
  "R4, lse2 and pointer select"     [list -to [data_pins [registers "$lane.total_r4* $lane.pointer*"]]] \
  "R5, offset and write back"       [list -to [data_pins $column]] \
  "score bus, pins to entry"        [list -from [get_ports score_t*] -to [data_pins $entry]] \
  "score bus, entry to buffers"     [list -from $entry -to [data_pins $buffers]] \
  "ingress"                         [list -to [data_pins [registers ${top}u_ingress.*]]] \
  "column store, offset"            [list -to [data_pins [registers ${top}u_column_store.slot_offset*]]] \
  "posterior, term delay"           [list -to [data_pins [registers ${top}u_posterior.term_delay*]]] \
  "posterior, leaves"               [list -to [data_pins $leaves]] \
  "posterior, tree of $lanes"       [list -to [data_pins $nodes]] \
  "posterior, classes"              [list -to [data_pins [registers "${top}u_posterior.accumulated* ${top}u_posterior.pair_*
                                              ${top}u_posterior.rest* ${top}u_posterior.normalizer*
                                              ${top}u_posterior.quality* ${top}u_posterior.stay_*"]]] \
  "banks, into wrapper and macro"   [list -to [data_pins [concat [registers ${top}u_bank*] $banks]]] \
  "banks, macro read data"          [list -from $banks] \
  "traceback"                       [list -to [data_pins [registers ${top}u_traceback.*]]] \
  "chain"                           [list -to [concat [data_pins [registers ${top}u_chain.*]] \
                                              [get_ports {chain_out_* chain_in_credit*}]]] \
  "sequencer"                       [list -to [data_pins [registers ${top}u_sequencer.*]]] \
  "clock gate enables"              [list -to [get_pins -quiet */ENA]] \
]

# ten worst endpoints
set header [format "%-32s  %8s  %5s  %7s  %7s  %6s  %s" group slack depth cell wire wire% "start -> end"]
puts "\nten worst paths, $delay delay, ps"
puts $header
set worst [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $worst 0 9] {
  set end [get_full_name [get_property $path_end endpoint]]
  puts [format "%-32s  %s  %s" [unit $end] [describe $path_end] [endpoints $path_end]]
}

# worst path of each group
puts "\nworst path of each group, $delay delay, ps"
puts $header
dict for {name arguments} $groups {
  set path_end ""
  catch {set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$arguments] 0]}
  if {$path_end eq ""} {
    puts [format "%-32s  %8s" $name "no path"]
    continue
  }
  puts [format "%-32s  %s  %s" $name [describe $path_end] [endpoints $path_end]]
}

# where the units sit
set dbu [$block getDbUnitsPerMicron]
set places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(?:u_crfd\.)?g_lane\\?\[(\d+)\\?\]\.} $name -> index]} {
    set key [format "lane %2d" $index]
  } elseif {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  } elseif {![regexp {^(?:u_crfd\.)?(u_column_store|u_posterior|u_ingress|u_bank)} $name -> key]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend places $key [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
puts "\nmean place of each lane's cells and of the units' registers, um"
puts [format "%-16s  %6s  %7s  %7s  %7s  %7s" unit cells "mean x" "mean y" "min x" "max x"]
foreach key [lsort [dict keys $places]] {
  set xs {}
  set ys {}
  foreach {x y} [dict get $places $key] {
    lappend xs $x
    lappend ys $y
  }
  set count [llength $xs]
  puts [format "%-16s  %6d  %7.1f  %7.1f  %7.1f  %7.1f" $key $count [expr {[tcl::mathop::+ {*}$xs] / $count}] \
    [expr {[tcl::mathop::+ {*}$ys] / $count}] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
