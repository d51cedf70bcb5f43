# spare cell groups of revision B, created FIRM on free sites before the chains are stitched, so that the chains
# take the spare flops; the first placement gives the lanes' and the column store's centres
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one group in two abutted rows: name stem, master, count and row; the tie cell and the flop share the lower row
set ::spare_mix {
  tielo TIELOx1 1 0
  sdfh SDFHx1 1 0
  ao22 AO22x1 1 0
  buf BUFx2 1 0
  xor2 XOR2x1 1 1
  nand2 NAND2x1 2 1
  nor2 NOR2x1 2 1
  inv INVx1 2 1
}
set row_width {0 0}
foreach {stem cell count part} $::spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} { utl::error FLW 940 "no master ${cell}_ASAP7_75t_L" }
  lset row_width $part [expr {[lindex $row_width $part] + $count * [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_width]

proc cut_interval {free x0 x1} {
  set cut {}
  foreach interval $free {
    lassign $interval low high
    if {$x1 <= $low || $x0 >= $high} { lappend cut $interval; continue }
    if {$x0 > $low} { lappend cut [list $low $x0] }
    if {$x1 < $high} { lappend cut [list $x1 $high] }
  }
  return $cut
}

proc intersect_intervals {a b} {
  set both {}
  foreach first $a {
    foreach second $b {
      set low [expr {max([lindex $first 0], [lindex $second 0])}]
      set high [expr {min([lindex $first 1], [lindex $second 1])}]
      if {$high > $low} { lappend both [list $low $high] }
    }
  }
  return $both
}

# free intervals of the rows at each height, in database units, with fixed cells and the chain strips taken out
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area bx0 by0 bx1 by1
    if {$by1 <= $y || $by0 >= [$box yMax]} continue
    set free [cut_interval $free $bx0 $bx1]
  }
  if {[dict exists $::spare_rows $y]} {
    dict set ::spare_rows $y free [lsort -integer -index 0 [concat [dict get $::spare_rows $y free] $free]]
  } else {
    dict set ::spare_rows $y [dict create row $row free $free]
  }
}
set first_row [lindex [$block getRows] 0]
set ::spare_site [[$first_row getSite] getWidth]
set ::spare_origin [[$first_row getBBox] xMin]
set ::spare_row_height [[$first_row getSite] getHeight]

# the free place of two abutted rows nearest a target, on the site grid; it is taken out of both rows
proc take_slot {x y width} {
  set site $::spare_site
  set origin $::spare_origin
  set height $::spare_row_height
  set best {}
  set best_cost 1e18
  dict for {row_y entry} $::spare_rows {
    set upper [expr {$row_y + $height}]
    if {![dict exists $::spare_rows $upper]} continue
    set dy [expr {abs($upper - $y)}]
    if {$dy >= $best_cost} continue
    set free [intersect_intervals [dict get $entry free] [dict get $::spare_rows $upper free]]
    foreach interval $free {
      lassign $interval x0 x1
      set low [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
      set high [expr {$origin + int(floor(($x1 - $width - $origin) / double($site))) * $site}]
      if {$high < $low} continue
      set sx [expr {$origin + int(round(($x - $width / 2.0 - $origin) / double($site))) * $site}]
      set sx [expr {min(max($sx, $low), $high)}]
      set cost [expr {abs($sx + $width / 2.0 - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row_y $sx]
      }
    }
  }
  if {$best eq {}} { return {} }
  lassign $best row_y sx
  set rows {}
  foreach level [list $row_y [expr {$row_y + $height}]] {
    dict set ::spare_rows $level free [cut_interval [dict get $::spare_rows $level free] $sx [expr {$sx + $width}]]
    lappend rows [dict get $::spare_rows $level row]
  }
  list $rows $sx $row_y $best_cost
}

set clock_net [[$block findBTerm clk] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set ::spare_groups {}

# one group at a target in um: tie net on every input and the flop's D, outputs open, gates dont_touch
proc spare_group {block prefix x y} {
  upvar clock_net clock_net scan_en scan_en group_width group_width dbu dbu db db
  set slot [take_slot [expr {$x * $dbu}] [expr {$y * $dbu}] $group_width]
  if {$slot eq {}} { utl::error FLW 941 "no free row for spare group $prefix" }
  lassign $slot rows x0 y0 cost
  set tie [odb::dbNet_create $block ${prefix}_tie]
  set cells 0
  set next [list $x0 $x0]
  foreach {stem cell count part} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master ${prefix}_${stem}_$index]
      set row [lindex $rows $part]
      $inst setOrient [$row getOrient]
      $inst setLocation [lindex $next $part] [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lset next $part [expr {[lindex $next $part] + [$master getWidth]}]
      incr cells
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {$stem eq "tielo"} {
          $iterm connect $tie
        } elseif {$stem eq "sdfh"} {
          switch $pin {
            D { $iterm connect $tie }
            SE { $iterm connect $scan_en }
            CLK { $iterm connect $clock_net }
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie
        }
      }
      if {$stem ne "sdfh"} { $inst setDoNotTouch 1 }
    }
  }
  $tie setDoNotTouch 1
  lappend ::spare_groups [list $prefix [expr {$x}] [expr {$y}] [expr {$cost / double($dbu)}]]
  return $cells
}

proc cell_centres {block pattern} {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {![llength $points]} { utl::error FLW 942 "no cells match $pattern" }
  return $points
}

proc within {points x y reach} {
  lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach ? $point : [continue]} }
}

