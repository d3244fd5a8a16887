# Incremental routing of the cells that the ECO added, on the routed database
# Only the nets of the new cells are routed again. A full reroute with fresh pin access of every
# instance is taken only when ECO_PIN_ACCESS is 1.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
file delete -force $::env(ECO_DRC_REPORT)
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] .. flow route_check.tcl]

# New cells
set names [open $::env(ECO_NEW_CELLS)]
set movable {}
foreach line [split [read $names] "\n"] {
  if { [string trim $line] == "" || [string match "#*" $line] } {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if { $inst == "NULL" } {
    error "ECO: new cell [lindex $line 0] is not in the database"
  }
  lappend movable $inst
}
close $names
utl::info FLW 956 "[llength $movable] new cells to route"

# Each new cell enters the incremental global routing 20 um towards the core's middle and is set
# back once it has begun, so that every net of the cell counts as changed (run record R11).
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
global_route -start_incremental
foreach inst $movable {
  $inst setLocation {*}[dict get $home [$inst getName]]
}
global_connect
if { $::env(ECO_PIN_ACCESS) } {
  pin_access
}

# Nets of the new cells, the nets that lost a load to them included
set touched {}
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched]
set list [open $::env(ECO_ROUTED_NETS) w]
foreach net $touched {
  puts $list [$net getName]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
close $list
utl::info FLW 957 "[llength $touched] nets routed again"
global_route -end_incremental
route_check_nets $block guides "after the ECO's global routing"

# An unreachable pin costs its net's wires and a restart
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 } message] } {
    break
  }
  set log [open $::env(ECO_ROUTE_LOG)]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if { $message != "DRT-1231" || $pins == {} || $attempt >= 6 } {
    error "detailed routing of the ECO failed: $message"
  }
  foreach { match pin } $pins {
    set iterm [$block findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL" } {
      utl::info FLW 958 "Routing again [[$iterm getNet] getName], whose pin $pin had no access point"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
if { [file exists $::env(ECO_DRC_REPORT)] } {
  set report [open $::env(ECO_DRC_REPORT)]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if { $violations > 0 } {
    error "detailed routing of the ECO left $violations violations"
  }
}
route_check_nets $block wires "after the ECO's detailed routing"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_ROUTE_OUT)
