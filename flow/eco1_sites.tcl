proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# each new cell takes the run of adjacent fill cells nearest its target that is wide enough, and only the fill
# under it comes out; the legalizer then checks the sites with every other cell locked
proc place_in_fill {cells targets} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set fill_by_row {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      dict lappend fill_by_row [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
    }
  }
  dict for {row_y row_cells} $fill_by_row {
    dict set fill_by_row $row_y [lsort -integer -index 0 $row_cells]
  }
  set removed {}
  set search_rows 20
  foreach inst $cells {
    lassign [dict get $targets [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set centre_row [expr {int(($y - [$core yMin]) / $row_height)}]
    set best {}
    for {set offset -$search_rows} {$offset <= $search_rows} {incr offset} {
      set row_y [expr {[$core yMin] + ($centre_row + $offset) * $row_height}]
      if {![dict exists $fill_by_row $row_y]} continue
      set row_cells [dict get $fill_by_row $row_y]
      set run_start -1
      set run_end -1
      set run {}
      foreach cell [concat $row_cells [list {-1 -1 {}}]] {
        lassign $cell low high fill
        if {$low == $run_end && $fill ne ""} {
          set run_end $high
          lappend run $cell
          continue
        }
        if {$run_end - $run_start >= $width} {
          set place [expr {$x - $width / 2.0}]
          set place [expr {max($run_start, min($run_end - $width, $run_start + round(($place - $run_start) / $site_width) * $site_width))}]
          set cost [expr {abs($place + $width / 2.0 - $x) + abs($row_y + $row_height / 2.0 - $y)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $place $run]
          }
        }
        set run_start $low
        set run_end $high
        set run [list $cell]
      }
    }
    if {![llength $best]} { utl::error FLW 944 "ECO: no fill run near [$inst getName] is wide enough" }
    lassign $best cost row_y place run
    set place [expr {int($place)}]
    set kept {}
    foreach cell [dict get $fill_by_row $row_y] {
      lassign $cell low high fill
      if {$cell in $run && $high > $place && $low < $place + $width} {
        lappend removed [list [$fill getName] [[$fill getMaster] getName]]
        odb::dbInst_destroy $fill
      } else {
        lappend kept $cell
      }
    }
    dict set fill_by_row $row_y $kept
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# everything else is locked while the new cells are legalized
proc legalize {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $cells} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
