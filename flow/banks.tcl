# bank pairs along the north edge, pin edges facing a shared channel
set channel 12.096
set back_gap 2.160

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# the bank index is the last number in the name of the instance around the macro
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  regsub {[./]u_ram$} $name {} outer
  if {![regexp {(\d+)\D*$} $outer -> index]} {
    utl::error FLW 901 "no bank index in $name"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

set master [[dict get $banks 0] getMaster]
set bank_w [expr {[$master getWidth] / double($dbu)}]
set bank_h [expr {[$master getHeight] / double($dbu)}]
set group_w [expr {4 * $bank_w + 2 * $channel + $back_gap}]
set half [expr {($core_ux - $core_lx) / 2}]
set y [expr {$core_uy - $bank_h}]

# even banks over the west half, odd banks over the east half; the macro's pins are on its west edge,
# so the west bank of each pair is mirrored
foreach {side order} {0 {0 2 4 6} 1 {1 3 5 7}} {
  set x [expr {$core_lx + $side * $half + ($half - $group_w) / 2}]
  set x [expr {round($x / 0.432) * 0.432}]
  foreach {west east} $order {
    place_macro -macro_name [[dict get $banks $west] getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $bank_w + $channel}]
    place_macro -macro_name [[dict get $banks $east] getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $bank_w + $back_gap}]
  }
}

foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %d %-40s %-3s x %.3f to %.3f  y %.3f to %.3f" $index [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
