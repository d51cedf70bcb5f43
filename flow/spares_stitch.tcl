# the first placement gives the units' centres to the spares and the flops' places to the chains; it takes the
# pins, which the floorplan placed, and the main placement's options, so that the units land near where that
# placement puts them
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  set options [list -density [place_density_with_lb_addon] -force_center_initial_place \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)]
  if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
  if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
  global_placement {*}$options
}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
