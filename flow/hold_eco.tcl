# Last hold repair on the clock ECO's database, with its extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB_IN)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_SPEF_IN)
}
set ::clock_tree_built 1
set mode func
if { [info exists ::env(HOLD_MODE)] && $::env(HOLD_MODE) == "shift" } {
  set mode shift
}
source [file join [file dirname [info script]] .. constraints vashka_src_$mode.sdc]
set block [ord::get_db_block]

# Shift mode
# The clock trim moves the trees against each other, and under scan_clk the paths between
# trees see other offsets than in the functional mode. The shift mode is repaired first, in a
# session of its own, since a session that swaps one mode's clocks for the other's crashes the
# timer. Its buffers are placed and routed with those of the functional pass. The LMS clock
# gate is opened by its test enable, which OpenSTA otherwise holds shut in this mode.
if { $mode == "shift" } {
  set_case_analysis 0 [get_pins u_lms_update.u_clock_gate.u_cell/SE]
  set_dont_use $::env(DONT_USE_CELLS)
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -max_buffer_percent 1
  set names [open $::env(HOLD_NEW_CELLS) w]
  foreach inst [$block getInsts] {
    if { ![dict exists $existing [$inst getName]] } {
      puts $names [$inst getName]
    }
  }
  close $names
  write_db $::env(HOLD_ODB_OUT)
  exit 0
}

# The ECO's hold repair ran before its routing. With the routed parasitics a few scan hops are
# just under zero at the fast corner, so they get buffers here. The scan enable is lifted as in
# the ECO round.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# Buffers of the shift-mode pass are moved onto their own place again, which hands their nets
# to the incremental global routing
set shift_cells {}
if { [info exists ::env(HOLD_NEW_CELLS)] } {
  set names [open $::env(HOLD_NEW_CELLS)]
  set shift_cells [split [string trim [read $names]] "\n"]
  close $names
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
foreach name $shift_cells {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "shift-mode hold buffer $name is not in the database"
  }
  dict unset existing $name
  $inst setLocation {*}[$inst getLocation]
}
utl::info FLW 996 "[llength $shift_cells] hold buffers from the shift mode"
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -max_buffer_percent 1
set_case_analysis 0 [get_ports scan_en]

# Legal placement of the new buffers only, one free site beside each
set movable {}
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] } {
    lappend movable $inst
  }
}
utl::info FLW 997 "[llength $movable] hold buffers added"
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $existing [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { $movable != {} } {
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -instances [lmap inst $movable { $inst getName }] -left 1 -right 1
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Routing of the nets that the buffers split
set touched {}
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if { $movable != {} } {
  # As in the ECO round, an unreachable pin costs its net's wires and a restart
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_5_hold_eco_drc.rpt \
                     -verbose 1 } message] } {
      break
    }
    set log [open $::env(HOLD_LOG)]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if { $message != "DRT-1231" || $pins == {} || $attempt >= 6 } {
      error "detailed routing after the hold repair failed: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL" } {
        utl::info FLW 998 "Routing again [[$iterm getNet] getName], whose pin $pin had no access point"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
