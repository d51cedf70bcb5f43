# banks along the north edge, each with its pin edge towards the central gap and a pin channel of its own
# neighbouring banks stand a channel and a back gap apart; the back gap is a setting of the level, 2.16 um unless
# it sets another
set channel 6.048
set back_gap 2.160
if {[info exists ::env(BANK_BACK_GAP)] && $::env(BANK_BACK_GAP) ne ""} { set back_gap $::env(BANK_BACK_GAP) }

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
set group_w [expr {4 * $bank_w + 4 * $channel + 3 * $back_gap}]
# place_macro snaps to the 48 nm grid, so the bank's top is kept on it inside the core
set y [expr {floor(($core_uy - $bank_h) / 0.048 + 1e-6) * 0.048}]

# even banks from the west edge of the core, odd banks up to its east edge, in index order from west to east,
# which leaves the widest gap between the groups for the column store above the lanes;
# the macro's pins are on its west edge, so the west group is mirrored and its pins face east,
# since everything the banks read and write lies between the groups or below them
foreach {side order orient} {0 {0 2 4 6} MY 1 {1 3 5 7} R0} {
  set x [expr {$side == 0 ? $core_lx : $core_ux - $group_w}]
  set x [expr {($side == 0 ? ceil($x / 0.432) : floor($x / 0.432)) * 0.432}]
  foreach index $order {
    if {$orient eq "R0"} { set x [expr {$x + $channel}] }
    place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + $bank_w + $back_gap}]
    if {$orient eq "MY"} { set x [expr {$x + $channel}] }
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
