# port budgets follow the built tree: read the constraints again, then repair setup and hold
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
