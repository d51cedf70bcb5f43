source [file join [file dirname [info script]] place_repair.tcl]

# spares keep their sites from here on, and fill goes round them
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
utl::info FLW 944 "$locked spare cells locked"
