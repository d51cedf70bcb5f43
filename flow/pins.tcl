source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# M5 tracks from x0 to x1 that keep clear of the M5 supply straps
proc m5_slots {x0 x1} {
  upvar core_lx core_lx
  set width [dict get $::strap_m5 width]
  set pitch [dict get $::strap_m5 pitch]
  set offset [dict get $::strap_m5 offset]
  set pair [expr {2 * $width + [dict get $::strap_m5 spacing]}]
  set clear 0.2
  set slots {}
  for {set n [expr {int(ceil(($x0 - 0.012) / 0.048))}]} {0.012 + $n * 0.048 <= $x1} {incr n} {
    set x [expr {0.012 + $n * 0.048}]
    set phase [expr {fmod($x - $core_lx - $offset + 100 * $pitch, $pitch)}]
    if {$phase > $pair + $clear && $phase < $pitch - $clear} {
      lappend slots [format %.3f $x]
    }
  }
  return $slots
}

# count positions spread evenly over a list of slots
proc spread {slots count} {
  set picked {}
  set step [expr {[llength $slots] / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * $step)}]]
  }
  return $picked
}

proc pin_south {name x} {
  place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
}
proc pin_north {name x} {
  upvar die_h die_h
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_h - 0.096}]] -pin_size {0.024 0.192}
}
proc pin_west {name y} {
  place_pin -pin_name $name -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024}
}
proc pin_east {name y} {
  upvar die_w die_w
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_w - 0.096}] $y] -pin_size {0.192 0.024}
}

# south: clk at the west end, the link's control in the middle, each lane's score field under its lane
set core_w [expr {$core_ux - $core_lx}]
set centre [expr {($core_lx + $core_ux) / 2}]
set slots [m5_slots $core_lx $core_ux]
pin_south clk [lindex $slots 0]
set controls {score_tvalid score_tready score_tlast score_tuser score_tid}
set middle [lsearch -bisect -real $slots $centre]
set control_slots [lrange $slots [expr {$middle - 4}] [expr {$middle + 4}]]
foreach name $controls x [spread $control_slots [llength $controls]] {
  pin_south $name $x
}
set taken [concat [lindex $slots 0] $control_slots]
set lane_w [expr {$core_w / 16}]
for {set lane 0} {$lane < 16} {incr lane} {
  set x0 [expr {$core_lx + $lane * $lane_w}]
  set free {}
  foreach x [m5_slots $x0 [expr {$x0 + $lane_w}]] {
    if {$x ni $taken} { lappend free $x }
  }
  set bit [expr {40 * $lane}]
  foreach x [spread $free 40] {
    pin_south "score_tdata\[$bit\]" $x
    incr bit
  }
}

# west and east: each chain pin faces its partner at the same height, below the banks
set chain_pairs {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend chain_pairs "chain_in_data\[$bit\]" "chain_out_data\[$bit\]"
}
lappend chain_pairs chain_in_valid chain_out_valid
for {set bit 0} {$bit < 4} {incr bit} {
  lappend chain_pairs "chain_in_credit\[$bit\]" "chain_out_credit\[$bit\]"
}
set band_lo [expr {$core_ly + 10.0}]
set band_hi [expr {$core_uy - 84.0 - 10.0}]
set m4_slots {}
for {set n [expr {int(ceil(($band_lo - 0.012) / 0.048))}]} {0.012 + $n * 0.048 <= $band_hi} {incr n} {
  lappend m4_slots [format %.3f [expr {0.012 + $n * 0.048}]]
}
foreach {west east} $chain_pairs y [spread $m4_slots [expr {[llength $chain_pairs] / 2}]] {
  pin_west $west $y
  pin_east $east $y
}

# north: reset and scan in the middle, between the two bank groups
set north {rst_n scan_en}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach name $north x [spread [m5_slots [expr {$centre - 8.0}] [expr {$centre + 8.0}]] [llength $north]] {
  pin_north $name $x
}
