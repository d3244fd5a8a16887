# Setup and hold of every endpoint of the routed ECO database, in one mode at one corner
# Setup is checked at the slow corner and hold at both. A negative slack stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_spef -corner $::env(CORNERS) $::env(ECO_SPEF)
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
source [file join [file dirname [info script]] .. constraints vashka_src_$mode.sdc]
if { $mode == "shift" } {
  set_case_analysis 0 [get_pins u_lms_update.u_clock_gate.u_cell/SE]
}

# OpenSTA gives slack in seconds
set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
set report [open $::env(ECO_REPORT) w]
puts $report "mode $mode corner $::env(CORNERS) setup [format %.2f $setup] hold [format %.2f $hold]"
close $report
report_checks -path_delay min -group_path_count 5 -format end >> $::env(ECO_REPORT)
report_checks -path_delay min -format full_clock_expanded >> $::env(ECO_REPORT)
if { $::env(CORNERS) == "slow" } {
  report_checks -path_delay max -group_path_count 5 -format end >> $::env(ECO_REPORT)
  report_checks -path_delay max -format full_clock_expanded >> $::env(ECO_REPORT)
}
utl::info FLW 963 "$mode $::env(CORNERS): setup [format %.2f $setup] ps, hold [format %.2f $hold] ps"
if { $hold < 0 || ($::env(CORNERS) == "slow" && $setup < 0) } {
  error "ECO: negative slack in the $mode mode at the $::env(CORNERS) corner"
}
