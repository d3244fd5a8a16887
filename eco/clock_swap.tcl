# Threshold-voltage swaps after the clock mend's routing
# On the routed clock mend, the clock report at the slow corner put one clk_f to clk_q crossing
# pair at 70.1 ps, 0.1 ps above the specification's window of 0 to 70 ps (Vashka-SRC
# specification, Clock trees and latency budget): a register on leaf 12 of the LMS update's gated
# tree against a clk_q register on leaf 133. The leaf's pairs span 19.8 to 70.1 ps at SS and 8.5
# to 48.2 ps at FF, and an SLVT to LVT swap of a leaf buffer adds about 5 ps at SS and 1.5 ps at
# FF (run record R15), so the swap moves that leaf's pairs to about 15 to 65 ps at SS and 7 to 47
# ps at FF. The LVT cell keeps the SLVT cell's footprint and pins, so the routing stands as it is.

read_db $::env(SWAP_ODB_IN)
set block [ord::get_db_block]

foreach name $::env(SWAP_CELLS) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "clock swap: instance $name is not in the database"
  }
  set master [[$inst getMaster] getName]
  if { ![regsub {_SL$} $master {_L} lvt] } {
    error "clock swap: $name is $master, not an SLVT cell"
  }
  set lvt_master [[ord::get_db] findMaster $lvt]
  if { $lvt_master == "NULL" } {
    error "clock swap: cell $lvt is not in the libraries"
  }
  $inst swapMaster $lvt_master
  if { [[$inst getMaster] getName] != $lvt } {
    error "clock swap: $name could not take $lvt"
  }
  utl::info FLW 945 "$name: $master -> $lvt"
}
write_db $::env(SWAP_ODB_OUT)
