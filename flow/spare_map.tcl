# every spare cell of a saved stage with its group and place; run with SPARE_ODB and SPARE_MAP
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_.+)_([a-z0-9]+)_(\d+)$} $name -> group stem index]} continue
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] $group \
    [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
    [$inst getOrient] [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? 1 : 0}]]
}
if {![llength $rows]} { utl::error FLW 945 "no spare cells in $::env(SPARE_ODB)" }

set map [open $::env(SPARE_MAP).part w]
puts $map "instance,master,group,x_um,y_um,orient,status,dont_touch"
foreach row [lsort -index 0 $rows] {
  puts $map [join $row ,]
}
close $map
file rename -force $::env(SPARE_MAP).part $::env(SPARE_MAP)
puts "spare map: [llength $rows] cells in $::env(SPARE_MAP)"
