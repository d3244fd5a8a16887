# Last hold repair on the clock ECO's database, one mode and one corner per session
# The new buffers are placed and routed afterwards by hold_route.tcl, together with those of the
# other sessions.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB_IN)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_SPEF_IN)
}
set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
source [file join [file dirname [info script]] .. constraints vashka_src_$mode.sdc]
if { $mode == "shift" } {
  # The LMS clock gate has its test enable held at 1 in this mode, and OpenSTA then passes no
  # edge through it. Sign-off times the gated registers, so the gate is opened by its enable.
  set_case_analysis 0 [get_pins u_lms_update.u_clock_gate.u_cell/SE]
}
set block [ord::get_db_block]

# Repair
# Nets split by an earlier session of this step have no parasitics yet, so their buffers are
# timed with less wire than they will get, which errs towards more hold delay.
set_dont_use $::env(DONT_USE_CELLS)
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) \
  -max_buffer_percent $::env(HOLD_ECO_BUFFER_PERCENT) -verbose

set names [open $::env(HOLD_NEW_CELLS) a]
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] } {
    puts $names [$inst getName]
    incr added
  }
}
close $names
utl::info FLW 996 "$added hold buffers added in the $mode mode at the $::env(CORNERS) corner"
write_db $::env(HOLD_ODB_OUT)
