# setup repair on the placed netlist, ahead of the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 910 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_wns
report_tns
