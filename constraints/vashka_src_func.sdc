# Functional mode of vashka_src (times in ps, capacitance in fF)

# clk_f
create_clock -name clk_f -period 1000 [get_ports clk_f]
set_clock_uncertainty -setup 30 [get_clocks clk_f]
set_clock_uncertainty -hold 10 [get_clocks clk_f]

# clk_h
set clk_h_mux [get_cells -hierarchical *u_clk_h_mux*u_cell]
set clk_h_root [get_pins -of_objects $clk_h_mux -filter "direction == output"]
# Defined on the output of the test multiplexer behind the divider register, because the
# tree builder crashes on a generated clock at a register's own output.
create_generated_clock -name clk_h -source [get_ports clk_f] -master_clock clk_f -divide_by 2 $clk_h_root
set_clock_uncertainty -setup 60 [get_clocks clk_h]
set_clock_uncertainty -hold 10 [get_clocks clk_h]

# clk_q
set clk_q_mux [get_cells -hierarchical *u_clk_q_mux*u_cell]
set clk_q_root [get_pins -of_objects $clk_q_mux -filter "direction == output"]
# Defined on the test multiplexer output for the same reason as clk_h.
create_generated_clock -name clk_q -source [get_ports clk_f] -master_clock clk_f -divide_by 4 $clk_q_root
set_clock_uncertainty -setup 120 [get_clocks clk_q]
set_clock_uncertainty -hold 10 [get_clocks clk_q]

# Propagated latency after the tree
# The flow sources this file again once the tree is built, with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# test_mode low selects clk_f and the two dividers at the test clock multiplexers.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]
# scan_clk runs in scan shift only and is held low in functional operation.
set_case_analysis 0 [get_ports scan_clk]

# Scan inputs
# There are no SI pins before the scan flops are swapped in.
set scan_inputs [get_pins -quiet */SI]
if { [llength $scan_inputs] > 0 } {
  # The kit's SI hold check does not depend on SE, so case analysis on scan_en leaves it in
  # this mode. With scan_en at 0 no SI pin reaches a register's state (make si-proof proves it
  # by equivalence), so the checks on the SI pins are dropped. The shift mode times them all.
  set_false_path -to $scan_inputs
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports cancel_*]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays get 10% both ways and their
# setup and hold checks grow by 10%. OpenSTA scales hold checks by the early factor,
# which is therefore above 1.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk_f [at_mean_arrival clk_f]
set at_clk_q [at_mean_arrival clk_q]

# Sync pulse (west, clk_f)
set_input_delay {*}$at_clk_f -max 500 [get_ports sync_in]
set_input_delay {*}$at_clk_f -min 0 [get_ports sync_in]

# Upstream samples (south, clk_f)
set_input_delay {*}$at_clk_f -max 450 [get_ports us_*]
set_input_delay {*}$at_clk_f -min 0 [get_ports us_*]

# Cancelled samples (east, clk_f)
set_output_delay {*}$at_clk_f -max 550 [get_ports cancel_*]
set_output_delay {*}$at_clk_f -min 0 [get_ports cancel_*]

# Scan ports (north, clk_f)
set_input_delay {*}$at_clk_f -max 300 [get_ports scan_in*]
set_input_delay {*}$at_clk_f -min 0 [get_ports scan_in*]
set_output_delay {*}$at_clk_f -max 300 [get_ports scan_out*]
set_output_delay {*}$at_clk_f -min 0 [get_ports scan_out*]

# Envelope (west, clk_q)
set_input_delay {*}$at_clk_q -max 500 [get_ports env_*]
set_input_delay {*}$at_clk_q -min 0 [get_ports env_*]

# Response (west, clk_q)
set_output_delay {*}$at_clk_q -max 450 [get_ports rsp_*]
set_output_delay {*}$at_clk_q -min 0 [get_ports rsp_*]

# Resets (north, asynchronous)
# These delays have no reference pin, so the bounds below count from the pin and not from the tree.
set_input_delay -clock clk_f -max 300 [get_ports {rst_f_n rst_h_n rst_q_n}]
set_input_delay -clock clk_f -min 0 [get_ports {rst_f_n rst_h_n rst_q_n}]
# rst_f_n is asynchronous and clears all six reset synchronizer flops. We bound it to one clk_f
# period, input delay included, so a release reaches every synchronizer well before the
# divided clocks restart.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_f_n]
# No removal check on rst_f_n, because its release is resynchronized on each clock.
set_false_path -hold -from [get_ports rst_f_n]
# rst_h_n and rst_q_n reach only the first stage of their own synchronizer, so we bound the wire
# to one clk_f period instead of timing them against a clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_h_n rst_q_n}]
# No hold check into the synchronizer's first stage, which may go metastable by design.
set_false_path -hold -from [get_ports {rst_h_n rst_q_n}]
