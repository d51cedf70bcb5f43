# room for wires round registers that otherwise pack tight, such as the column store's
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(PADDED_REGISTERS) {
    if {[string match $pattern [$inst getName]]} { lappend padded [$inst getName] }
  }
}
set_placement_padding -instances [get_cells $padded] -left $::env(PADDING_SITES) -right $::env(PADDING_SITES)
utl::info FLW 931 "placement padding of $::env(PADDING_SITES) sites on [llength $padded] registers"
