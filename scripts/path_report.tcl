# Worst path of each path group of a routed database, one mode and one corner

# Inputs
foreach name {ODB SPEF SDC MODE CORNER LIB_FILES REPORT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if { $mode ni {func shift} || $corner ni {slow fast} } {
  puts "FAIL: MODE must be func or shift and CORNER slow or fast, not $mode and $corner"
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
if { [ord::get_db_block] == "NULL" } {
  puts "FAIL: $::env(ODB) holds no design"
  exit 1
}
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
# The LMS clock gate has its test enable held at 1 in the shift mode, and OpenSTA then passes
# no edge through it. The flow's shift hold repair opens the gate by its enable, and so do we.
if { $mode == "shift" } {
  set_case_analysis 0 [get_pins u_lms_update.u_clock_gate.u_cell/SE]
}

# Registers by clock, macros by type
set macro_types {fakeram_256x64 weight_bank fakeregfile_64x64 delay_line}
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
  set registers($clock) {}
}
foreach type [dict values $macro_types] {
  set macros($type) {}
}
foreach clock $clocks {
  foreach cell [all_registers -clock $clock -cells] {
    set type [get_property $cell ref_name]
    if { [dict exists $macro_types $type] } {
      lappend macros([dict get $macro_types $type]) $cell
    } else {
      lappend registers($clock) $cell
    }
  }
}
set all_registers [concat {*}[lmap clock $clocks { set registers($clock) }]]

# Path groups: name, then the arguments of report_checks
set groups {}
foreach clock $clocks {
  lappend groups "$clock any" [list -to [get_clocks $clock]]
}
if { $mode == "func" } {
  foreach clock $clocks {
    lappend groups "$clock internal" [list -from $registers($clock) -to $registers($clock)]
  }
  foreach {launch capture} {clk_f clk_h clk_h clk_f clk_f clk_q clk_q clk_f clk_q clk_h clk_h clk_q} {
    lappend groups "$launch to $capture" [list -from $registers($launch) -to $registers($capture)]
  }
  foreach {name ports} {"sync in" sync_in "envelope in" env_* "upstream in" us_* "scan in" scan_in*} {
    lappend groups $name [list -from [get_ports $ports] -to $all_registers]
  }
  foreach {name ports} {"cancel out" cancel_* "response out" rsp_* "scan out" scan_out*} {
    lappend groups $name [list -from $all_registers -to [get_ports $ports]]
  }
  foreach type {weight_bank delay_line} {
    lappend groups "$type read" [list -from $macros($type) -to $all_registers]
    lappend groups "$type write" [list -from $all_registers -to $macros($type)]
  }
} else {
  lappend groups "shift internal" [list -from $all_registers -to $all_registers]
  lappend groups "scan in" [list -from [get_ports scan_in*] -to $all_registers]
  lappend groups "scan out" [list -from $all_registers -to [get_ports scan_out*]]
}

# Setup at the slow corner and hold at the fast one. The shift mode gets both at each corner.
set checks [expr { $mode == "shift" ? {max min} : [dict get {slow max fast min} $corner] }]

# Summary of one reported path, from the lines of report_checks
# Stage rows carry fanout, cap, slew, delay and time for an output pin, slew, delay and time
# for an input pin, and time alone for the capture pin in the full format.
proc summarize { text } {
  set paths {}
  foreach block [lrange [split [regsub -all {\nStartpoint: } "\n$text" "\x01"] "\x01"] 1 end] {
    regexp {^(\S+)} $block -> start
    regexp {\nEndpoint: (\S+)} $block -> end
    set path [dict create start $start end $end slack {} launch {} capture {} crpr 0.0 \
      uncertainty 0.0 check 0.0 external 0.0 cells 0.0 wires 0.0 stages 0 top {}]
    set side launch
    set edges {}
    set in_data 0
    set stage_cells {}
    foreach line [split $block \n] {
      if { [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time] } {
        lappend edges $time
        set side [expr { [llength $edges] == 1 ? "launch" : "capture" }]
        continue
      }
      if { [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+(?:[\^v] )?(clock network delay|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library \S+ time)} \
              $line -> delay time label] } {
        switch -glob -- $label {
          "clock network delay" { dict set path $side [expr { $time - [lindex $edges end] }] }
          "* external delay" { dict set path external $delay }
          "clock uncertainty" { dict set path uncertainty $delay }
          "clock reconvergence pessimism" { dict set path crpr $delay }
          "library * time" { dict set path check $delay }
        }
        continue
      }
      if { [regexp {^\s*([-\d.]+)\s+slack} $line -> slack] } {
        dict set path slack $slack
        continue
      }
      if { [string match "*data arrival time*" $line] } {
        set in_data 0
        continue
      }
      if { ![regexp {^\s*([-\d.\s]+?)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> numbers edge pin cell] } {
        continue
      }
      set numbers [regexp -all -inline {\S+} $numbers]
      set instance [file dirname $pin]
      # The row of the launch pin: a register's clock pin or the input port
      if { $side == "launch" && !$in_data && ($instance == $start || $pin == $start) } {
        set in_data 1
        if { $instance == $start } {
          if { [dict get $path launch] == {} } {
            dict set path launch [expr { [lindex $numbers end] - [lindex $edges 0] }]
          }
          continue
        }
      }
      if { $side == "capture" && ($instance == $end || $pin == $end) && [llength $numbers] == 3
           && [dict get $path capture] == {} } {
        dict set path capture [expr { [lindex $numbers end] - [lindex $edges 1] }]
        continue
      }
      if { !$in_data || $side != "launch" } {
        continue
      }
      if { [llength $numbers] == 5 } {
        dict set path cells [expr { [dict get $path cells] + [lindex $numbers 3] }]
        dict incr path stages
        lappend stage_cells [list [lindex $numbers 3] $cell]
      } else {
        dict set path wires [expr { [dict get $path wires] + [lindex $numbers 1] }]
      }
    }
    set top [lrange [lsort -real -decreasing -index 0 $stage_cells] 0 2]
    dict set path top [join [lmap item $top { format "%s %.1f" [lindex $item 1] [lindex $item 0] }] ", "]
    lappend paths $path
  }
  if { $paths == {} } {
    return {}
  }
  return [lindex [lsort -real -index 0 [lmap path $paths { list [dict get $path slack] $path }]] 0 1]
}

proc value { path key } {
  set number [dict get $path $key]
  return [expr { $number == {} ? "-" : [format %.1f $number] }]
}

# Reports
set report [open $::env(REPORT) w]
puts $report "# Generated by scripts/path_report.tcl"
puts $report "database    $::env(ODB)"
puts $report "parasitics  $::env(SPEF)"
puts $report "constraints $::env(SDC)"
puts $report "mode        $mode, $corner corner, [join [lmap check $checks { dict get {max setup min hold} $check }] " and "]"
puts $report "registers   [join [lmap clock $clocks { format "%s %d" $clock [llength $registers($clock)] }] ", "]"
puts $report "macros      [join [lmap type {weight_bank delay_line} { format "%s %d" $type [llength $macros($type)] }] ", "]"
set summary {}
set details {}
set missing 0
foreach check $checks {
  set check_name [dict get {max setup min hold} $check]
  foreach {name arguments} $groups {
    sta::with_output_to_variable text [list report_checks -path_delay $check {*}$arguments \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1]
    # A port path with a reference pin loses its port delay rows in the expanded format
    if { [string match "*(input port*" $text] || [string match "*(output port*" $text] } {
      sta::with_output_to_variable text [list report_checks -path_delay $check {*}$arguments \
        -format full -fields {slew cap input_pins fanout} -digits 1]
    }
    set path [summarize $text]
    append details "\n\n========== $name, $check_name, $corner corner ==========\n$text"
    if { $path == {} } {
      lappend summary [format "%-20s %-5s %8s  no path" $name $check_name -]
      incr missing
      continue
    }
    set skew "-"
    if { [dict get $path launch] != {} && [dict get $path capture] != {} } {
      set skew [format %.1f [expr { [dict get $path capture] - [dict get $path launch] }]]
    }
    lappend summary [format "%-20s %-5s %8s %8s %8s %7s %6s %6s %6s %8s %8s %4d %7s  %s -> %s  (%s)" \
      $name $check_name [value $path slack] [value $path launch] [value $path capture] $skew \
      [value $path crpr] [value $path uncertainty] [value $path check] [value $path cells] \
      [value $path wires] [dict get $path stages] [value $path external] \
      [dict get $path start] [dict get $path end] [dict get $path top]]
  }
}
puts $report ""
puts $report "Worst path of each group (ps)"
puts $report [format "%-20s %-5s %8s %8s %8s %7s %6s %6s %6s %8s %8s %4s %7s  %s" group check slack \
  launch capture skew crpr uncert lib cells wires stg port "startpoint -> endpoint  (largest cell delays)"]
foreach line $summary {
  puts $report $line
}
puts $report "launch and capture are the clock network delays at the two clock pins, skew is capture minus"
puts $report "launch, cells and wires split the data path after the launch pin (clock to output included),"
puts $report "and port is the input or output delay of a port path."
puts $report $details
close $report
puts "path report, $mode mode, $corner corner: [llength $summary] groups, $missing without a path"
exit 0
