# Divider and macro clock pins back on the tree, then repair with the tree built

set block [ord::get_db_block]

# Divider registers on the clk_f multiplexer output, ahead of the tree
set root_net [[[$block findInst u_clock_reset.u_clk_f_mux.u_cell] findITerm Y] getNet]
foreach name $::cts_root_sinks {
  [[$block findInst $name] findITerm CLK] connect $root_net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival { iterm { edge max } } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_${edge}_rise]
}

# Nets of one tree, from its root down through the tree's buffers and inverters
proc tree_nets { root } {
  set nets [list $root]
  set queue [list $root]
  while { $queue != {} } {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]
             || [string match macro_clock_* [$inst getName]] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [set load [$output getNet]] != "NULL" } {
            lappend nets $load
            lappend next $load
          }
        }
      }
    }
    set queue $next
  }
  return $nets
}

# Macro clock pins
# A macro clock pin is a 25 fF load at the die edge, far from the branch
# points of the register tree, and its own buffer takes 30 to 90 ps. Any tap
# near a macro is therefore too late, so each macro, or pair of neighbouring
# macros, gets a branch of its own from high up in the tree: a tap buffer on a
# tree net, repeaters toward the macro and one buffer beside each clock pin.
# Taps and pin buffers are chosen from measured arrivals, in rounds, until
# every pin is 30 to 50 ps ahead of the mean arrival of the registers that
# feed its port. A register-file port is named by the first letter of its
# pins.
set lead 40.0
set window 6.0
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set repeater_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set repeater_reach 80.0
set pin_buffer_ps {
  BUFx24_ASAP7_75t_SL 33
  BUFx12_ASAP7_75t_SL 38
  BUFx4_ASAP7_75t_SL  54
  BUFx4_ASAP7_75t_L   63
  BUFx2_ASAP7_75t_SL  70
  BUFx2_ASAP7_75t_L   88
}

# Lead gained in routing
# The rounds measure arrivals with placement parasitics. In run R7 the routed
# macro clock pins came out further ahead of their registers than these
# figures: by 52 to 67 ps on branches from a test multiplexer's output, whose
# load the estimate overstates, by 10 to 25 ps on the other clk_q branches and
# by 3 to 7 ps on clk_f. The rounds aim later by that much, so that the lead
# is about 40 ps after routing.
proc routed_gain { net_name mux_net } {
  if { $net_name == $mux_net } {
    return 60.0
  }
  if { [string match *clk_q* $net_name] } {
    return 17.0
  }
  return 5.0
}

# Tree buffer inputs and drivers as taps, with their arrival now
proc tree_taps { nets } {
  set taps {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match macro_clock_* [$inst getName]] } {
        continue
      }
      if { [$iterm isOutputSignal] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        lassign [$iterm getAvgXY] found x y
        lappend taps [list $net $x $y [clock_arrival $iterm]]
      }
    }
  }
  return $taps
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [sta::find_pin $pin] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Tap buffer at the tap, then repeaters toward the macro. The last stretch,
# which drives the pin buffers, is half as long as the others.
proc build_branch { name tap macro_x macro_y } {
  upvar 1 block block tap_master tap_master repeater_master repeater_master \
    repeater_reach repeater_reach
  lassign $tap net tap_x tap_y
  set distance [ord::dbu_to_microns [expr { abs($macro_x - $tap_x) + abs($macro_y - $tap_y) }]]
  set count [expr { int(ceil($distance / $repeater_reach + 0.5)) }]
  set repeaters {}
  for { set stage 0 } { $stage < $count } { incr stage } {
    set master [expr { $stage == 0 ? $tap_master : $repeater_master }]
    set repeater [odb::dbInst_create $block $master macro_clock_${name}_$stage]
    set x [expr { $tap_x + round(($macro_x - $tap_x) * $stage / ($count - 0.5)) }]
    set y [expr { $tap_y + round(($macro_y - $tap_y) * $stage / ($count - 0.5)) }]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block macro_clock_net_${name}_$stage]
    [$repeater findITerm Y] connect $net
    lappend repeaters $repeater
  }
  return [list $repeaters $net]
}

