# worst paths through every spare that the gate list takes, on the final layout with its own extraction;
# run with STAGE_ODB, STAGE_SPEF, STAGE_SDC, STAGE_CORNER and ECO_LIST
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

# the used spares' output pins, and the D pins that the list cuts over
set pins {}
set input [open $::env(ECO_LIST)]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*spare\s+(\S+)} $line -> name]} {
    set found [get_pins -quiet -of_objects [get_cells -quiet [list $name]] -filter "direction == output"]
    if {![llength $found]} { error "no output pin of spare $name" }
    lappend pins {*}$found
  } elseif {[regexp {^\s*cut\s+(\S+)\s+([A-Z0-9]+)=} $line -> name pin]} {
    set found [get_pins -quiet [list $name/$pin]]
    if {![llength $found]} { error "no pin $name/$pin" }
    lappend pins {*}$found
  }
}
close $input
if {![llength $pins]} { error "no pin of a used spare found" }

set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts "corner $corner, [file tail $::env(STAGE_SDC)], $delay delay, through [llength $pins] pins of used spares and cut pins"
foreach pin $pins {
  set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
  if {$path eq ""} { puts [format "%-50s no path" [get_full_name $pin]]; continue }
  puts [format "%-50s slack %8.1f ps  from %s" [get_full_name $pin] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
report_checks -through $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
