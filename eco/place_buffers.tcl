# Legal places for the hold buffers of the ECO, without moving any other cell

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_PLACE_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] place_cells.tcl]
set names {}
set file [open $::env(ECO_HOLD_CELLS)]
foreach line [split [read $file] "\n"] {
  if { [string trim $line] != "" } {
    lappend names [string trim $line]
  }
}
close $file
place_cells_setup $names
set units [$block getDbUnitsPerMicron]
set report [open $::env(ECO_HOLD_PLACED) w]
foreach name $names {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "ECO: hold buffer $name is not in the database"
  }
  lassign [$inst getLocation] x y
  place_near $inst $x $y
  lassign [$inst getLocation] x y
  puts $report [format "%-44s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [expr { double($x) / $units }] [expr { double($y) / $units }]]
}
close $report
global_connect
utl::info FLW 961 "[llength $names] hold buffers placed"
write_db $::env(ECO_PLACE_OUT)
