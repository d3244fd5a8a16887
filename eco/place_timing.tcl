# Slack of the ECO's new paths at the slow corner, with the new cells placed and not yet routed
# The existing nets keep release 1.2's extracted parasitics, and the new nets get placement
# estimates.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints vashka_src_func.sdc]
estimate_parasitics -placement

set report [open $::env(ECO_REPORT) w]
puts $report "# New paths at the slow corner after placement of the ECO cells, placement parasitics"
close $report
set capture [get_pins {u_subtractor.bypass_capture$_SDFF_PN0_/D}]
report_checks -path_delay max -to $capture -group_path_count 4 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(ECO_REPORT)
report_checks -path_delay min -to $capture -format full_clock_expanded -digits 1 >> $::env(ECO_REPORT)
report_checks -path_delay max -through [get_pins eco_estimate_valid_n/Y] -format full_clock_expanded \
  -digits 1 >> $::env(ECO_REPORT)
report_checks -path_delay max -through [get_pins eco_estimate_clear/Y] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(ECO_REPORT)
report_checks -path_delay max -through [get_pins eco_basis_clear_*/Y] -group_path_count 4 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(ECO_REPORT)
report_checks -path_delay min -through [get_pins eco_basis_clear_*/B] -group_path_count 4 \
  -format full_clock_expanded -digits 1 >> $::env(ECO_REPORT)
set slack [expr { [sta::worst_slack_cmd max] * 1e12 }]
utl::info FLW 962 "worst setup slack at placement, slow corner: [format %.1f $slack] ps"