proc remove_branch { repeaters } {
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    [$repeater findITerm A] disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $repeater
  }
}

# Branch arrival at the pin buffers, from the tap's arrival and the distance
proc branch_estimate { tap macro_x macro_y } {
  lassign $tap net tap_x tap_y arrival
  set distance [ord::dbu_to_microns [expr { abs($macro_x - $tap_x) + abs($macro_y - $tap_y) }]]
  return [expr { $arrival + 15.0 + 0.7 * $distance }]
}

# Macros and the registers of each clock pin
# Neighbouring macros, whose clock pins lie within 12 um, share a branch.
set macros {}
set group_locations {}
set index 0
foreach entry $::cts_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set clock_iterm [$inst findITerm $pin_name]
  set port_letter [expr { $pin_name == "clk" ? "" : [string index $pin_name 0] }]

  set registers {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || $name == $pin_name || ![string match ${port_letter}* $name]
         || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach start [get_fanin -to [sta::find_pin "$inst_name/$name"] -flat -startpoints_only] {
      if { [get_property $start is_register_clock] } {
        lappend registers [get_full_name $start]
      }
    }
  }
  set registers [lsort -unique $registers]

  set master [lindex $pin_buffer_ps 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] macro_clock_buffer_$index]
  set buffered [odb::dbNet_create $block macro_clock_$index]
  [$buffer findITerm Y] connect $buffered
  $clock_iterm connect $buffered
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
  if { $registers == {} } {
    utl::warn FLW 973 "$inst_name/$pin_name: no register feeds the port, its buffer goes on the tree root"
    [$buffer findITerm A] connect [$block findNet $net_name]
    continue
  }
  set group $inst_name
  dict for {name location} $group_locations {
    lassign $location x y
    if { abs($x - $pin_x) + abs($y - $pin_y) < [ord::microns_to_dbu 12] } {
      set group $name
    }
  }
  if { ![dict exists $group_locations $group] } {
    dict set group_locations $group [list $pin_x $pin_y]
  }
  dict lappend macros $group [list $clock_iterm $buffer $registers $net_name]
}

# Farthest branches first, so that they get the earliest taps
set order {}
foreach group [dict keys $macros] {
  set root [$block findNet [lindex [dict get $macros $group] 0 3]]
  lassign [[$root getFirstOutput] getAvgXY] found root_x root_y
  lassign [dict get $group_locations $group] x y
  lappend order [list $group [expr { abs($x - $root_x) + abs($y - $root_y) }]]
}
set order [lmap entry [lsort -real -decreasing -index 1 $order] { lindex $entry 0 }]

