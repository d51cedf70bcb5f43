# Root and trunk of the tree in SLVT: the builder's top tree, from the buffer at the clock pin down to the
# leaves of its first build (clkbuf_leaf_*), which every register's clock passes through, so that the whole tree
# comes earlier by about the same amount. The leaves and the trees that the builder hangs below them stay LVT.
set block [ord::get_db_block]
set db [ord::get_db]
set nets [list [[$block findBTerm clk] getNet]]
set swapped 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} continue
    if {![regsub {^(BUFx[0-9a-z]+_ASAP7_75t)_L$} $master {\1_SL} fast]} {
      utl::error FLW 960 "[$inst getName] is a $master, not an LVT buffer"
    }
    $inst swapMaster [$db findMaster $fast]
    incr swapped
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
if {$swapped == 0} { utl::error FLW 961 "no trunk buffer found" }
utl::info FLW 962 "$swapped root and trunk buffers in SLVT"

source [file join [file dirname [info script]] post_cts.tcl]
