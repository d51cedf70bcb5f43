source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb eco1_0_start.sdc
set block [ord::get_db_block]

# fill goes only into the sites that the ECO left empty, under names of its own
set before [llength [$block getInsts]]
filler_placement -prefix eco1_fill_ $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 960 "ECO fill: [expr {[llength [$block getInsts]] - $before}] fill cells added"
if {![design_is_routed]} { utl::error FLW 961 "ECO fill: nets are left unrouted" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
