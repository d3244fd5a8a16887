# Power recovery on the routed database: SLVT data-path cells to LVT where setup allows
# The SLVT and LVT versions of a cell share footprint and pins, so the routing stands as it is.
# Clock-path cells keep their threshold voltage, since their delay sets the insertion, the
# crossing windows and the macro lead.

define_corners slow
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
read_db $::env(POWER_ODB_IN)
read_spef -corner slow $::env(POWER_SPEF)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints vashka_src_func.sdc]
set block [ord::get_db_block]
set margin $::env(POWER_SETUP_MARGIN)

# Clock-path cells
# Every cell with a clock on an output, the test multiplexers and clock gates, and the cells
# behind each multiplexer's clock inputs back through two register stages, which takes in the
# dividers, their count and feedback logic, and the scan_clk legs.
set clock_cells [dict create]
foreach inst [$block getInsts] {
  if { [regexp {u_clk_[a-z]+_mux\.|u_clock_gate\.} [$inst getName]] } {
    dict set clock_cells [$inst getName] 1
  }
}
proc walk_back { iterm registers } {
  global clock_cells
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [dict exists $clock_cells $name] && [dict get $clock_cells $name] >= $registers } {
      continue
    }
    dict set clock_cells $name $registers
    set sequential [[$inst getMaster] isSequential]
    if { $sequential && $registers == 0 } {
      continue
    }
    foreach input [$inst getITerms] {
      set pin [[$input getMTerm] getName]
      if { ![$input isInputSignal] || $pin in {SI SE CLK} } {
        continue
      }
      walk_back $input [expr { $sequential ? $registers - 1 : $registers }]
    }
  }
}
foreach inst [$block getInsts] {
  if { [regexp {u_clk_[a-z]+_mux\.u_cell$} [$inst getName]] } {
    foreach pin {A1 B1} {
      walk_back [$inst findITerm $pin] 2
    }
  }
}

# Candidates
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_SL $master] || [dict exists $clock_cells [$inst getName]] } {
    continue
  }
  # A register's clock pin is a load of its tree, so registers keep their cells too
  if { [[$inst getMaster] isSequential] } {
    continue
  }
  set lvt [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
  if { $lvt == "NULL" } {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [get_property [sta::find_pin [$iterm getName]] clocks] != "" } {
      set clocked 1
    }
  }
  if { $clocked } {
    dict set clock_cells [$inst getName] 0
    continue
  }
  lappend candidates $inst
}
utl::info FLW 990 "[dict size $clock_cells] clock-path cells kept, [llength $candidates] SLVT data-path cells"

proc path_slack { inst } {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
      if { $slack != "" && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}
proc swap { inst from to } {
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [regsub "${from}\$" $master $to]]
}
proc worst_setup { } {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

# Swaps in passes, from the cells with the most setup slack down
# Each cell is ranked by its slack before any swap, and pin slack is not read between swaps: a
# first version that did read -411 ps of worst slack after taking cells back. A pass that leaves
# the worst path under the margin is taken back whole, and the passes end there.
set before [worst_setup]
set ranked {}
foreach inst $candidates {
  lappend ranked [list $inst [path_slack $inst]]
}
set swapped {}
foreach threshold [list 200 150 100 80 60 50 40 30 [expr { $margin + 10 }]] {
  set pass {}
  set remaining {}
  foreach entry $ranked {
    if { [lindex $entry 1] >= $threshold } {
      lappend pass [lindex $entry 0]
    } else {
      lappend remaining $entry
    }
  }
  set ranked $remaining
  foreach inst $pass {
    swap $inst _ASAP7_75t_SL _ASAP7_75t_L
  }
  set worst [worst_setup]
  if { $worst < $margin } {
    foreach inst $pass {
      swap $inst _ASAP7_75t_L _ASAP7_75t_SL
    }
    utl::info FLW 991 [format "Threshold %.0f ps: %d cells would leave setup at %.1f ps, taken back" \
      $threshold [llength $pass] $worst]
    break
  }
  lappend swapped {*}$pass
  utl::info FLW 991 [format "Threshold %.0f ps: %d cells to LVT, worst setup slack %.1f ps" \
    $threshold [llength $pass] $worst]
}
set after [worst_setup]
if { $after < $margin && $after < $before } {
  error [format "power recovery left setup at %.1f ps, under the %.0f ps margin" $after $margin]
}

set report [open $::env(POWER_SWAPS) w]
puts $report [format "# %d cells from SLVT to LVT, setup slack at the slow corner %.1f ps before, %.1f ps after" \
  [llength $swapped] $before $after]
foreach inst $swapped {
  puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report
utl::info FLW 992 "[llength $swapped] cells from SLVT to LVT"
write_db $::env(POWER_ODB_OUT)
