# timing of a saved stage at one corner, read with a sign-off SDC; run with STAGE_ODB, STAGE_SDC and STAGE_CORNER
source [file join [file dirname [info script]] kit.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(STAGE_CORNER)
set flavour [dict get {slow SS fast FF typical TT} $corner]
read_db $::env(STAGE_ODB)
set flavours {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict set flavours [dict get {SL SLVT L LVT R RVT} $vt] 1 }
  }
}
foreach vt [dict keys $flavours] {
  foreach lib [kit_libs $platform $vt $flavour] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl

set routed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match *cts* [$inst getName]]} { set tree 1; break }
}
if {$tree} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(STAGE_SDC)
}
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "stage [file tail $::env(STAGE_ODB)], [file tail $::env(STAGE_SDC)], corner $corner, clock tree $tree"
if {$corner eq "slow"} {
  report_wns -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
} else {
  report_wns -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min -digits 1
}

# cells, flavours and utilization
set dbu [$block getDbUnitsPerMicron]
set counts {}
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind bank
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    set kind [dict get {SL slvt L lvt R rvt} $vt]
  } else {
    set kind other
  }
  dict incr counts $kind
  set size [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[dict exists $area $kind]} { set size [expr {$size + [dict get $area $kind]}] }
  dict set area $kind $size
}
set logic 0
foreach kind {lvt rvt slvt} {
  if {[dict exists $counts $kind]} { incr logic [dict get $counts $kind] }
}
dict for {kind count} $counts {
  puts [format "cells %-8s %7d  %9.1f um2%s" $kind $count [dict get $area $kind] \
    [expr {$kind in {lvt rvt slvt} ? [format "  %.1f%% of logic cells" [expr {100.0 * $count / $logic}]] : ""}]]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used 0
dict for {kind value} $area {
  if {$kind ni {physical}} { set used [expr {$used + $value}] }
}
set taps [expr {[dict exists $area physical] ? [dict get $area physical] : 0}]
puts [format "utilization %.1f%% (cells and banks), %.1f%% with taps and fill, core %.0f um2" \
  [expr {100 * $used / $core_area}] [expr {100 * ($used + $taps) / $core_area}] $core_area]
