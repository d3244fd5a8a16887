# Hold repair of the ECO database after its last routing, one mode and one corner per session
# Every endpoint is repaired under ECO_HOLD_MARGIN, the most that the last repair's reroutes moved
# hold slack in run R12. Port paths get ECO_PORT_OFFSET more, the amount by which sign-off read
# below the flow on them: the minimum input and output delays of this session are lowered by it.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_HOLD_IN)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
set mode $::env(ECO_HOLD_MODE)
set sdc [file join [file dirname [info script]] .. constraints vashka_src_$mode.sdc]
source $sdc
if { $mode == "shift" } {
  # As in the flow's last hold repair: the LMS clock gate is opened by its enable in this mode
  set_case_analysis 0 [get_pins u_lms_update.u_clock_gate.u_cell/SE]
}

# Port paths
set offset $::env(ECO_PORT_OFFSET)
set file [open $sdc]
set lowered 0
foreach line [split [read $file] "\n"] {
  if { [regexp {^set_(input|output)_delay .* -min 0 } $line] } {
    eval [string map [list "-min 0 " "-min -$offset "] $line]
    incr lowered
  }
}
close $file
if { $lowered == 0 } {
  error "ECO: no minimum port delay found in $sdc"
}
set block [ord::get_db_block]
report_worst_slack -min -digits 2
report_tns -min -digits 2

# Repair
set_dont_use $::env(DONT_USE_CELLS)
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose
set names [open $::env(ECO_HOLD_CELLS) a]
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] } {
    puts $names [$inst getName]
    incr added
  }
}
close $names
utl::info FLW 960 "$added hold buffers added in the $mode mode at the $::env(CORNERS) corner"
write_db $::env(ECO_HOLD_OUT)
