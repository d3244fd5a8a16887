# Hold repair at global route, one mode and one corner per session
# With both corners loaded a divided clock takes the slow corner's source latency at the fast
# one too, and its crossings would get chains that sign-off does not need.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
if { ![grt::have_routes] } {
  utl::error FLW 981 "5_1_grt.odb has no global routes"
}
set mode $::env(HOLD_MODE)

# Constraints
# The SDC sets the port delays from the mean clock arrival, so the parasitics come first.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints vashka_src_$mode.sdc]
if { $mode == "shift" } {
  # The LMS clock gate has its test enable held at 1 in this mode, and OpenSTA then passes no
  # edge through it. Sign-off times the gated registers, so the gate is opened by its enable.
  set_case_analysis 0 [get_pins u_lms_update.u_clock_gate.u_cell/SE]
  # Scan hops hold without a buffer by about as much as routing moves them, so they are left to
  # the last repair on the routed database.
  set_false_path -hold -to [get_pins */SI]
}

# Repair
# The margin is negative: only paths that fail by more than routing can move them get buffers
# here, and only up to that figure.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) \
  -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_$mode.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] timing_summary.tcl]
write_timing_summary $::env(REPORTS_DIR)/grt_hold_${mode}_summary.rpt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
