foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set cell $::env(VIEWS_CELL)
write_timing_model -library_name ${cell}_$::env(VIEWS_CORNER) -cell_name $cell $::env(VIEWS_LIB)
