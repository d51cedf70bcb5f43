# clock arrival at the registers of a stage with a tree; run with STAGE_ODB, STAGE_SDC and STAGE_CORNER
source [file join [file dirname [info script]] kit.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set flavour [dict get {slow SS fast FF typical TT} $::env(STAGE_CORNER)]
read_db $::env(STAGE_ODB)
foreach vt {LVT SLVT} {
  foreach lib [kit_libs $platform $vt $flavour] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# registers that a port reaches through buffers and inverters alone
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$bterm getIoType] eq "INPUT"} {
        if {![$iterm isInputSignal]} continue
        if {[string match SDF* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
        }
      } else {
        if {![$iterm isOutputSignal]} continue
        if {[string match SDF* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach in [$inst getITerms] { if {[$in isInputSignal]} { lappend nets [$in getNet] } }
        }
      }
    }
  }
  return $found
}

proc latency {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK || name == clk"]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set all {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend all [latency $inst] }
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set all [lsort -real $all]
puts [format "corner %s: %d registers, latency mean %.1f ps, %.1f to %.1f (spread %.1f)" $::env(STAGE_CORNER) \
  [llength $all] $mean [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

foreach {group pattern} {score score_* west {chain_in_*} east {chain_out_*}} {
  set times {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach inst [port_registers $bterm] { dict set times [$inst getName] [latency $inst] }
  }
  set values [lsort -real [dict values $times]]
  set worst 0
  foreach value $values { set worst [expr {max($worst, abs($value - $mean))}] }
  set ::side($group) $values
  puts [format "  %-5s port registers %4d: %.1f to %.1f ps, at most %.1f from the mean" $group [llength $values] \
    [lindex $values 0] [lindex $values end] $worst]
}
set west $::side(west)
set east $::side(east)
puts [format "  west to east chain registers: %.1f ps" \
  [expr {max([lindex $west end], [lindex $east end]) - min([lindex $west 0], [lindex $east 0])}]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set ram [latency $inst]
  regsub {[./]u_ram$} $name {} outer
  set feeds {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
          dict set feeds [$driver getName] [latency $driver]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach in [$driver getITerms] { if {[$in isInputSignal]} { lappend nets [$in getNet] } }
        }
      }
    }
  }
  set values [dict values $feeds]
  if {[llength $values]} {
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-16s clock %.1f ps, its %d input registers %.1f: %.1f ahead" $outer $ram [llength $values] \
      $average [expr {$average - $ram}]]
  }
}
