# every flop becomes its scan twin; SI stays open until the chains are stitched after placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> edge size flavour]} {
    if {[regexp {^DFF} [$master getName]]} { lappend kept [$inst getName] }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops to their scan twins"
if {[llength $kept]} {
  utl::error FLW 903 "[llength $kept] flops have no scan twin, such as [lindex $kept 0]"
}
global_connect

# utilization of the core, with the banks and the scan flops at their own size
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "standard cells %.0f um2, banks %.0f um2" $cell_area $macro_area]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
