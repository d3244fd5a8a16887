# Power class of every leaf instance of a routed database, from its clock networks

# Inputs
foreach name {ODB LIB_FILES REPORT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(LIB_FILES)] {
  if { ![file readable $file] } {
    puts "FAIL: $file not found"
    exit 1
  }
}

suppress_message STA 1212
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB)
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL: $::env(ODB) holds no design"
  exit 1
}

set clock_ports {clk_f scan_clk}
foreach port $clock_ports {
  if { [$block findBTerm $port] == "NULL" || [[$block findBTerm $port] getNet] == "NULL" } {
    puts "FAIL: the design has no connected clock port $port"
    exit 1
  }
}

# Timing arcs of each master
# A clock network is traced through combinational arcs and through the clock-to-output arcs of
# registers and latches. Set and clear arcs and latch data arcs are left out, so that a reset
# or scan path never joins a clock tree.
set pass_roles {combinational {Reg Clk to Q} {Latch En to Q} {tristate enable} {tristate disable}}
set launch_roles {{Reg Clk to Q} {Latch En to Q}}
set check_roles {setup hold recovery removal}
proc master_arcs { master } {
  set name [$master getName]
  if { [info exists ::arcs_known($name)] } {
    return
  }
  set ::arcs_known($name) 1
  set ::liberty($name) 0
  set ::sequential($name) 0
  set ::clock_pins($name) {}
  set ::buffer($name) 0
  set cell [sta::find_liberty_cell $name]
  if { $cell == "NULL" || $cell == "" } {
    return
  }
  set ::liberty($name) 1
  set ::buffer($name) [expr { [$cell is_buffer] || [$cell is_inverter] }]
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    if { $role in $::pass_roles } {
      lappend ::arcs_to($name,$to) [list $from $role]
      lappend ::arcs_from($name,$from) [list $to $role]
    }
    if { $role in $::launch_roles } {
      set ::sequential($name) 1
    }
    if { $role in $::check_roles } {
      set ::sequential($name) 1
      if { $from ni $::clock_pins($name) } {
        lappend ::clock_pins($name) $from
      }
    }
  }
}

proc arcs_to { inst pin } {
  set name [[$inst getMaster] getName]
  if { [info exists ::arcs_to($name,$pin)] } {
    return $::arcs_to($name,$pin)
  }
  return {}
}

proc arcs_from { inst pin } {
  set name [[$inst getMaster] getName]
  if { [info exists ::arcs_from($name,$pin)] } {
    return $::arcs_from($name,$pin)
  }
  return {}
}

proc iterm_key { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of registers, latches, clock gates and macros
set leaves {}
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  master_arcs $master
  lappend leaves $inst
  foreach pin $clock_pins([$master getName]) {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend sinks $iterm
    }
  }
}
if { $sinks == {} } {
  puts "FAIL: no clock pin found in $::env(ODB)"
  exit 1
}

# Backward from the clock pins
# Every pin from which some clock pin can be reached
set queue [lmap iterm $sinks { $iterm getNet }]
array set behind {}
array set net_seen {}
while { $queue != {} } {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  if { [info exists net_seen([$net getName])] } {
    continue
  }
  set net_seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set behind([iterm_key $iterm]) 1
    foreach arc [arcs_to $inst [[$iterm getMTerm] getName]] {
      set input [$inst findITerm [lindex $arc 0]]
      if { $input == "NULL" || [$input getNet] == "NULL" } {
        continue
      }
      set behind([iterm_key $input]) 1
      lappend queue [$input getNet]
    }
  }
}

# Forward from each clock port, along those pins only
array set clock_net {}
array set reaches {}
array set on_clock {}
array set launches {}
foreach port $clock_ports {
  set queue [list [[$block findBTerm $port] getNet]]
  while { $queue != {} } {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if { [info exists reaches($port,[$net getName])] } {
      continue
    }
    set reaches($port,[$net getName]) 1
    set clock_net([$net getName]) $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set key [iterm_key $iterm]
      if { ![info exists behind($key)] } {
        continue
      }
      set on_clock($key) 1
      foreach arc [arcs_from $inst [[$iterm getMTerm] getName]] {
        lassign $arc pin role
        set output [$inst findITerm $pin]
        if { $output == "NULL" || [$output getNet] == "NULL" || ![info exists behind([iterm_key $output])] } {
          continue
        }
        set on_clock([iterm_key $output]) 1
        if { $role in $launch_roles } {
          set launches([$inst getName]) 1
        }
        lappend queue [$output getNet]
      }
    }
  }
}

