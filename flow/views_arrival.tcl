foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the budgets do not move the tree, so their reference stays at zero while it is measured
set crfd_corner $::env(VIEWS_CORNER)
set clock_arrival($crfd_corner) 0
read_sdc $::env(VIEWS_SDC)

set clock_tree_built 1
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk]
if {$mean <= 0} {
  puts "no clock arrival at the registers of clk"
  exit 1
}

set stream [open $::env(VIEWS_ARRIVAL) w]
puts $stream [format "set clock_arrival(%s) %.1f" $crfd_corner $mean]
close $stream
