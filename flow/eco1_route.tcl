source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb eco1_0_start.sdc
source [file join [file dirname [info script]] eco1_sites.tcl]
set block [ord::get_db_block]
set constraints [file dirname $::env(BLOCK_SDC)]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set stage $::env(RUN_LOG_NAME_STEM)

# the ECO's cells are the start's cells that the patch changed or added, which eco1_1_patch lists
set start_cells {}
set input [open $::env(RESULTS_DIR)/eco1_start_cells.txt]
foreach name [split [read $input] \n] {
  if {$name ne ""} { dict set start_cells $name 1 }
}
close $input
set touched {}
set input [open $::env(RESULTS_DIR)/eco1_touched.txt]
foreach name [split [read $input] \n] {
  if {$name ne ""} { dict set touched $name 1 }
}
close $input

# before the first route, every net that the patch changed is routed again, so its old wire goes first;
# the second pass starts from a routed layout
global_route -start_incremental
set rerouted 0
if {$::env(ECO_PARASITICS) eq "placement"} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}

# parasitics: the unchanged nets as extracted, the rest estimated from placement before the first route
# and extracted for the second; repair estimates the nets it changes
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
if {$::env(ECO_PARASITICS) eq "placement"} {
  # the extractor refuses a layout with unrouted pins, so the unchanged nets come from the start's SPEF
  set spef $::env(ECO_START_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$stage.spef
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# repair changes only the ECO's own cells and nets: every other cell and net of the start is held
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![is_fill $inst]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 950 "ECO $stage: $held_cells cells and [llength $held_nets] nets held, [dict size $touched] nets free"

proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { utl::error FLW 951 "No $side path at the $corner corner." }
  get_property [lindex $ends 0] slack
}

# setup at the slow corner and hold at the fast one, in both modes, the flow SDC last, since repair reads it
proc report_slack {when} {
  foreach mode {func shift flow} {
    read_sdc $::constraints/crfd_$mode.sdc
    if {$mode eq "flow"} {
      unset_case_analysis [get_ports scan_en]
    }
    utl::info FLW 952 [format "ECO %s %s, %s: setup %+.2f ps at SS, hold %+.2f ps at FF" $::stage $when $mode \
      [worst max slow] [worst min fast]]
  }
}

# worst paths through the new logic
proc report_new {when} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]] }
      }
    }
  }
  set pins [concat {*}$pins]
  report_checks -through $pins -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 2
  report_checks -through $pins -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 2
  utl::info FLW 953 [format "ECO %s %s: through new logic, setup %+.2f ps at SS, hold %+.2f ps at FF" $::stage $when \
    [get_property [lindex [find_timing_paths -through $pins -path_delay max -scenes slow] 0] slack] \
    [get_property [lindex [find_timing_paths -through $pins -path_delay min -scenes fast] 0] slack]]
}

report_slack before
report_new before

# cells and pins, to find what repair changes
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $state
}
set before [snapshot]

# repair margins as the grade's own repair after routing
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 12}]
repair_timing -setup -setup_margin 8 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# cells that repair added or resized go into fill sites near where they stand
set new_cells {}
set targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
    set box [$inst getBBox]
    dict set targets [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set fills_removed [place_in_fill $new_cells $targets]
legalize $new_cells

# wires of every net whose pins repair changed or moved
set after [snapshot]
set changed {}
dict for {name old} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $old} {
    foreach {pin net} [lindex $old 2] { dict set changed $net 1 }
  }
}
dict for {name new} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $new} {
    foreach {pin net} [lindex $new 2] { dict set changed $net 1 }
  }
}
foreach name [dict keys $changed] {
  dict set touched $name 1
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 954 "ECO $stage: repair added or resized [llength $new_cells] cells and changed [dict size $changed] nets, $rerouted wires taken up"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt
set drc_report $::env(REPORTS_DIR)/${stage}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

# the record of this stage
set record [open $::env(REPORTS_DIR)/$stage.txt w]
puts $record "cells added [llength $new_cells]"
foreach inst $new_cells {
  puts $record "  [$inst getName] [[$inst getMaster] getName]"
}
puts $record "fill removed [llength $fills_removed]"
foreach cell $fills_removed {
  puts $record "  [join $cell]"
}
puts $record "wires taken up $rerouted"
puts $record "nets changed by repair [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  puts $record "  $name"
}
close $record
set output [open $::env(RESULTS_DIR)/eco1_touched.txt w]
puts $output [join [lsort [dict keys $touched]] \n]
close $output

if {$violations} {
  write_db $::env(RESULTS_DIR)/$stage-failed.odb
  utl::error FLW 955 "ECO $stage: the router left $violations violations ($drc_report)"
}
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/$stage-failed.odb
  utl::error FLW 956 "ECO $stage: nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/$stage.odb
