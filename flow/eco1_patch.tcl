source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_0_start.odb eco1_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)
source [file join [file dirname [info script]] eco1_sites.tcl]

# names as the database keeps them, with escaped brackets
proc stored {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [stored $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { utl::error FLW 930 "ECO: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 931 "ECO: no net $name" }
  return $net
}

proc source_net {kind reference} {
  switch $kind {
    net { return [find_net $reference] }
    port {
      set bterm [$::block findBTerm $reference]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 932 "ECO: no port net $reference" }
      return [$bterm getNet]
    }
    pin {
      set at [string last / $reference]
      set iterm [[find_inst [string range $reference 0 [expr {$at - 1}]]] findITerm [string range $reference [expr {$at + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 933 "ECO: pin $reference has no net" }
      return [$iterm getNet]
    }
  }
  utl::error FLW 934 "ECO: unknown source $kind"
}

# nets whose pins change, for the router
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# start's cells, with their status, for the report and the locks
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getPlacementStatus]
}

# new nets and cells, then their pins
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 935 "ECO: net $name exists already" }
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} { utl::error FLW 936 "ECO: no master $master" }
  if {[$block findInst [stored $name]] ne "NULL"} { utl::error FLW 937 "ECO: instance $name exists already" }
  lappend added [odb::dbInst_create $block $library_cell [stored $name]]
}
foreach connection $eco_connections {
  lassign $connection name pin kind reference
  set net [source_net $kind $reference]
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 938 "ECO: $name has no pin $pin" }
  $iterm connect $net
  touch $net
}

# changed registers take their new cones; what fed the old ones is swept below
set orphans {}
foreach connection $eco_reconnect {
  lassign $connection name pin kind reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $kind $reference]
  touch $old
  touch [$iterm getNet]
  lappend orphans $old
}

# dead gates: a net without loads loses its driver, until only live logic remains
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set removed {}
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[loads $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} $master] || [$inst isDoNotTouch]} {
      utl::error FLW 939 "ECO: [$inst getName] ($master) drives only the old cone"
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
        touch $input
        lappend orphans $input
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 940 "ECO: [llength $added] cells added, [llength $removed] dead cells removed"

# new flops: scan enable from their nearest neighbour's net, clock and scan input below
set registers {}
foreach name $eco_registers {
  lappend registers [find_inst $name]
}

# targets: the mean of the placed cells on each new cell's nets, then relaxed among the new cells;
# the clock and scan enable nets are left out
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set target {}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || $net eq $::scan_enable} continue
      # a wide net counts by its driver alone
      set peers [$net getITerms]
      if {[llength $peers] > 24} {
        set peers [lmap other $peers { expr {[$other isOutputSignal] ? $other : [continue]} }]
      }
      foreach other $peers {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[$peer isPlaced]} {
          lassign [centre $peer] x y
        } elseif {[dict exists $target [$peer getName]]} {
          lassign [dict get $target [$peer getName]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $target [$inst getName]]} { utl::error FLW 941 "ECO: [$inst getName] has no placed neighbour" }
}

# leaf clock nets that may take new flops: ungated, clocking no port register and no bank
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(score_|chain_)} [$bterm getName]]} { lappend ports [$bterm getName] }
}
set port_registers {}
foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat -trace_arcs all] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat -trace_arcs all] {
  if {[catch {get_cells -quiet -of_objects $pin} cell] || [llength $cell] == 0} continue
  dict set port_registers [get_full_name $cell] 1
}
proc gated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 1 }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} { return 1 }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return 1 }
    set net $next
  }
  return 1
}
set leaves {}
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {^clknet} [$net getName]]} continue
  set sinks 0
  set eligible 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^ICG} $master]} { set eligible 0 }
    if {![regexp {^SDF} $master]} continue
    incr sinks
    if {[dict exists $port_registers [$inst getName]]} { set eligible 0 }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$sinks} continue
  set widest [expr {max($widest, $sinks)}]
  if {$eligible && ![gated $net]} {
    dict set leaves [$net getName] [list $sinks [expr {[tcl::mathop::+ {*}$xs] / $sinks}] \
      [expr {[tcl::mathop::+ {*}$ys] / $sinks}]]
  }
}
utl::info FLW 942 "ECO: [dict size $leaves] ungated leaves clock no port register; the widest leaf has $widest sinks"