# Cells of the clock networks
# A cell belongs to a network when one of its outputs carries a clock. CTS dummy loads sit on
# clock nets with their outputs open, so they are taken from the nets' loads.
array set clock_cell {}
foreach name [array names clock_net] {
  foreach iterm [$clock_net($name) getITerms] {
    set inst [$iterm getInst]
    if { [info exists on_clock([iterm_key $iterm])] } {
      if { [$iterm isOutputSignal] } {
        set clock_cell([$inst getName]) $inst
      }
      continue
    }
    if { ![$iterm isInputSignal] || $clock_pins([[$inst getMaster] getName]) != {} } {
      continue
    }
    set loaded 0
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if { [$output isOutputSignal] && $net != "NULL"
           && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        set loaded 1
      }
    }
    if { !$loaded } {
      set clock_cell([$inst getName]) $inst
    }
  }
}
if { [array size clock_cell] == 0 } {
  puts "FAIL: no clock network found from $clock_ports"
  exit 1
}

# Multiplexers join two clock inputs
array set group {}
foreach name [array names clock_cell] {
  set inst $clock_cell($name)
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [info exists on_clock([iterm_key $iterm])] } {
      incr inputs
    }
  }
  if { $inputs > 1 } {
    set group($name) mux
  }
}

# Dividers
# A register that launches a clock is a divider. Its data cone, back to the registers that
# feed it, and the single-input cells from its output to the next multiplexer count with it.
foreach name [array names launches] {
  set group($name) divider
  set inst $clock_cell($name)
  set data [$inst findITerm D]
  if { $data == "NULL" || [$data getNet] == "NULL" } {
    puts "FAIL: the divider register $name has no connected D pin"
    exit 1
  }
  set queue [list [$data getNet]]
  array unset cone_seen
  while { $queue != {} } {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if { [info exists cone_seen([$net getName])] } {
      continue
    }
    set cone_seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { ![$iterm isOutputSignal] || $sequential([[$driver getMaster] getName]) } {
        continue
      }
      set driver_name [$driver getName]
      if { ![info exists group($driver_name)] } {
        set clock_cell($driver_name) $driver
        set group($driver_name) divider_logic
      }
      foreach arc [arcs_to $driver [[$iterm getMTerm] getName]] {
        set input [$driver findITerm [lindex $arc 0]]
        if { $input != "NULL" && [$input getNet] != "NULL" } {
          lappend queue [$input getNet]
        }
      }
    }
  }

  set queue {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [info exists on_clock([iterm_key $iterm])] } {
      lappend queue [$iterm getNet]
    }
  }
  while { $queue != {} } {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set load_name [$load getName]
      if { ![$iterm isInputSignal] || ![info exists clock_cell($load_name)]
           || [info exists group($load_name)] } {
        continue
      }
      set group($load_name) divider_logic
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [info exists on_clock([iterm_key $output])] } {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Tree buffers and the rest
# Delay cells (HB) and the clock ECO's copies and delays are kept apart from the tree itself.
foreach name [array names clock_cell] {
  if { [info exists group($name)] } {
    continue
  }
  set master [[$clock_cell($name) getMaster] getName]
  if { $buffer($master) && ![string match HB* $master] && ![string match clock_eco_* $name] } {
    set group($name) tree
  } else {
    set group($name) other
  }
}

# Ports whose clock reaches a cell of the networks, by the nets on its pins
proc clock_sources { inst } {
  set sources {}
  foreach port $::clock_ports {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [info exists ::reaches($port,[$net getName])] } {
        lappend sources $port
        break
      }
    }
  }
  if { $sources == {} } {
    return -
  }
  return [join $sources ,]
}

# Class of every leaf instance
set report [open $::env(REPORT) w]
puts $report "instance\tcell\tliberty\tclass\tgroup\tports"
set counts {}
foreach inst $leaves {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set sources -
  if { [info exists clock_cell($name)] } {
    set class clock
    set part $group($name)
    set sources [clock_sources $inst]
  } elseif { [[$inst getMaster] isBlock] } {
    set class macro
    set part -
  } elseif { $sequential($master) } {
    set class register
    set part -
  } else {
    set class logic
    set part -
  }
  if { [[$inst getMaster] isBlock] && $class != "macro" } {
    puts "FAIL: the macro $name is in the clock network"
    exit 1
  }
  dict incr counts "$class $part"
  # The database escapes brackets in names, the power table does not
  regsub -all {\\(.)} $name {\1} plain
  puts $report "$plain\t$master\t$liberty($master)\t$class\t$part\t$sources"
}
close $report
foreach key [lsort [dict keys $counts]] {
  puts "[format %-20s $key] [dict get $counts $key]"
}
puts "clock ports [join $clock_ports { and }], [llength $sinks] clock pins, [array size launches] dividers"
