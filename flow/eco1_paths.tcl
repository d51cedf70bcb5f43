# worst paths through the cells that ECO 1 added, on the final layout with its own extraction;
# run with STAGE_ODB, STAGE_SPEF, STAGE_SDC, STAGE_CORNER and ECO_CELLS (the step's record of added cells)
source [file join [file dirname [info script]] kit.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(STAGE_CORNER)
read_db $::env(STAGE_ODB)
foreach vt {LVT SLVT} {
  foreach lib [kit_libs $platform $vt [dict get {slow SS fast FF} $corner]] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

# the added cells' output pins, from the records of the patch and the repair steps
set pins {}
foreach record $::env(ECO_CELLS) {
  set input [open $record]
  set section ""
  foreach line [split [read $input] \n] {
    if {[regexp {^(\S.*?) \d+$} $line -> heading]} { set section $heading; continue }
    if {$section ne "cells added" || ![regexp {^  (\S+) (\S+)} $line -> name master]} continue
    set name [string map {\\ {}} $name]
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [list $name]] -filter "direction == output"] {
      lappend pins $pin
    }
  }
  close $input
}
if {![llength $pins]} { error "no pin of an added cell found" }

set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts "corner $corner, [file tail $::env(STAGE_SDC)], $delay delay, through [llength $pins] output pins of added cells"
report_checks -through $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
report_checks -through $pins -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
