source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set started [clock seconds]
set block [ord::get_db_block]
set constraints [file dirname $::env(BLOCK_SDC)]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# extraction as sign-off runs it
# cut resistances in ohms, as sign-off sets them before it extracts (build/signoff/crfd/parasitics/SS.tcl)
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# ASAP7 has one set of rules, so both corners take the same SPEF. Each corner reads it by a read_spef of its
# own, since one read for all corners has left hold at the fast corner off sign-off's.
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    utl::error FLW 921 "No $side path at the $corner corner."
  }
  get_property [lindex $ends 0] slack
}

# setup at the slow corner and hold at the fast one, in both modes and with the flow SDC, which is left read
# the SDCs are read after the SPEF, since their port budgets count from the extracted clock arrival
proc report_slack {when} {
  set found {}
  foreach mode {func shift flow} {
    read_sdc $::constraints/crfd_$mode.sdc
    if {$mode eq "flow"} {
      unset_case_analysis [get_ports scan_en]
    }
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
    set setup [worst max slow]
    set hold [worst min fast]
    utl::info FLW 922 [format "eco %s, %s: setup %+.2f ps at SS, hold %+.2f ps at FF" $when $mode $setup $hold]
    dict set found $mode [list $setup $hold]
  }
  return $found
}

extract
report_slack before

# cells and their pins before the repair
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
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

remove_fillers
set before [snapshot]
global_route -start_incremental

# repair with the flow SDC
# setup aims 8 ps past zero, since on endpoints within 100 ps of zero at sign-off this extraction read setup
# up to 7.3 ps better than sign-off's (runs/005-eco-correlation.rst)
set setup_margin 8
# hold aims 12 ps past zero, since on endpoints within 20 ps of zero at sign-off it read hold up to 10.6 ps
# better, on input paths; a level whose port registers sit at their pins may aim lower (ECO_HOLD_MARGIN)
set hold_margin 12
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# placement of new and resized cells only
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the nets whose pins changed or moved
set after [snapshot]
set touched {}
dict for {name old} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $old} {
    foreach {pin net} [lindex $old 3] { dict set touched $net 1 }
  }
}
dict for {name new} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $new} {
    foreach {pin net} [lindex $new 3] { dict set touched $net 1 }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added [expr {[dict size $after] - [dict size $before]}]
utl::info FLW 923 "eco: $added cells added, [dict size $touched] nets touched, $rerouted wires taken up"

# routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract
set slack [report_slack after]
utl::info FLW 924 "eco: $violations router violations, [expr {[clock seconds] - $started}] s"

set failures {}
if {$violations} {
  lappend failures "the router left $violations violations ($drc_report)"
}
if {![design_is_routed]} {
  lappend failures "nets are left unrouted"
}
dict for {mode pair} $slack {
  lassign $pair setup hold
  if {$setup < 0 || $hold < 0} {
    lappend failures "slack is negative in mode $mode"
  }
}
if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  utl::error FLW 925 "ECO failed: [join $failures {, }]."
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
