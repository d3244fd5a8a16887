# Read-back of one timing model: the model as an instance in a wrapper with the netlist's ports

foreach name {LIB WRAPPER PORTS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set failures 0
proc fail { text } {
  puts "FAIL: $text"
  incr ::failures
}

read_liberty $::env(LIB)
set cell [sta::find_liberty_cell vashka_src]
if { $cell == "NULL" || $cell == "" } {
  puts "FAIL: $::env(LIB) holds no cell vashka_src"
  exit 1
}
read_verilog $::env(WRAPPER)
link_design vashka_src_wrapper

# Clock tree path arcs on clk_f
set tree_roles {}
foreach arc_set [$cell timing_arc_sets] {
  if { [[$arc_set to] name] == "clk_f" && [$arc_set role] in {"min clock tree path" "max clock tree path"} } {
    lappend tree_roles [$arc_set role]
  }
}
if { "min clock tree path" ni $tree_roles || "max clock tree path" ni $tree_roles } {
  fail "clk_f has no min and max clock tree path arcs"
}

# Arcs against clk_f
# test_mode, scan_en and scan_clk are held at 0 in the functional mode and have no arcs, and
# scan_in reaches only SI pins, whose checks the functional constraints drop.
set exempt {clk_f scan_clk test_mode scan_en}
set checked 0
set inputs {}
set fd [open $::env(PORTS)]
foreach line [split [string trim [read $fd]] "\n"] {
  lassign $line name direction
  if { [get_pins -quiet u_block/$name] == {} } {
    fail "the model has no port $name"
    continue
  }
  if { $name in $exempt || [string match scan_in* $name] } {
    continue
  }
  set roles {}
  foreach edge [get_timing_edges -from u_block/clk_f -to u_block/$name] {
    lappend roles [$edge role]
  }
  if { $direction == "input" } {
    lappend inputs $name
    if { !("setup" in $roles || "hold" in $roles) } {
      fail "input $name has no setup or hold arc against clk_f"
    }
  } elseif { "Reg Clk to Q" ni $roles } {
    fail "output $name has no clock to output arc from clk_f"
  }
  incr checked
}
close $fd
puts "info: $checked ports with arcs against clk_f checked, exempt: $exempt scan_in*"

# Timing through the model
# The clock is propagated, as at chip level after the tree. With an ideal clock OpenSTA takes the
# model's clock tree path out of its arcs.
create_clock -name clk_f -period 1000 [get_ports clk_f]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_f [get_ports $inputs]
set_output_delay 0 -clock clk_f [all_outputs]
foreach port [all_outputs] {
  if { [get_property $port slack_max] > 1e20 } {
    fail "output [get_full_name $port] is unconstrained through the model"
  }
}
report_checks -path_delay min_max -format end
puts "info: with zero port delays, for reference: setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"

puts "result [expr { $failures ? "FAIL" : "PASS" }]"
