source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc region_of {block name x0 y0 x1 y1 insts} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  utl::info FLW 930 [format "region %s: %d cells in x %.1f to %.1f, y %.1f to %.1f" $name [llength $insts] $x0 $x1 $y0 $y1]
}

# chain port registers in a strip along the edge of their pins, so that the ports see short wires alone
set strip $::env(CHAIN_REGISTER_STRIP)
foreach {side pins registers} [list west chain_in_* $::env(CHAIN_WEST_REGISTERS) east chain_out_* $::env(CHAIN_EAST_REGISTERS)] {
  set low 1e9
  set high -1e9
  foreach bterm [$block getBTerms] {
    if {![string match $pins [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set low [expr {min($low, [$box yMin] / double($dbu))}]
      set high [expr {max($high, [$box yMax] / double($dbu))}]
    }
  }
  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pattern $registers {
      if {[string match $pattern [$inst getName]]} { lappend members $inst }
    }
  }
  set x0 [expr {$side eq "west" ? $core_lx : $core_ux - $strip}]
  region_of $block chain_$side $x0 [expr {$low - 1.0}] [expr {$x0 + $strip}] [expr {$high + 1.0}] [lsort -unique $members]
}
