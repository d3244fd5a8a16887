# Clock ECO on the routed database: one round of delay cells, pin buffers and hold repair

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB_IN)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_IN)
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints vashka_src_func.sdc]

set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# Measured arrivals
# The clock report of each corner writes a sink table: late arrivals at the slow corner,
# early ones at the fast corner, as the specification's window is judged.
proc read_table { path corner } {
  global arrival clock_of kind_of driver_of pairs feeds
  set pairs {}
  set handle [open $path]
  while { [gets $handle line] >= 0 } {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      sink {
        lassign $fields type name clock kind value driver
        set arrival($corner,$name) $value
        set clock_of($name) $clock
        set kind_of($name) $kind
        # A leaf with a copy from an earlier round is known by the leaf buffer's name
        regsub {^clock_eco_copy_} $driver {} driver
        set driver_of($name) $driver
      }
      pair {
        lappend pairs [lrange $fields 1 2]
      }
      feeds {
        set feeds([lindex $fields 1]) [lrange $fields 2 end]
      }
    }
  }
  close $handle
}
read_table $::env(ECO_TABLE_FAST) fast
read_table $::env(ECO_TABLE_SLOW) slow

# Crossing window of each divided-clock leaf buffer
# Offset is the divided-clock register's arrival minus the clk_f register's. A leaf whose
# earliest offset at the fast corner is under the window gets delay on its output, within what
# its latest offset at the slow corner allows.
set window_low 5.0
set window_high 62.0
foreach pair $pairs {
  lassign $pair launch capture
  set clocks [list $clock_of($launch) $clock_of($capture)]
  if { "clk_f" ni $clocks || [lsort -unique $clocks] == "clk_f" || "clk_h" in $clocks && "clk_q" in $clocks } {
    continue
  }
  set divided [expr { $clock_of($launch) != "clk_f" ? $launch : $capture }]
  set fast [expr { $clock_of($launch) != "clk_f" ? $capture : $launch }]
  set leaf $driver_of($divided)
  set offset_fast [expr { $arrival(fast,$divided) - $arrival(fast,$fast) }]
  set offset_slow [expr { $arrival(slow,$divided) - $arrival(slow,$fast) }]
  if { ![info exists fast_min($leaf)] } {
    set fast_min($leaf) $offset_fast
    set fast_max($leaf) $offset_fast
    set slow_min($leaf) $offset_slow
    set slow_max($leaf) $offset_slow
  }
  set fast_min($leaf) [expr { min($fast_min($leaf), $offset_fast) }]
  set fast_max($leaf) [expr { max($fast_max($leaf), $offset_fast) }]
  set slow_min($leaf) [expr { min($slow_min($leaf), $offset_slow) }]
  set slow_max($leaf) [expr { max($slow_max($leaf), $offset_slow) }]
}

# Delay steps on a leaf's output
# A leaf keeps its buffer on the registers, and a copy of that buffer goes between it and
# them, with a small delay cell ahead of the copy for larger steps. The copy keeps the
# registers' clock slew as it was. Added delay in ps at the slow and fast corners, derated
# as in sign-off, from the kit's tables at the loads seen here.
set steps {
  none                     0.0  0.0
  copy                    26.5 16.0
  BUFx2_ASAP7_75t_SL      49.0 28.8
  HB1xp67_ASAP7_75t_SL    53.4 30.4
  BUFx2_ASAP7_75t_L       54.1 30.8
  HB1xp67_ASAP7_75t_L     59.5 32.6
  HB2xp67_ASAP7_75t_SL    65.3 37.0
}
proc step_delay { step corner } {
  set index [expr { $corner == "slow" ? 1 : 2 }]
  foreach {name slow fast} $::steps {
    if { $name == $step } {
      return [expr { $corner == "slow" ? $slow : $fast }]
    }
  }
  error "unknown delay step $step"
}

# Present step of each leaf, from the cells of earlier rounds
proc leaf_step { leaf } {
  set copy [$::block findInst clock_eco_copy_$leaf]
  if { $copy == "NULL" } {
    return none
  }
  set delay [$::block findInst clock_eco_delay_$leaf]
  if { $delay == "NULL" } {
    return copy
  }
  return [[$delay getMaster] getName]
}

