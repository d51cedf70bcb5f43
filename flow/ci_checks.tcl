# checks of a placed database before routing; run with CHECK_ODB and CHECK_SDC
source [file join [file dirname [info script]] kit.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7

proc verdict {check faults} {
  if {$faults} {
    lappend ::failed $check
    puts "check $check: FAIL, $faults faults"
  } else {
    puts "check $check: pass"
  }
}

proc warnings {text} {
  llength [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\]|Warning:|Error:).*$} $text]
}

set failed {}

# design and the slow corner's libraries
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flavours {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict set flavours [dict get {SL SLVT L LVT R RVT} $vt] 1 }
  }
}
foreach vt [dict keys $flavours] {
  foreach lib [kit_libs $platform $vt SS] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# constraints that match nothing
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} message]
set text [utl::teeStringEnd]
if {$sdc_error} { puts "read_sdc stopped: $message" }
verdict constraints [expr {[warnings $text] + $sdc_error}]

# unconstrained endpoints
utl::teeStringBegin
set setup_error [catch {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay} message]
set text [utl::teeStringEnd]
if {$setup_error} { puts "check_setup stopped: $message" }
verdict endpoints [expr {[warnings $text] + $setup_error}]

# banks
# cells are legalized in memory, as after global placement they sit off the rows; nothing is written back
set faults 0
if {[catch {detailed_placement} message]} {
  puts "detailed_placement stopped: $message"
  incr faults
}
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set banks {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
puts "banks: [llength $banks], manufacturing grid [expr {double($grid) / $dbu}] um"
foreach bank $banks {
  set name [$bank getName]
  set box [$bank getBBox]
  if {![$bank isPlaced]} {
    puts "bank $name is not placed"
    incr faults
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts [format "bank %s at (%.3f, %.3f) to (%.3f, %.3f) um reaches outside the core" $name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr faults
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid} {
      puts "bank $name has an edge at [expr {$edge / double($dbu)}] um, off the manufacturing grid"
      incr faults
      break
    }
  }
  set overlaps 0
  foreach inst [concat $banks $cells] {
    if {$inst eq $bank || ([[$inst getMaster] isBlock] && [string compare [$inst getName] $name] < 0)} continue
    set other [$inst getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      if {[incr overlaps] <= 5} { puts "bank $name overlaps [$inst getName] ([[$inst getMaster] getName])" }
    }
  }
  if {$overlaps > 5} { puts "bank $name overlaps $overlaps instances in all" }
  incr faults $overlaps
}
utl::teeStringBegin
set placement_error [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$placement_error} { puts "check_placement stopped: $message" }
verdict banks [expr {$faults + [warnings $text] + $placement_error}]

# supplies
set faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_power_grid -net $net: $message"
    incr faults
  }
}
set supply_pins {}
set open 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { lappend pins [$mterm getName] [$mterm getSigType] }
    }
    dict set supply_pins $master_name $pins
  }
  foreach {pin type} [dict get $supply_pins $master_name] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} { puts "supply pin [$inst getName]/$pin is on no $type net" }
    }
  }
}
verdict supplies [expr {$faults + $open}]

if {[llength $failed]} {
  puts "checks failed: [join $failed {, }]"
  exit 1
}
puts "checks passed: constraints, endpoints, banks, supplies"

# the legalized placement (WRITE_DEF), and the netlist for the equivalence proof (WRITE_NETLIST)
# the scan outputs are taken off the netlist, because the RTL ties them to 0
if {[info exists ::env(WRITE_DEF)]} {
  write_def $::env(WRITE_DEF)
}
if {[info exists ::env(WRITE_NETLIST)]} {
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(WRITE_NETLIST)
}