# First branches from the estimates, then rounds of measurement. A branch
# keeps its tap while a choice of pin buffers can still meet its targets. A
# net below the tree's first fork takes one branch at most, so that the skew
# of its own sinks against the rest stays as the tree builder left it.
set macro_taps {}
set branch_count 0
for { set round 0 } { $round < 10 } { incr round } {
  estimate_parasitics -placement
  set unsettled 0
  set round_worst 0.0
  foreach group $order {
    set pins [dict get $macros $group]
    set net_name [lindex $pins 0 3]
    # The net ahead of the trunk buffer is a tap too, at the trunk's input
    set root [$block findNet $net_name]
    set trunk_input [[[$root getFirstOutput] getInst] findITerm A]
    lassign [$trunk_input getAvgXY] found x y
    set taps [concat [list [list [$trunk_input getNet] $x $y [clock_arrival $trunk_input]]] \
      [tree_taps [tree_nets $root]]]

    # Nets down to the tree's first fork carry every register of the clock,
    # so extra load there moves all of them alike and they take six branches.
    # The test multiplexer ahead of the trunk is a weak driver, so its net
    # takes two.
    set mux_net [[$trunk_input getNet] getName]
    set common_nets [list $mux_net]
    set net $root
    while { $net != "NULL" } {
      lappend common_nets [$net getName]
      set next NULL
      set forks 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
             && ![string match macro_clock_* [$inst getName]] } {
          incr forks
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net [expr { $forks == 1 ? $next : "NULL" }]
    }
    set macro_x 0
    set macro_y 0
    foreach pin $pins {
      lassign [[lindex $pin 0] getAvgXY] found x y
      incr macro_x $x
      incr macro_y $y
    }
    set macro_x [expr { $macro_x / [llength $pins] }]
    set macro_y [expr { $macro_y / [llength $pins] }]

    # Measured errors of the branch and of each pin buffer against the estimates
    set branch_error 0.0
    set worst 0.0
    set pin_errors {}
    set tap {}
    if { [dict exists $macro_taps $group] } {
      lassign [dict get $macro_taps $group] tap repeaters branch_net
      set gain [routed_gain [[lindex $tap 0] getName] $mux_net]
      set branch_arrival 0.0
      set lateness 0.0
      foreach pin $pins {
        lassign $pin clock_iterm buffer registers
        set input [clock_arrival [$buffer findITerm A]]
        set branch_arrival [expr { $branch_arrival + $input / [llength $pins] }]
        set own [expr { [clock_arrival $clock_iterm] - $input }]
        lappend pin_errors [expr { $own - [dict get $pin_buffer_ps [[$buffer getMaster] getName]] }]
        set miss [expr { [clock_arrival $clock_iterm] - [mean_arrival $registers] + $lead - $gain }]
        set lateness [expr { $lateness + $miss / [llength $pins] }]
        set worst [expr { max($worst, abs($miss)) }]
      }
      set tap_arrival [clock_arrival [[lindex $repeaters 0] findITerm A]]
      set branch_error [expr { $branch_arrival
        - [branch_estimate [lreplace $tap 3 3 $tap_arrival] $macro_x $macro_y] }]
      set round_worst [expr { max($round_worst, $worst) }]
      if { $worst <= $window } {
        continue
      }
    } else {
      foreach pin $pins {
        lappend pin_errors 0.0
      }
    }
    incr unsettled

    # Tap and pin buffers that come nearest the targets
    set targets {}
    foreach pin $pins {
      lappend targets [expr { [mean_arrival [lindex $pin 2]] - $lead }]
    }
    set branches_on {}
    dict for {name branch} $macro_taps {
      if { $name != $group } {
        dict incr branches_on [[lindex $branch 0 0] getName]
      }
    }
    set best {}
    foreach candidate $taps {
      set same [expr { $tap != {} && [lrange $candidate 0 2] == [lrange $tap 0 2] }]
      set candidate_net [[lindex $candidate 0] getName]
      set candidate_gain [routed_gain $candidate_net $mux_net]
      set room [expr { $candidate_net == $mux_net ? 2 : $candidate_net in $common_nets ? 6 : 1 }]
      set evict {}
      if { !$same && [dict exists $branches_on $candidate_net]
           && [dict get $branches_on $candidate_net] >= $room } {
        if { $tap == {} || $lateness <= $window || $round >= 8
             || [lindex $candidate 3] >= $tap_arrival } {
          continue
        }
        set evict $candidate_net
      }
      if { $same } {
        set candidate [lreplace $tap 3 3 $tap_arrival]
      }
      set arrival [expr { [branch_estimate $candidate $macro_x $macro_y] + $branch_error }]
      set cost 0.0
      set masters {}
      foreach pin_error $pin_errors target $targets {
        set pin_best {}
        foreach {master delay} $pin_buffer_ps {
          set miss [expr { abs($arrival + $delay + $pin_error - $target - $candidate_gain) }]
          if { $pin_best == {} || $miss < [lindex $pin_best 1] } {
            set pin_best [list $master $miss]
          }
        }
        lappend masters [lindex $pin_best 0]
        set cost [expr { max($cost, [lindex $pin_best 1]) }]
      }
      if { $same && $cost <= $window + 2.0 } {
        set best [list $candidate -1.0 $masters {}]
        break
      }
      # Among taps that do equally well, the latest, which leaves the early
      # taps to the branches that need them
      set cost [expr { $cost + ($same ? 0.0 : 2.0) - 0.05 * $arrival }]
      if { $best == {} || $cost < [lindex $best 1] } {
        set best [list $candidate $cost $masters $evict]
      }
    }
    lassign $best candidate cost masters evict

    # A late branch takes a full tap from the branch on it with the slowest
    # pin buffers, which starts over in the next round
    if { $evict != {} } {
      set slowest {}
      dict for {name branch} $macro_taps {
        if { [[lindex $branch 0 0] getName] != $evict } {
          continue
        }
        set delay 0.0
        foreach pin [dict get $macros $name] {
          set delay [expr { $delay + [dict get $pin_buffer_ps [[[lindex $pin 1] getMaster] getName]] }]
        }
        set delay [expr { $delay / [llength [dict get $macros $name]] }]
        if { $slowest == {} || $delay > [lindex $slowest 1] } {
          set slowest [list $name $delay]
        }
      }
      set name [lindex $slowest 0]
      foreach pin [dict get $macros $name] {
        [[lindex $pin 1] findITerm A] disconnect
      }
      remove_branch [lindex [dict get $macro_taps $name] 1]
      dict unset macro_taps $name
    }

    if { $tap == {} || [lrange $candidate 0 2] != [lrange $tap 0 2] } {
      if { $tap != {} } {
        remove_branch $repeaters
      }
      lassign [build_branch [incr branch_count] $candidate $macro_x $macro_y] repeaters branch_net
      dict set macro_taps $group [list $candidate $repeaters $branch_net]
      foreach pin $pins {
        [[lindex $pin 1] findITerm A] connect $branch_net
      }
    }
    foreach pin $pins master $masters {
      set buffer [lindex $pin 1]
      if { [[$buffer getMaster] getName] != $master } {
        $buffer swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
  utl::info FLW 975 [format "Macro clock round %d: worst miss %.1f ps, %d branches to tune" \
    $round $round_worst $unsettled]
  if { $unsettled == 0 } {
    break
  }
}

proc report_macro_clocks { } {
  upvar 1 macros macros macro_taps macro_taps lead lead
  foreach group [dict keys $macros] {
    lassign [dict get $macro_taps $group] tap repeaters
    foreach pin [dict get $macros $group] {
      lassign $pin clock_iterm buffer registers
      set late 0.0
      set early 0.0
      foreach register $registers {
        set late [expr { $late + [get_property [sta::find_pin $register] arrival_max_rise] }]
        set early [expr { $early + [get_property [sta::find_pin $register] arrival_min_rise] }]
      }
      set late [expr { $late / [llength $registers] - [clock_arrival $clock_iterm] }]
      set early [expr { $early / [llength $registers] - [clock_arrival $clock_iterm min] }]
      utl::info FLW 974 [format "%s/%s on %s through %d repeaters and %s: clock at %.0f ps,\
 %.0f ps ahead of %d registers (%.0f ps at the fast corner)" [[$clock_iterm getInst] getName] \
        [[$clock_iterm getMTerm] getName] \
        [[lindex $tap 0] getName] [llength $repeaters] [[$buffer getMaster] getName] \
        [clock_arrival $clock_iterm] $late [llength $registers] $early]
    }
  }
}

# Constraints again, now with the tree built
# SDC_FILE is unset in this stage, so the file is found from here.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints vashka_src_func.sdc]

# Setup repair at both corners, then legal placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

check_placement -verbose
estimate_parasitics -placement
report_macro_clocks

source [file join [file dirname [info script]] timing_summary.tcl]
write_timing_summary $::env(REPORTS_DIR)/cts_summary.rpt