# each new flop goes to the nearest such leaf that has room, a few new flops to a leaf
set per_leaf 3
set taken {}
set clock_report {}
foreach inst $registers {
  lassign [dict get $target [$inst getName]] x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf sinks leaf_x leaf_y
    set count [expr {[dict exists $taken $name] ? [dict get $taken $name] : 0}]
    if {$count >= $per_leaf || $sinks + $count + 1 > $widest} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 943 "ECO: no leaf has room for [$inst getName]" }
  dict incr taken $best
  set net [find_net $best]
  [$inst findITerm CLK] connect $net
  touch $net
  lassign [dict get $leaves $best] sinks leaf_x leaf_y
  # the flop sits between its logic and its leaf's sinks
  dict set target [$inst getName] [list [expr {(2.0 * $x + $leaf_x) / 3.0}] [expr {(2.0 * $y + $leaf_y) / 3.0}]]
  lappend clock_report [format "  %s on %s (%d sinks before, %.1f um from its sinks' centre)" [$inst getName] $best $sinks \
    [expr {$best_distance / $dbu}]]
}

set fills_removed [place_in_fill $added $target]

legalize $added

# scan: each new flop goes into the chain ahead of its nearest chain flop
set chain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL" && $inst ni $registers} {
    lappend chain_flops $inst
  }
}
set scan_report {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $registers] {
  lassign [centre $inst] x y
  set nearest ""
  set nearest_distance 0
  foreach other $chain_flops {
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  set scan_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  set output [[$inst findITerm QN] getNet]
  [$nearest findITerm SI] connect $output
  touch $scan_in
  touch $output
  set enable [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
  lappend chain_flops $inst
  lappend scan_report [format "  %s ahead of %s (%.1f um)" [$inst getName] [$nearest getName] [expr {$nearest_distance / $dbu}]]
}
global_connect

# the chains as the flow reports them, traced from each scan input through buffers and inverters
proc next_flop {net} {
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[regexp {^scan_out} [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
        continue
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return {}
}
set chains [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set step [next_flop $net]
    if {![llength $step]} { utl::error FLW 945 "ECO: chain $chain ends before scan_out" }
    lassign $step kind object
    if {$kind eq "port"} break
    lappend members [$object getName]
    if {[llength $members] > 100000} { utl::error FLW 946 "ECO: chain $chain loops" }
    set net [[$object findITerm QN] getNet]
  }
  puts $chains "chain $chain length [llength $members] inversions [llength $members] scan_in\[$chain\] to $object"
  foreach name $members {
    puts $chains "  $name"
  }
  utl::info FLW 947 "ECO: scan chain $chain has [llength $members] flops"
}
close $chains

# what the ECO did, for its record and for the sign-off's frozen table
set record [open $::env(REPORTS_DIR)/eco1_patch.txt w]
puts $record "cells added [llength $added]"
foreach inst $added {
  lassign [centre $inst] x y
  puts $record [format "  %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts $record "cells removed [llength $removed]"
foreach cell $removed {
  puts $record "  [join $cell]"
}
puts $record "fill removed [llength $fills_removed]"
foreach cell $fills_removed {
  puts $record "  [join $cell]"
}
puts $record "clock leaves"
puts $record [join $clock_report \n]
puts $record "scan"
puts $record [join $scan_report \n]
puts $record "nets touched [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $record "  $name"
}
close $record
set touched_file [open $::env(RESULTS_DIR)/eco1_touched.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

set start_file [open $::env(RESULTS_DIR)/eco1_start_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} { puts $start_file [$inst getName] }
}
close $start_file

write_db $::env(RESULTS_DIR)/eco1_1_patch.odb
