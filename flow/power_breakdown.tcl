# power of every instance of a final layout under a simulation's activity; run with POWER_LIBERTY, POWER_ODB,
# POWER_SPEF, POWER_SDC, POWER_ACTIVITY and POWER_OUT

proc fail {message} {
  puts "cannot run: $message"
  exit 1
}

foreach name {POWER_LIBERTY POWER_ODB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set inputs [concat $::env(POWER_LIBERTY) $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY)]
foreach file $inputs {
  if {![file readable $file]} { fail "cannot read $file" }
}
set out $::env(POWER_OUT)

# views, layout and parasitics
if {[catch {
  foreach lib $::env(POWER_LIBERTY) { read_liberty $lib }
  read_db $::env(POWER_ODB)
  read_spef $::env(POWER_SPEF)
} message]} { fail $message }

# constraints, with the tree in place
set ::clock_tree_built 1
if {[catch {read_sdc $::env(POWER_SDC)} message]} { fail "$::env(POWER_SDC): $message" }
set clocks [all_clocks]
if {[llength $clocks] == 0} { fail "the SDC makes no clock" }
set_propagated_clock $clocks
set_cmd_units -time ns

# activity by name, in transitions a second, with levels and pins joined by dots
set stream [open $::env(POWER_ACTIVITY)]
set activity [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list [expr {$density * 1e-9}] $duty]
}
close $stream
if {[dict size $activity] == 0} { fail "no activity in $::env(POWER_ACTIVITY)" }

set ports 0
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr ports
  }
}
set pins 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr pins
  }
}
puts "activity: [dict size $activity] names, set on $ports input ports and $pins pins"

# Every connected pin of a Liberty cell is counted, so that pins the simulation missed show up here
# instead of as a lower total. The timer keeps the clock's own activity on the ungated tree, which is what
# the simulation saw there.
set connected 0
set annotated 0
set from_clock 0
set unlinked [dict create]
set missed [open $out/unannotated.txt w]
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
      dict set unlinked [get_full_name $cell] 1
      continue
    }
    incr connected
    switch [lindex [get_property $pin activity] 2] {
      user { incr annotated }
      clock { incr from_clock }
      default { puts $missed [get_full_name $pin] }
    }
  }
}
close $missed
puts "pins: $connected connected, $annotated annotated, $from_clock from the clock"
puts "wired cells without Liberty: [dict size $unlinked] [lrange [dict keys $unlinked] 0 4]"

# masters with state, for the register group
set sequential [open $out/sequential.txt w]
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_sequential]} { puts $sequential [get_name $cell] }
}
close $sequential

report_power -digits 6 -format json > $out/groups.json
report_power -instances [get_cells *] -digits 6 -format json > $out/instances.json
puts "instances: [llength [get_cells *]]"
