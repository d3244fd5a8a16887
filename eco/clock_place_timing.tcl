# Slack at the slow corner after the clock mend's edit, with its two copies placed and not yet
# routed: the paths through the copies and the design's worst. Existing nets take placement
# estimates as well, so the figures only screen the edit before routing.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints vashka_src_func.sdc]
estimate_parasitics -placement

set report [open $::env(ECO_REPORT) w]
puts $report "# Paths through the clock mend's copies at the slow corner, placement parasitics"
close $report
foreach copy {clock_mend_copy_frame_sum_q clock_mend_copy_clkbuf_leaf_20_u_lms_update.gated_clk} {
  set registers [get_pins -of_objects [get_nets -of_objects [get_pins $copy/Y]] -filter "direction == input"]
  report_checks -path_delay max -to $registers -format full_clock_expanded -digits 1 >> $::env(ECO_REPORT)
  report_checks -path_delay min -to $registers -format full_clock_expanded -digits 1 >> $::env(ECO_REPORT)
  report_checks -path_delay max -from $registers -format full_clock_expanded -digits 1 >> $::env(ECO_REPORT)
}
set slack [expr { [sta::worst_slack_cmd max] * 1e12 }]
utl::info FLW 962 "worst setup slack at placement, slow corner: [format %.1f $slack] ps"