# the place of a unit's cell that has the most of the unit's cells within the reach of a spare, so that a unit
# whose cells spread unevenly gets its group in its densest part
proc densest {points reach} {
  set best {}
  set best_count -1
  foreach candidate $points {
    set count [llength [within $points {*}$candidate $reach]]
    if {$count > $best_count} {
      set best_count $count
      set best $candidate
    }
  }
  return $best
}

# a group inside each lane, and a second one where the first reaches too few of the lane's cells, because a fix
# in a replicated unit needs a spare in every copy; one group in the column store
set cells 0
set placed {}
set reach $::env(SPARE_REACH)
for {set lane 0} {$lane < $::env(SPARE_LANES)} {incr lane} {
  set points [cell_centres $block "^u_crfd\\.g_lane\\\\?\\\[$lane\\\\?\\\]\\."]
  set part 0
  while {[llength $points] && $part < 2} {
    lassign [densest $points $reach] x y
    set near [llength [within $points $x $y $reach]]
    incr cells [spare_group $block spare_lane${lane}_$part $x $y]
    lappend placed [list $x $y]
    set points [lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach ? [continue] : $point} }]
    if {100.0 * [llength $points] / ($near + [llength $points]) <= 100 - $::env(SPARE_LANE_SHARE)} break
    incr part
  }
}
lassign [densest [cell_centres $block {^u_crfd\.u_column_store\.}] $reach] x y
incr cells [spare_group $block spare_store $x $y]
lappend placed [list $x $y]

