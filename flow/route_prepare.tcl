# Setup only in the stock repair
# Hold is repaired afterwards at one corner per session, since with both corners loaded a
# divided clock takes the slow corner's source latency at the fast corner too.
rename ::repair_timing_helper ::orfs_repair_timing_helper
proc ::repair_timing_helper { args } {
  ::orfs_repair_timing_helper -setup {*}$args
}

# Clock nets on M5 and above, as the tree's wire estimate assumed
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)

# Slew margin
# In run R6 every slew met its limit at global route, but after detailed
# routing 70 pins on two long nets (a 63-load select net and a 67-load branch
# of scan_en) were up to 27 ps over the 320 ps limit at the slow corner. The
# repairs from here on aim 15% under the limit.
set ::env(SLEW_MARGIN) 15

# scan_en is held constant in both modes, so the stock repair passes it by. As
# in the tree step, it is repaired here with the case lifted and an input delay.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_f [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 15
unset_input_delay -clock clk_f [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
