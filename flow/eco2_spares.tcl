source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_0_start.odb eco2_0_start.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FASTROUTE_TCL)
set stage $::env(RUN_LOG_NAME_STEM)

# the gate list: spare lines and cut lines, each with PIN=NET pairs
set spares {}
set cuts {}
set input [open $::env(ECO_LIST)]
set number 0
foreach line [split [read $input] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  lassign $words kind name
  set pins {}
  foreach pair [lrange $words 2 end] {
    if {![regexp {^([A-Z][A-Z0-9]*)=(\S+)$} $pair -> pin net]} {
      utl::error FLW 970 "ECO list line $number: '$pair' is no PIN=NET"
    }
    lappend pins $pin $net
  }
  if {![llength $pins]} { utl::error FLW 971 "ECO list line $number: no pin" }
  switch $kind {
    spare { lappend spares [list $name $pins] }
    cut { lappend cuts [list $name $pins] }
    default { utl::error FLW 972 "ECO list line $number: '$kind' is neither spare nor cut" }
  }
}
close $input

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 973 "ECO: no instance $name" }
  return $inst
}

# a net of the layout, or a new one of the ECO's own
set created {}
proc eco_net {name} {
  set net [$::block findNet $name]
  if {[string match eco2_* $name]} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      dict set ::created $name $net
    } elseif {![dict exists $::created $name]} {
      utl::error FLW 974 "ECO: net $name exists already in the start layout"
    }
  } elseif {$net eq "NULL"} {
    utl::error FLW 975 "ECO: no net $name in the start layout"
  }
  return $net
}

set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# dont_touch of a net is lifted around each edit and set again after it
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach candidate [list $old $net] {
    if {$candidate ne "NULL" && [$candidate isDoNotTouch]} {
      $candidate setDoNotTouch 0
      lappend held $candidate
    }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach candidate $held { $candidate setDoNotTouch 1 }
  touch $old
  touch $net
  return $old
}

# spares: inputs come off the group's tie net, outputs were open; a gate names every pin, a flop its D alone,
# so that its chain, scan enable and clock stay
set used {}
foreach spare $spares {
  lassign $spare name pins
  if {![string match spare_* $name]} { utl::error FLW 976 "ECO: $name is no spare cell" }
  set inst [find_inst $name]
  set master [$inst getMaster]
  set flop [string match SDF* [$master getName]]
  set named [dict keys $pins]
  foreach mterm [$master getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    if {!$signal} continue
    set pin [$mterm getName]
    if {$flop && $pin eq "D" && $pin ni $named} { utl::error FLW 977 "ECO: spare flop $name without its D" }
    if {!$flop && $pin ni $named} { utl::error FLW 978 "ECO: spare gate $name leaves pin $pin out" }
  }
  if {$flop && $named ne {D}} { utl::error FLW 979 "ECO: spare flop $name changes more than its D" }
  $inst setDoNotTouch 0
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 980 "ECO: $name has no pin $pin" }
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} { utl::error FLW 981 "ECO: output $name/$pin drives [$old getName] already" }
    } elseif {$old eq "NULL" || ![string match *_tie [$old getName]]} {
      utl::error FLW 982 "ECO: input $name/$pin is not on its group's tie net"
    }
    move_pin $iterm [eco_net $net_name]
  }
  lappend used [list $name [$master getName]]
}

# cuts: an existing pin leaves its old net, whose driver stays in place
set cut_from {}
foreach cut $cuts {
  lassign $cut name pins
  set inst [find_inst $name]
  if {[string match spare_* $name]} { utl::error FLW 983 "ECO: a spare is named on a cut line: $name" }
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 984 "ECO: $name has no pin $pin" }
    if {![$iterm isInputSignal]} { utl::error FLW 985 "ECO: cut pin $name/$pin is no input" }
    set old [move_pin $iterm [eco_net $net_name]]
    lappend cut_from [list $name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
  }
}

# every new net has one driver and a load
dict for {name net} $created {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads < 1} { utl::error FLW 986 "ECO: new net $name has $drivers drivers and $loads loads" }
}
utl::info FLW 987 "ECO $stage: [llength $used] spares taken, [llength $cut_from] pins cut over, [dict size $created] nets new, [dict size $touched] nets touched"

# only the touched nets are routed again, globally and then in detail, on the filled layout
global_route -start_incremental
set taken_up 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken_up
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt
set drc_report $::env(REPORTS_DIR)/${stage}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antennas [check_antennas]

# the record of this stage
set record [open $::env(REPORTS_DIR)/$stage.txt w]
puts $record "spares taken [llength $used]"
foreach cell $used {
  puts $record "  [join $cell]"
}
puts $record "pins cut over [llength $cut_from]"
foreach cut $cut_from {
  puts $record "  [join $cut]"
}
puts $record "nets touched [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $record "  $name"
}
puts $record "wires taken up $taken_up"
puts $record "router violations $violations"
puts $record "antenna violations $antennas"
close $record

if {$violations} {
  write_db $::env(RESULTS_DIR)/$stage-failed.odb
  utl::error FLW 988 "ECO $stage: the router left $violations violations ($drc_report)"
}
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/$stage-failed.odb
  utl::error FLW 989 "ECO $stage: nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
