# Port drivers on the repaired database: a buffer that stands at its output pin and drives the port alone is
# BUFx2, as the flow's port buffers are.
#
# The repair on extracted parasitics (eco.tcl) can put a stronger hold buffer there. At crfd16d it left BUFx4 on
# scan_out[7]: a 0.25 fF net with 137 ohm of vias between the cell and the M5 pin, and a model table that runs to
# the cell's 184 fF. With the load behind the vias and almost nothing ahead of them, the model writer shields part
# of the load (effective 158 of 184 fF) and the block's timing does not, so at the table's end the model read
# 11.3 ps faster than the block (runs/028-port-driver.rst). BUFx2 ends the table at 92 fF, where the two differ by
# 4.8 ps, and drives the chip's 4 to 16 fF as the other port buffers do.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc

set started [clock seconds]
set block [ord::get_db_block]
set constraints [file dirname $::env(BLOCK_SDC)]
set ::clock_tree_built 1
source $::env(FASTROUTE_TCL)

# a driver stands at its pin when its origin lies within this distance of the pin's shape, in um
set reach 10.0
set target BUFx2_ASAP7_75t_L

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# output ports driven alone by a buffer stronger than the target, at the pin
set found {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isOutputSignal] || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_L$} $master] || $master eq $target} {
    continue
  }
  set box [$bterm getBBox]
  lassign [$inst getLocation] x y
  set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
  set distance [microns [expr {hypot($dx, $dy)}]]
  if {$distance > $reach} {
    continue
  }
  lappend found $inst
  utl::info FLW 931 [format "port %s: %s %s at %.2f um from its pin, to %s" [$bterm getName] [$inst getName] \
    $master $distance $target]
}

if {![llength $found]} {
  utl::info FLW 932 "port drivers: none to change"
  write_db $::env(RESULTS_DIR)/5_5_ports.odb
  exit
}

# extraction as the repair runs it, with sign-off's cut resistances
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_5_ports.spef
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

# setup at SS and hold at FF in both modes and with the flow SDC
proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    utl::error FLW 933 "No $side path at the $corner corner."
  }
  get_property [lindex $ends 0] slack
}
proc slack {when} {
  set found {}
  foreach mode {func shift flow} {
    read_sdc $::constraints/crfd_$mode.sdc
    if {$mode eq "flow"} {
      unset_case_analysis [get_ports scan_en]
    }
    set setup [worst max slow]
    set hold [worst min fast]
    utl::info FLW 934 [format "port drivers %s, %s: setup %+.2f ps at SS, hold %+.2f ps at FF" $when $mode $setup \
      $hold]
    dict set found $mode [list $setup $hold]
  }
  return $found
}

extract
slack before

# the new master keeps the old one's origin, which its narrower footprint leaves legal; the wires of both nets
# of each driver are taken up and routed again
remove_fillers
global_route -start_incremental
set target_master [[ord::get_db] findMaster $target]
set rerouted 0
foreach inst $found {
  if {![$inst swapMaster $target_master]} {
    utl::error FLW 935 "[$inst getName] does not take $target."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
check_placement
utl::info FLW 936 "port drivers: [llength $found] resized, $rerouted wires taken up"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_ports.rpt
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_5_ports_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract
set after [slack after]
utl::info FLW 937 "port drivers: $violations router violations, [expr {[clock seconds] - $started}] s"

set failures {}
if {$violations} {
  lappend failures "the router left $violations violations ($drc_report)"
}
if {![design_is_routed]} {
  lappend failures "nets are left unrouted"
}
dict for {mode pair} $after {
  lassign $pair setup hold
  if {$setup < 0 || $hold < 0} {
    lappend failures "slack is negative in mode $mode"
  }
}
if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/5_5_ports-failed.odb
  utl::error FLW 938 "Port drivers failed: [join $failures {, }]."
}
write_db $::env(RESULTS_DIR)/5_5_ports.odb