# bank slots: two groups in each slot between adjacent banks, one in each slot beside the central gap
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {(\d+)\D*$} [regsub {[./]u_ram$} [$inst getName] {}] -> index
  set box [$inst getBBox]
  lappend banks [list $index [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
set banks [lsort -real -index 1 $banks]
set slot_width $::env(SPARE_SLOT_WIDTH)
for {set i 0} {$i < [llength $banks]} {incr i} {
  lassign [lindex $banks $i] index x0 x1 y0 y1 orient
  set height [expr {$y1 - $y0}]
  set previous [expr {$i > 0 ? [lindex $banks [expr {$i - 1}]] : {}}]
  set next [lindex $banks [expr {$i + 1}]]
  set enclosed_east [expr {$next ne {} && [lindex $next 1] - $x1 < $slot_width}]
  set enclosed_west [expr {$previous ne {} && $x0 - [lindex $previous 2] < $slot_width}]
  if {$enclosed_east} {
    set x [expr {($x1 + [lindex $next 1]) / 2.0}]
    foreach part {0 1} fraction {0.25 0.75} {
      set y [expr {$y0 + $fraction * $height}]
      incr cells [spare_group $block spare_slot${index}_[lindex $next 0]_$part $x $y]
      lappend placed [list $x $y]
    }
  }
  # the slot at the pin edge of a bank that faces the central gap
  set east_pins [expr {$orient eq "MY"}]
  if {$east_pins && !$enclosed_east && $next ne {}} {
    set x [expr {$x1 + $slot_width / 2.0}]
  } elseif {!$east_pins && !$enclosed_west && $previous ne {}} {
    set x [expr {$x0 - $slot_width / 2.0}]
  } else {
    continue
  }
  set y [expr {$y0 + 0.5 * $height}]
  incr cells [spare_group $block spare_slot${index}_centre $x $y]
  lappend placed [list $x $y]
}

# a staggered grid elsewhere, the pitch fitted to the core and every other row offset by half of it, without
# points in a bank or near a group placed above
set pitch $::env(SPARE_PITCH)
set bank_clearance $::env(SPARE_BANK_CLEARANCE)
set clearance $::env(SPARE_CLEARANCE)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set rows_up [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows_up}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set grid 0
for {set row 0} {$row < $rows_up} {incr row} {
  set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
  set offset [expr {$row % 2 ? 0.0 : 0.5 * $pitch_x}]
  for {set column 0} {$offset + $column * $pitch_x <= $core_x1 - $core_x0} {incr column} {
    set x [expr {$core_x0 + $offset + $column * $pitch_x}]
    # a point in a bank, or too near one, moves out past its nearest edge, unless that edge is a slot's
    set skip 0
    foreach bank $banks {
      lassign $bank index x0 x1 y0 y1
      if {$x <= $x0 - $bank_clearance || $x >= $x1 + $bank_clearance || $y <= $y0 - $bank_clearance} continue
      set moves [lsort -real -index 0 [list \
        [list [expr {$y - $y0 + $bank_clearance}] $x [expr {$y0 - $bank_clearance}]] \
        [list [expr {$x1 + $bank_clearance - $x}] [expr {$x1 + $bank_clearance}] $y] \
        [list [expr {$x - $x0 + $bank_clearance}] [expr {$x0 - $bank_clearance}] $y]]]
      lassign [lindex $moves 0] distance x y
      if {$distance > $pitch / 2.0} { set skip 1 }
    }
    foreach bank $banks {
      lassign $bank index x0 x1 y0 y1
      if {$x > $x0 - $bank_clearance && $x < $x1 + $bank_clearance && $y > $y0 - $bank_clearance} { set skip 1 }
    }
    if {$x < $core_x0 || $x > $core_x1} { set skip 1 }

    # and none in a slot between two banks, which has groups of its own
    set west -1e9
    set east 1e9
    foreach bank $banks {
      lassign $bank index x0 x1 y0 y1
      if {$y <= $y0 - $bank_clearance} continue
      if {$x1 <= $x} { set west [expr {max($west, $x1)}] }
      if {$x0 >= $x} { set east [expr {min($east, $x0)}] }
    }
    if {$east - $west < $slot_width} { set skip 1 }
    foreach point $placed {
      if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) < $clearance} { set skip 1 }
    }
    if {$skip} continue
    incr cells [spare_group $block spare_${row}_${column} $x $y]
    incr grid
  }
}
global_connect

set report [open $::env(REPORTS_DIR)/spare_groups.txt w]
foreach group $::spare_groups {
  lassign $group prefix x y cost
  puts $report [format "%-24s target %7.2f %7.2f  moved %5.2f um" $prefix $x $y $cost]
}
close $report
utl::info FLW 943 [format "spares: %d groups (%d on the grid), %d cells, %.1f um2" [llength $::spare_groups] $grid \
  $cells [expr {[llength $::spare_groups] * ([lindex $row_width 0] + [lindex $row_width 1]) * $::spare_row_height / double($dbu * $dbu)}]]