# Which step each leaf needs. A round after the first corrects the measured error of the
# step in place, so its target is the present step's delay plus the shortfall.
set plan {}
foreach leaf [lsort [array names fast_min]] {
  set present [leaf_step $leaf]
  set present_fast [step_delay $present fast]
  set present_slow [step_delay $present slow]
  set best {}
  foreach {name slow fast} $steps {
    set low [expr { min($fast_min($leaf) - $present_fast + $fast,
                        $slow_min($leaf) - $present_slow + $slow) - $window_low }]
    set high [expr { $window_high - max($slow_max($leaf) - $present_slow + $slow,
                                        $fast_max($leaf) - $present_fast + $fast) }]
    set margin [expr { min($low, $high) }]
    # Smallest step that meets the window, else the one with the largest margin
    if { $best == {} || ($margin >= 0 && [lindex $best 1] < 0) || ($margin < 0 && $margin > [lindex $best 1]) } {
      set best [list $name $margin]
    }
  }
  lassign $best step margin
  if { $step != $present } {
    lappend plan [list $leaf $present $step]
  }
  utl::info FLW 990 [format "leaf %s: fast %.1f ps, slow %.1f ps, step %s -> %s, margin %.1f ps" \
    $leaf $fast_min($leaf) $slow_max($leaf) $present $step $margin]
}

# Predicted slow arrivals after the steps, for the macro lead
foreach name [array names clock_of] {
  set added($name) 0.0
}
foreach item $plan {
  lassign $item leaf present step
  set change [expr { [step_delay $step slow] - [step_delay $present slow] }]
  foreach name [array names driver_of] {
    if { $driver_of($name) == $leaf } {
      set added($name) $change
    }
  }
}

# Macro clock pin buffers
# Each pin's buffer is sized so that the pin leads the mean of the registers that feed its
# port by 40 ps at the slow corner. Delays are those of the buffer on a macro pin.
set lead_target 40.0
set lead_tolerance 4.0
set pin_buffers {
  BUFx24_ASAP7_75t_SL 33
  BUFx12_ASAP7_75t_SL 38
  BUFx4_ASAP7_75t_SL  54
  BUFx4_ASAP7_75t_L   63
  BUFx2_ASAP7_75t_SL  70
  BUFx2_ASAP7_75t_L   88
}
set resized {}
foreach pin [lsort [array names feeds]] {
  set drivers $feeds($pin)
  if { $drivers == {} } {
    continue
  }
  set total 0.0
  foreach register $drivers {
    set total [expr { $total + $arrival(slow,$register) + $added($register) }]
  }
  set lead [expr { $total / [llength $drivers] - $arrival(slow,$pin) }]
  set buffer [$block findInst $driver_of($pin)]
  set master [[$buffer getMaster] getName]
  if { ![dict exists $pin_buffers $master] } {
    utl::warn FLW 991 "$pin is driven by $master, which is not a pin buffer"
    continue
  }
  set wanted [expr { [dict get $pin_buffers $master] + $lead - $lead_target }]
  set choice $master
  foreach {candidate delay} $pin_buffers {
    if { abs($delay - $wanted) < abs([dict get $pin_buffers $choice] - $wanted) } {
      set choice $candidate
    }
  }
  if { abs($lead - $lead_target) <= $lead_tolerance } {
    set choice $master
  }
  utl::info FLW 992 [format "%s: lead %.1f ps after the steps, buffer %s -> %s" $pin $lead $master $choice]
  if { $choice != $master } {
    lappend resized [list $buffer $choice]
  }
}

# Edits
# Fillers come out first, so that the new and resized cells can be legalized beside their
# neighbours, and go back after routing. Global routing follows the edits from here, so
# that only the nets that they change get new guides.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
set touched {}

