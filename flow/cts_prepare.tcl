# Root cells at the clk_f pin, divider and macro clock pins off the tree

set block [ord::get_db_block]
set db [ord::get_db]

# Clock wires are estimated on M5, the lowest layer the tree is routed on
set_wire_rc -clock -layer M5

# Test multiplexers and divider registers
# They go in the rows right below the clk_f pin. The divider registers are
# clocked straight from the clk_f multiplexer, so the divided clocks start
# about one register and one multiplexer after the pin instead of at the
# leaves of the clk_f tree.
set pin_box [[$block findBTerm clk_f] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_cells {
  u_clock_reset.u_clk_f_mux.u_sel_inv   -1.0 1
  u_clock_reset.u_clk_f_mux.u_cell       0.0 1
  u_clock_reset.clk_h_div*              -2.0 2
  u_clock_reset.u_clk_h_mux.u_cell       0.0 2
  u_clock_reset.u_clk_h_mux.u_sel_inv    1.5 2
  u_clock_reset.clk_q_div*              -2.0 3
  u_clock_reset.u_clk_q_mux.u_cell       0.0 3
  u_clock_reset.u_clk_q_mux.u_sel_inv    1.5 3
}
set ::cts_root_sinks {}
set placed_root_cells {}
foreach {pattern offset row} $root_cells {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 971 "[llength $found] instances match $pattern"
  }
  set inst [lindex $found 0]
  $inst setLocation [expr { $pin_x + [ord::microns_to_dbu $offset] }] [expr { $core_top - $row * $row_height }]
  lappend placed_root_cells $inst
  if { [string match *_div* $pattern] } {
    set slvt [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
    $inst swapMaster $slvt
    lappend ::cts_root_sinks [$inst getName]
    [$inst findITerm CLK] disconnect
  }
}

# Inverters or buffers that synthesis put between a divider register and its
# multiplexer join them, on SLVT too
foreach name $::cts_root_sinks {
  set divider [$block findInst $name]
  lassign [$divider getLocation] x y
  set net [[$divider findITerm QN] getNet]
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]] } {
        $inst setLocation [expr { $x - [ord::microns_to_dbu 1.0] * ($depth + 1) }] $y
        $inst swapMaster [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
        lappend placed_root_cells $inst
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
}

# A strong buffer after each multiplexer drives the trunk of its tree, which
# the tree builder starts in the middle of the sinks
foreach mux {u_clk_f_mux u_clk_h_mux u_clk_q_mux} {
  set output [[$block findInst u_clock_reset.$mux.u_cell] findITerm Y]
  lassign [[$output getInst] getLocation] x y
  set location [list [expr { [ord::dbu_to_microns $x] + 2.0 }] [ord::dbu_to_microns $y]]
  insert_buffer -net [[$output getNet] getName] -buffer_cell BUFx24_ASAP7_75t_SL \
    -buffer_name ${mux}_trunk -net_name ${mux}_trunk -location $location
}

# clk_h delay
# The clk_h tree is small, so without help its registers see the clock about
# 60 ps before those of clk_f, where the specification wants 0 to 70 ps
# after. Five small LVT buffers between the multiplexer and the trunk add
# about 90 ps at the slow corner and 50 at the fast one.
set output [[$block findInst u_clock_reset.u_clk_h_mux.u_cell] findITerm Y]
lassign [[$output getInst] getLocation] x y
for { set stage 0 } { $stage < 5 } { incr stage } {
  set location [list [expr { [ord::dbu_to_microns $x] + 3.0 + $stage }] [ord::dbu_to_microns $y]]
  insert_buffer -net [[$output getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name u_clk_h_mux_delay_$stage -net_name u_clk_h_mux_delay_$stage -location $location
}
# scan_clk gets a port buffer of its own, as every other port has
set pin_box [[$block findBTerm scan_clk] getBBox]
set location [list [ord::dbu_to_microns [$pin_box xMin]] \
  [ord::dbu_to_microns [expr { $core_top - 4 * $row_height }]]]
insert_buffer -net scan_clk -buffer_cell BUFx12_ASAP7_75t_SL -buffer_name scan_clk_buffer \
  -net_name scan_clk_buffered -location $location

# Test legs
# In the shift mode scan_clk enters the clk_h and clk_q multiplexers directly and skips the
# divider register, so in run R9 those trees reached their registers 39 and 72 ps before the
# clk_f tree at the slow corner (26 and 38 ps at the fast one), and 1,700 hold buffers made up
# for it. Small LVT buffers on each multiplexer's scan_clk input line the three trees up under
# scan_clk. The clk_q leg allows for the clock ECO, which lifts most clk_q leaves by about
# 20 ps at the slow corner.
foreach {mux stages row} {u_clk_h_mux 2 2 u_clk_q_mux 3 3} {
  set scan_input [get_pins u_clock_reset.$mux.u_cell/B1]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set location [list [expr { [ord::dbu_to_microns $pin_x] + 10.0 + $stage }] \
      [ord::dbu_to_microns [expr { $core_top - $row * $row_height }]]]
    set net [[[$block findInst u_clock_reset.$mux.u_cell] findITerm B1] getNet]
    insert_buffer -net [$net getName] -load_pins $scan_input -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name ${mux}_test_leg_$stage -net_name ${mux}_test_leg_$stage -location $location
  }
}

foreach inst [$block getInsts] {
  if { [regexp {^(u_clk_._mux_trunk|u_clk_h_mux_delay_|u_clk_._mux_test_leg_|scan_clk_buffer)} [$inst getName]] } {
    lappend placed_root_cells $inst
  }
}
detailed_placement

# The tree builder moves a clock driver that is not a buffer to the middle of
# its sinks, which would put the multiplexers far from the pin and the
# dividers, so they are made firm here.
foreach inst $placed_root_cells {
  $inst setPlacementStatus FIRM
}

# Macro clock pins
# The tree builder would put the macros on a tree of their own. They are
# left out of the tree and hung on the register tree after it is built.
set ::cts_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} } {
      if { [set net [$iterm getNet]] != "NULL" } {
        lappend ::cts_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 972 "[llength $::cts_root_sinks] divider registers and [llength $::cts_macro_clocks]\
 macro clock pins are kept off the tree."

# scan_en
# It reaches every scan flop, but it is held constant in both modes and has
# no input delay, so it has no slew and the repair would pass it by. For the
# repair it gets a buffer at its port, a free value and an input delay. The
# repair runs here with ideal clocks, because after the tree it found no
# violation on the new net, and the SDC that is read again after the tree
# holds scan_en once more.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_f [get_ports scan_en]
estimate_parasitics -placement
set scan_enable_box [[$block findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer \
  -net_name scan_en_buffered -location [list \
  [ord::dbu_to_microns [$scan_enable_box xMin]] \
  [ord::dbu_to_microns [expr { [[$block getCoreArea] yMax] - [ord::microns_to_dbu 1.08] }]]]
estimate_parasitics -placement
repair_design_helper
unset_input_delay -clock clk_f [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
