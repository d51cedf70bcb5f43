# eight chains stitched by location and cut into equal parts
set chains 8
set ::band 3.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# flops behind one clock gate stay together, so that neighbours in a chain share most of their clock path
proc serpentine {x y} {
  set row [expr {int($y / $::band)}]
  list $row [expr {$row % 2 ? -$x : $x}]
}
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock [[[$inst findITerm CLK] getNet] getName]
  # spare flops link among themselves, because a link from a spare between two banks to the next ungated flop
  # crosses a bank on the one layer that runs across it
  if {[string match spare_* [$inst getName]]} { set clock spare }
  dict lappend groups [list $edge $clock] [list {*}[serpentine $x $y] $x $y $inst]
}
set ranked {}
dict for {key members} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]] / [llength $members]}]
  set ordered [lmap member [lsort -integer -index 0 [lsort -real -index 1 $members]] { lindex $member 4 }]
  lappend ranked [list [expr {[lindex $key 0] eq "L" ? 0 : 1}] {*}[serpentine $x $y] $ordered]
}
set order {}
set falling 0
foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $ranked]]] {
  if {[lindex $group 0] == 0} { incr falling [llength [lindex $group 3]] }
  lappend order {*}[lindex $group 3]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total [llength $order]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $order $first $last]

  set net [port_net $block "scan_in\[$chain\]"]
  set link 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$link"]
      [$inst findITerm QN] connect $net
    }
    incr link
  }

  # the tied-off scan output takes the end of the chain
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie [$bterm getNet]
  if {$tie ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads && [llength [$tie getBTerms]] == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
  $bterm connect $net

  puts $report "chain $chain length [llength $members] inversions [llength $members] scan_in\[$chain\] to scan_out\[$chain\]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $chain: [llength $members] flops"
}
close $report
puts "scan chains: $total flops in $chains chains, [dict size $groups] clock groups, $falling on the falling edge ahead of the rest"
