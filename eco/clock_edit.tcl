# Clock mend of release 1.4 on its final database: crossing window and clk_q skew at SS
# The clock report of run R15 found, at the slow corner, 46 clk_f to clk_q crossing pairs above the
# specification's 70 ps window and a clk_q skew with the macros of 82.0 ps (Vashka-SRC
# specification, Clock trees and latency budget). This edit moves the early clk_f side of those
# pairs later and the earliest delay-line read clock pins later, and adds no logic:
# - a copy buffer between the register tree and the weight engine's frame_sum_q registers that
#   meet the late clk_q registers of stage 1 (up to 82.0 ps at SS, at least 47 ps at FF);
# - a copy buffer between leaf 20 of the LMS gated tree and its registers (up to 74.8 ps at SS,
#   at least 21 ps at FF);
# - LVT for the other gated leaf buffers whose registers meet clk_q up to 72 ps later (a swap adds
#   about 5 ps at SS and 1.5 ps at FF, where their pairs keep at least 8 ps);
# - LVT for the buffers of the ten earliest read clock pins (275 to 279 ps), against the latest
#   clk_q register at 357.0 ps.
# Every new cell goes into free or filler sites, and no cell of the start database moves. A swap
# keeps its footprint and pins.

read_db $::env(ECO_ODB_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set new_cells {}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "clock mend: instance $name is not in the database"
  }
  return $inst
}

proc output_net { inst } {
  set iterm [$inst findITerm Y]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "clock mend: [$inst getName]/Y is not connected"
  }
  return [$iterm getNet]
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "clock mend: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

proc new_cell { master name } {
  global new_cells
  set lib_master [[ord::get_db] findMaster $master]
  if { $lib_master == "NULL" } {
    error "clock mend: cell $master is not in the libraries"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  if { $inst == "NULL" } {
    error "clock mend: instance $name exists already"
  }
  lappend new_cells $inst
  return $inst
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc swap_to_lvt { name } {
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if { ![regsub {_SL$} $master {_L} lvt] } {
    error "clock mend: $name is $master, not an SLVT cell"
  }
  set lvt_master [[ord::get_db] findMaster $lvt]
  if { $lvt_master == "NULL" } {
    error "clock mend: cell $lvt is not in the libraries"
  }
  $inst swapMaster $lvt_master
  utl::info FLW 940 "$name: $master -> $lvt"
}

source [file join [file dirname [info script]] place_cells.tcl]
place_cells_setup

# 1. frame_sum_q registers that meet stage 1's late clk_q registers, on a copy of their leaf buffer
set frame_registers {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  # The database keeps the brackets of a bus bit escaped
  lappend frame_registers [find_inst "u_weight_engine.frame_sum_q\\\[$bit\\\]\$_SDFFE_PN0P_"]
}
set tree_leaf [find_inst clkbuf_leaf_80_clk_f_root_regs]
foreach register $frame_registers {
  set net [[$register findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  if { ![string match clkbuf_leaf_*_clk_f_root_regs [$driver getName]] } {
    error "clock mend: [$register getName] is clocked by [$driver getName], not a register tree leaf"
  }
}
set copy [new_cell [[$tree_leaf getMaster] getName] clock_mend_copy_frame_sum_q]
connect $copy A [output_net $tree_leaf]
set copy_net [new_net clock_mend_frame_sum_q_clk]
connect $copy Y $copy_net
set sum_x 0
set sum_y 0
foreach register $frame_registers {
  connect $register CLK $copy_net
  lassign [$register getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $frame_registers]
place_near $copy [expr { $sum_x / $count }] [expr { $sum_y / $count }]

# 2. Leaf 20 of the LMS gated tree keeps its buffer on the registers, and a copy goes between
set gated_leaf [find_inst clkbuf_leaf_20_u_lms_update.gated_clk]
set register_net [output_net $gated_leaf]
set copy [new_cell [[$gated_leaf getMaster] getName] clock_mend_copy_clkbuf_leaf_20_u_lms_update.gated_clk]
set leaf_net [new_net clock_mend_clkbuf_leaf_20_u_lms_update.gated_clk_in]
connect $gated_leaf Y $leaf_net
connect $copy A $leaf_net
connect $copy Y $register_net
lassign [$gated_leaf getLocation] x y
place_near $copy $x $y

# 3. The other gated leaves with pairs up to 72 ps at SS
foreach leaf {10 13 14 15 16 17 18 19 21} {
  swap_to_lvt clkbuf_leaf_${leaf}_u_lms_update.gated_clk
}

# 4. Buffers of the ten earliest delay-line read clock pins
foreach buffer {1 3 5 11 13 15 21 23 25 27} {
  swap_to_lvt macro_clock_buffer_$buffer
}
global_connect

# Reports: the new cells for routing, and no scan flop for the chain report
set report [open $::env(ECO_CELLS) w]
puts $report "# Cells added by the clock mend: name, cell, x and y of the lower left corner (um)"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%-56s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $units }] [expr { double($y) / $units }]]
}
close $report
close [open $::env(ECO_CHAIN_NEIGHBOURS) w]
utl::info FLW 941 "[llength $new_cells] cells added, 19 cells swapped to LVT"
write_db $::env(ECO_ODB_OUT)
