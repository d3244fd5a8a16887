# Placement and routing of the last hold repair's buffers

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
file delete -force $::env(HOLD_DRC_REPORT)
read_db $::env(HOLD_ODB_IN)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route_check.tcl]

# New buffers
set names [open $::env(HOLD_NEW_CELLS)]
set movable {}
set new [dict create]
foreach name [split [string trim [read $names]] "\n"] {
  if { $name == "" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "hold buffer $name is not in the database"
  }
  lappend movable $inst
  dict set new $name 1
}
close $names
utl::info FLW 997 "[llength $movable] hold buffers to place and route"

# The incremental global routing routes a changed net again only where one of its pins has left
# its routing cell since the session began. The nets that the repair sessions made have no route
# yet, so a buffer that legalisation kept in its own routing cell left its output net with neither
# guides nor wires: 38 open nets in run R11c. Each buffer therefore enters the session 20 um
# towards the core's middle and is set back on its own place once the session has begun, so that
# all its nets count as changed. On R11's first-round database, the same routing without this
# step left 35 loaded nets with neither guide nor wire, and with it none (run record R11).
set core [$block getCoreArea]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set shift [expr { 20 * [$block getDbUnitsPerMicron] }]
set home [dict create]
foreach inst $movable {
  lassign [$inst getLocation] x y
  dict set home [$inst getName] [list $x $y]
  if { $x < $middle } {
    $inst setLocation [expr { $x + $shift }] $y
  } else {
    $inst setLocation [expr { $x - $shift }] $y
  }
}
remove_fillers
global_route -start_incremental
foreach inst $movable {
  $inst setLocation {*}[dict get $home [$inst getName]]
}

# Legal placement of the new buffers only, one free site beside each
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $new [$inst getName]] } {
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

# Pin access of every instance again, as in the clock ECO, in both rounds. Without it the router
# stopped on an SE pin beside a new buffer (DRT-1231): R11a restarted from its unfinished wiring
# and ended with 118 shorts on M2, and R11's second round with 61 violations. The pass reroutes
# the whole design; with it, R11's first round routed 702 buffers in 31 minutes with no violation,
# and without it the second round took 35 minutes for 52.
pin_access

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
# Every loaded signal net has wires or guides before detailed routing
route_check_nets $block guides "after the hold repair's global routing"
if { $movable != {} } {
  # As in the clock ECO, an unreachable pin costs its net's wires and a restart
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $::env(HOLD_DRC_REPORT) \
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
# A routing that ends with violations stops the flow here
if { [file exists $::env(HOLD_DRC_REPORT)] } {
  set report [open $::env(HOLD_DRC_REPORT)]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if { $violations > 0 } {
    error "detailed routing after the hold repair left $violations violations"
  }
}
# Every loaded signal net has wires after detailed routing
route_check_nets $block wires "after the hold repair's detailed routing"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(HOLD_ODB_OUT)
