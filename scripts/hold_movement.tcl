# Hold slack of every register and macro data pin, one mode and one corner
# PARASITICS is a SPEF file, or "global_route" for the estimate of the database's global routes.

foreach name {ODB PARASITICS SDC MODE CORNER LIB_FILES REPORT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
suppress_message STA 1212
define_corners $corner
foreach file $::env(LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(ODB)
if { $::env(PARASITICS) == "global_route" } {
  source [file join [file dirname [info script]] .. flow layer_rc.tcl]
  if { ![grt::have_routes] } {
    puts "FAIL: $::env(ODB) has no global routes"
    exit 1
  }
  estimate_parasitics -global_routing
} else {
  read_spef -corner $corner $::env(PARASITICS)
}
set ::clock_tree_built 1
source $::env(SDC)
if { $::env(MODE) == "shift" } {
  set_case_analysis 0 [get_pins u_lms_update.u_clock_gate.u_cell/SE]
}

set report [open $::env(REPORT) w]
puts $report "# hold slack, $::env(MODE) mode, $corner corner, $::env(ODB), $::env(PARASITICS)"
set count 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if { $slack == "" || abs($slack) > 1e6 } {
    continue
  }
  puts $report "[get_full_name $pin] [format %.2f $slack]"
  incr count
}
close $report
puts "endpoints: $count"
