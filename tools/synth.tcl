# inputs come from the make include (tools/tools.mk)
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
foreach setting $::env(SYNTH_DEFINES) {
  lappend parameters -define $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
set_reset_inputs rst_n

# registers pair by name with the RTL, so that equivalence and rtl checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L"]
puts "clock gates: [llength $clock_gates]"
set_dont_touch $clock_gates

if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)
} else {
  synthesize -effort $::env(SYNTH_EFFORT)
}

report_results
report_cell_usage -flat > $::env(SYNTH_REPORT)
report_checks -path_count 5 >> $::env(SYNTH_REPORT)
write_netlist $::env(SYNTH_OUT)