foreach item $plan {
  lassign $item leaf present step
  set buffer [$block findInst $leaf]
  set copy [$block findInst clock_eco_copy_$leaf]
  set delay [$block findInst clock_eco_delay_$leaf]
  lassign [$buffer getLocation] x y
  set registers_net [[$buffer findITerm Y] getNet]
  if { $copy != "NULL" } {
    set registers_net [[$copy findITerm Y] getNet]
  }

  # Back to the leaf buffer alone
  if { $delay != "NULL" } {
    set net [[$delay findITerm Y] getNet]
    [$delay findITerm A] disconnect
    [$delay findITerm Y] disconnect
    [$copy findITerm A] connect [[$buffer findITerm Y] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $delay
  }
  if { $step == "none" && $copy != "NULL" } {
    set net [[$buffer findITerm Y] getNet]
    [$buffer findITerm Y] disconnect
    [$copy findITerm A] disconnect
    [$copy findITerm Y] disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $copy
    [$buffer findITerm Y] connect $registers_net
    lappend touched $registers_net
    continue
  }

  # Copy of the leaf buffer on the registers' net
  if { $copy == "NULL" } {
    set copy [odb::dbInst_create $block [$buffer getMaster] clock_eco_copy_$leaf]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$buffer findITerm Y] disconnect
    [$copy findITerm Y] connect $registers_net
    set net [odb::dbNet_create $block clock_eco_net_$leaf]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$copy findITerm A] connect $net
    lappend touched $registers_net $net
  }

  # Delay cell ahead of the copy
  if { $step != "copy" } {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $step] clock_eco_delay_$leaf]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_eco_delay_net_$leaf]
    $net setSigType CLOCK
    [$copy findITerm A] disconnect
    [$delay findITerm A] connect [[$buffer findITerm Y] getNet]
    [$copy findITerm A] connect $net
    [$delay findITerm Y] connect $net
    lappend touched $net
  }
  lappend touched [[$buffer findITerm Y] getNet]
}

foreach item $resized {
  lassign $item buffer master
  $buffer swapMaster [[ord::get_db] findMaster $master]
  foreach iterm [$buffer getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend touched [$iterm getNet]
    }
  }
}
utl::info FLW 993 "Round $round: [llength $plan] leaf steps changed, [llength $resized] pin buffers resized"

# Hold repair
# With the scan enable lifted, the shift paths between registers of one tree are timed as
# well, since they see the same tree in both modes. Nets that this round changed have no
# extracted parasitics yet, so the margin allows for them.
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]

# Legal placement of new and resized cells only
set movable [lmap item $resized { lindex $item 0 }]
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] || [string match clock_eco_* [$inst getName]] } {
    lappend movable $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && $inst ni $movable } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell that abuts a routed neighbour can leave that neighbour's pin without an access
# point (DRT-1231), so new cells keep one site free on each side.
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [lmap inst $movable { $inst getName }] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 994 "Round $round: [llength $movable] cells new or resized"

# Supply pins of the new cells, which the router would otherwise see as obstructions of no net
global_connect

# Pin access of every instance again. The router otherwise finds access points only for the
# cells that this round changed, and in the first ECO run it stopped on SE pins of flops beside
# new cells (DRT-1231). Each restart began from the last one's unfinished wiring, and routing
# then ended with 519 violations that 64 iterations did not clear.
pin_access

# Routing of the changed nets
# A net whose pins changed or moved loses its wires and is routed again.
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    lappend touched [$iterm getNet]
  }
}
set rerouted 0
foreach net [lsort -unique $touched] {
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 995 "Round $round: $rerouted nets to route again"
global_route -end_incremental
# The router can still stop on a pin without an access point, on a net that this round did
# not touch. That net loses its wires too, and the router starts again.
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_clock_eco_drc_$round.rpt \
                   -verbose 1 } message] } {
    break
  }
  set log [open $::env(ECO_LOG)]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if { $message != "DRT-1231" || $pins == {} || $attempt >= 6 } {
    error "detailed routing of round $round failed: $message"
  }
  # The router prints the database's names, brackets escaped, as findITerm takes them
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "detailed routing of round $round failed on $pin, which is not in the database"
    }
    if { [[$iterm getNet] getWire] != "NULL" } {
      utl::info FLW 996 "Routing again [[$iterm getNet] getName], whose pin $pin had no access point"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_ODB_OUT)
