# Timing model of the final database at one corner, written raw into WORK for assemble.py

foreach name {ODB SPEF SDC CORNER LIB_FILES PASS MODEL} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set pass $::env(PASS)
if { $pass ni {plain divided_at_pin} } {
  puts "FAIL: PASS must be plain or divided_at_pin, not $pass"
  exit 1
}
foreach file [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(LIB_FILES)] {
  if { ![file readable $file] } {
    puts "FAIL: $file not found"
    exit 1
  }
}

# Design, parasitics and constraints
suppress_message STA 1212
define_corners $corner
foreach file $::env(LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(ODB)
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)

# Model
write_timing_model -library_name vashka_src_$corner -cell_name vashka_src $::env(MODEL)
if { $pass != "plain" } {
  exit 0
}
if { ![info exists ::env(FIGURES)] || $::env(FIGURES) == "" } {
  puts "FAIL: FIGURES is not set"
  exit 1
}

# Insertion delay of each clock from the clk_f pin
# Sinks are sorted as in the clock report: macros apart, and the divider registers, which are
# the sources of the divided clocks, left out.
set block [ord::get_db_block]
set sinks {}
proc add_sink { pin kind } {
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $pin_clocks] != 1 } {
    puts "FAIL: [get_full_name $pin] is clocked by [llength $pin_clocks] clocks"
    exit 1
  }
  lappend ::sinks [list $pin $pin_clocks $kind]
}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [[$inst getMaster] isBlock] || [string match u_clock_reset.clk_?_div* [$inst getName]] } {
    continue
  }
  add_sink $pin registers
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] != "NULL" } {
      add_sink [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] macros
    }
  }
}

proc arrivals { property } {
  set found {}
  foreach sink $::sinks {
    lassign $sink pin clock kind
    dict lappend found "$clock $kind" [get_property $pin $property]
  }
  return $found
}
set early [arrivals arrival_min_rise]
set late [arrivals arrival_max_rise]
# The model carries no on-chip variation, so its figures are taken again without the derates.
unset_timing_derate
set nominal [arrivals arrival_max_rise]

set out [open $::env(FIGURES) w]
dict for {key values} $nominal {
  lassign $key clock kind
  puts $out [join [list $clock $kind [llength $values] \
    [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [tcl::mathfunc::max {*}$values]] \
    [format %.1f [tcl::mathfunc::min {*}[dict get $early $key]]] \
    [format %.1f [tcl::mathfunc::max {*}[dict get $late $key]]]] "\t"]
}
close $out
