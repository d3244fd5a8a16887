# Read-back of one mode's constraints on the final netlist and parasitics, slow corner

foreach name {LIB_FILES NETLIST SPEF SDC MODE} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set failures 0
proc fail { text } {
  puts "FAIL: $text"
  incr ::failures
}

suppress_msg 1212
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design vashka_src
read_spef $::env(SPEF)

# The run script fails on any message between these two lines
puts "reading constraints"
read_sdc $::env(SDC)
puts "constraints read"

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so in the
# shift mode the registers behind the LMS gate and the scan ports on them would read as
# unconstrained. Sign-off times them. As in the flow's shift repair, the gate is opened here by
# its enable instead.
if { $::env(MODE) == "shift" } {
  set_case_analysis 0 [get_pins u_lms_update.u_clock_gate.u_cell/SE]
}

# Ports held by case analysis and the clock of the other mode are not timed, and in the
# functional mode scan_in reaches only SI pins, whose checks the constraints drop.
set exempt [dict get {
  func  {clk_f scan_clk test_mode scan_en scan_in*}
  shift {scan_clk clk_f test_mode scan_en}
} $::env(MODE)]
set clocks [lmap clock [all_clocks] { get_name $clock }]
puts "info: clocks: $clocks"
foreach clock [dict get {func {clk_f clk_h clk_q} shift {scan_clk}} $::env(MODE)] {
  if { $clock ni $clocks } {
    fail "the constraints define no clock $clock"
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set held 0
  foreach pattern $exempt {
    if { [string match $pattern $name] } {
      set held 1
    }
  }
  if { $held } {
    continue
  }
  set slack [get_property $port slack_max]
  if { ![string is double -strict $slack] || $slack > 1e20 } {
    fail "port $name is unconstrained"
  }
}
report_checks -path_delay min_max -group_path_count 1 -format end
puts "info: setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"

puts "result [expr { $failures ? "FAIL" : "PASS" }]"
