# every spare cell of a saved stage with its group and place; run with SPARE_ODB and SPARE_MAP, and at an ECO on
# the spares with SPARE_USED (the ECO's name and its gate list)
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spares that a gate list takes, in a column of their own
set used {}
set eco ""
if {[info exists ::env(SPARE_USED)] && [llength $::env(SPARE_USED)]} {
  lassign $::env(SPARE_USED) eco list
  set input [open $list]
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*spare\s+(\S+)} $line -> name]} {
      if {[$block findInst $name] eq "NULL"} { utl::error FLW 946 "the gate list names $name, which is no cell" }
      dict set used $name $eco
    }
  }
  close $input
  if {![dict size $used]} { utl::error FLW 947 "no spare line in $list" }
}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_.+)_([a-z0-9]+)_(\d+)$} $name -> group stem index]} continue
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] $group \
    [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
    [$inst getOrient] [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? 1 : 0}]]
  if {$eco ne ""} {
    lset rows end end+1 [expr {[dict exists $used $name] ? [dict get $used $name] : ""}]
  }
}
if {![llength $rows]} { utl::error FLW 945 "no spare cells in $::env(SPARE_ODB)" }

set map [open $::env(SPARE_MAP).part w]
puts $map "instance,master,group,x_um,y_um,orient,status,dont_touch[expr {$eco ne {} ? {,eco} : {}}]"
foreach row [lsort -index 0 $rows] {
  puts $map [join $row ,]
}
close $map
file rename -force $::env(SPARE_MAP).part $::env(SPARE_MAP)
puts "spare map: [llength $rows] cells in $::env(SPARE_MAP)[expr {$eco ne {} ? ", [dict size $used] taken by $eco" : {}}]"
