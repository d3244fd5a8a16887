# Clock ECO on the routed database: one round of delay cells and pin buffers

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
# The aims leave margin against the movement of the ECO's own routing and of the last hold
# repair (up to 4 ps at the window floor and 14 ps at the lead in run R9).
set window_low 8.0
set window_high 60.0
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
# The copy and the BUFx2_ASAP7_75t_SL step are the mean changes measured on the routed leaves of
# the first R10 build (20.8 and 39.5 ps at SS, 12.1 and 22.1 ps at FF). The kit's tables had
# given 26.5 and 49.0 ps at SS, so the other delay cells keep their table delay less the
# BUFx2_ASAP7_75t_SL step's shortfall.
set steps {
  none                     0.0  0.0
  copy                    20.8 12.1
  BUFx2_ASAP7_75t_SL      39.5 22.1
  HB1xp67_ASAP7_75t_SL    43.9 23.7
  BUFx2_ASAP7_75t_L       44.6 24.1
  HB1xp67_ASAP7_75t_L     50.0 25.9
  HB2xp67_ASAP7_75t_SL    55.8 30.3
}
proc step_delay { step corner { leaf {} } } {
  if { [string match resize:* $step] } {
    return $::measured($leaf,$step,$corner)
  }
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

# Smaller steps
# A slower leaf buffer gives steps below a copy's. Their delays are measured on one of the
# leaf's registers, with the extracted parasitics, by swapping the master and back.
foreach name [array names driver_of] {
  set sink_of($driver_of($name)) $name
}
proc measure_resizes { leaf } {
  set buffer [$::block findInst $leaf]
  set original [$buffer getMaster]
  if { $buffer == "NULL" || [$original getName] != "BUFx12_ASAP7_75t_SL" } {
    return {}
  }
  set pin [sta::find_pin $::sink_of($leaf)]
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  set result {}
  foreach master {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_SL BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_SL
                  BUFx8_ASAP7_75t_L} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set ::measured($leaf,resize:$master,slow) [expr { [get_property $pin arrival_max_rise] - $slow }]
    set ::measured($leaf,resize:$master,fast) [expr { [get_property $pin arrival_min_rise] - $fast }]
    # A weaker buffer loads the net above it less and can come out earlier, which is no step
    if { $::measured($leaf,resize:$master,slow) > 0.5 && $::measured($leaf,resize:$master,fast) > 0.5 } {
      lappend result resize:$master $::measured($leaf,resize:$master,slow) $::measured($leaf,resize:$master,fast)
    }
  }
  $buffer swapMaster $original
  return $result
}

# Which step each leaf needs. A round after the first corrects the measured error of the
# step in place, so its target is the present step's delay plus the shortfall.
set plan {}
foreach leaf [lsort [array names fast_min]] {
  set present [leaf_step $leaf]
  set present_fast [step_delay $present fast]
  set present_slow [step_delay $present slow]
  set candidates $steps
  if { $present == "none" } {
    set candidates {}
    foreach item [lsort -real -index 1 [concat [lmap {name slow fast} $steps { list $name $slow $fast }] \
                    [lmap {name slow fast} [measure_resizes $leaf] { list $name $slow $fast }]]] {
      lappend candidates {*}$item
    }
  }
  set best {}
  foreach {name slow fast} $candidates {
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

# Predicted arrivals after the steps, at both corners
proc predict { } {
  global clock_of driver_of added plan
  foreach name [array names clock_of] {
    set added(slow,$name) 0.0
    set added(fast,$name) 0.0
  }
  foreach item $plan {
    lassign $item leaf present step
    foreach corner {slow fast} {
      set change [expr { [step_delay $step $corner $leaf] - [step_delay $present $corner $leaf] }]
      foreach name [array names driver_of] {
        if { $driver_of($name) == $leaf } {
          set added($corner,$name) $change
        }
      }
    }
  }
}
predict

# clk_q register band
# The clk_q registers of the delay-line field sit near the root of their tree, while the
# crossing registers by the MAC and stage 1 are at the far end of it and take the window's
# steps on top. Leaves whose registers all lie below the band are lifted into it, so that the
# register-file pins, which lead the field's registers, stay within the skew limit of the
# latest register. Only leaves that drive nothing but clk_q registers are lifted.
set band 30.0
set latest 0.0
foreach name [array names clock_of] {
  if { $clock_of($name) == "clk_q" && $kind_of($name) == "registers" } {
    set latest [expr { max($latest, $arrival(slow,$name) + $added(slow,$name)) }]
  }
}
set floor [expr { $latest - $band }]
foreach name [array names clock_of] {
  if { $clock_of($name) != "clk_q" || $kind_of($name) != "registers" } {
    continue
  }
  set leaf $driver_of($name)
  set value [expr { $arrival(slow,$name) + $added(slow,$name) }]
  if { ![info exists leaf_low($leaf)] } {
    set leaf_low($leaf) $value
    set leaf_high($leaf) $value
  }
  set leaf_low($leaf) [expr { min($leaf_low($leaf), $value) }]
  set leaf_high($leaf) [expr { max($leaf_high($leaf), $value) }]
}
set lifted 0
foreach leaf [lsort [array names leaf_low]] {
  if { [info exists fast_min($leaf)] || $leaf_low($leaf) >= $floor } {
    continue
  }
  set buffer [$block findInst $leaf]
  if { $buffer == "NULL" || ![regexp {^(BUF|CLKBUF)} [[$buffer getMaster] getName]] } {
    utl::warn FLW 997 "clk_q registers on $leaf lie below the band, but it is not a leaf buffer"
    continue
  }
  set only_registers 1
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    # The tree builder's dummy loads (clkload) go with the registers
    if { [$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]] } {
      # The database escapes brackets in names, the sink table does not
      set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { ![info exists clock_of($pin)] || $clock_of($pin) != "clk_q" || $kind_of($pin) != "registers" } {
        set only_registers 0
      }
    }
  }
  if { !$only_registers } {
    utl::warn FLW 998 "$leaf drives other pins than clk_q registers and is not lifted"
    continue
  }
  set present [leaf_step $leaf]
  set choice {}
  foreach {name slow fast} $steps {
    set change [expr { $slow - [step_delay $present slow] }]
    if { $leaf_high($leaf) + $change > $latest } {
      break
    }
    set choice $name
    if { $leaf_low($leaf) + $change >= $floor } {
      break
    }
  }
  if { $choice == {} || $choice == $present } {
    continue
  }
  lappend plan [list $leaf $present $choice]
  incr lifted
  utl::info FLW 990 [format "leaf %s: clk_q registers %.1f to %.1f ps, band %.1f to %.1f ps, step %s -> %s" \
    $leaf $leaf_low($leaf) $leaf_high($leaf) $floor $latest $present $choice]
}
utl::info FLW 999 [format "clk_q band %.1f to %.1f ps at the slow corner, %d leaves lifted" $floor $latest $lifted]
predict

# Macro clock pin buffers
# Each pin's buffer is sized so that the pin leads the mean of the registers that feed its
# port by 38 ps at the slow corner, and no pin leads the latest clk_q register by more than
# 70 ps. A delay cell ahead of the buffer serves where the slowest buffer leaves the pin too
# early. The buffers' delays are measured in place, the delay cell's are those on a buffer's input.
set lead_target 38.0
set lead_tolerance 3.0
set skew_target 70.0
set pin_masters {
  BUFx24_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L
}
set pin_delays {
  none                  0.0
  BUFx2_ASAP7_75t_SL   22.5
  HB1xp67_ASAP7_75t_SL 26.9
  BUFx2_ASAP7_75t_L    27.6
  HB1xp67_ASAP7_75t_L  33.0
  HB2xp67_ASAP7_75t_SL 38.8
}
set latest_q 0.0
foreach name [array names clock_of] {
  if { $clock_of($name) == "clk_q" && $kind_of($name) == "registers" } {
    set latest_q [expr { max($latest_q, $arrival(slow,$name) + $added(slow,$name)) }]
  }
}
set resized {}
set pin_steps {}
set predicted_leads {}
set earliest_pin 1e9
foreach pin [lsort [array names feeds]] {
  set drivers $feeds($pin)
  if { $drivers == {} } {
    continue
  }
  set total 0.0
  foreach register $drivers {
    set total [expr { $total + $arrival(slow,$register) + $added(slow,$register) }]
  }
  set mean [expr { $total / [llength $drivers] }]
  set lead [expr { $mean - $arrival(slow,$pin) }]
  set buffer [$block findInst $driver_of($pin)]
  set master [[$buffer getMaster] getName]
  if { ![regexp {^BUF} $master] } {
    utl::warn FLW 991 "$pin is driven by $master, which is not a pin buffer"
    continue
  }
  set present_delay none
  set ahead [$block findInst clock_eco_pin_delay_[$buffer getName]]
  if { $ahead != "NULL" } {
    set present_delay [[$ahead getMaster] getName]
  }

  # Each pin buffer is measured in place. In run R9 and in the first build of R10 a table of
  # buffer delays missed the routed delays on some macro branches by up to 13 ps.
  set sta_pin [sta::find_pin $pin]
  set before [get_property $sta_pin arrival_max_rise]
  set change {}
  foreach candidate $pin_masters {
    $buffer swapMaster [[ord::get_db] findMaster $candidate]
    dict set change $candidate [expr { [get_property $sta_pin arrival_max_rise] - $before }]
  }
  $buffer swapMaster [[ord::get_db] findMaster $master]

  set target [expr { $mean - $lead_target }]
  if { $clock_of($pin) == "clk_q" } {
    set target [expr { max($target, $latest_q - $skew_target) }]
  }
  set wanted [expr { $target - $arrival(slow,$pin) + [dict get $pin_delays $present_delay] }]
  set choice [list $master $present_delay]
  set best 1e9
  foreach candidate $pin_masters {
    foreach {cell extra} $pin_delays {
      set miss [expr { abs([dict get $change $candidate] + $extra - $wanted) }]
      # A delay cell costs a cell and a net, so it must gain at least 2 ps
      if { $cell != "none" } {
        set miss [expr { $miss + 2.0 }]
      }
      if { $miss < $best } {
        set best $miss
        set choice [list $candidate $cell]
      }
    }
  }
  if { abs($arrival(slow,$pin) - $target) <= $lead_tolerance } {
    set choice [list $master $present_delay]
  }
  lassign $choice new_master new_delay
  set new_arrival [expr { $arrival(slow,$pin) + [dict get $change $new_master]
    + [dict get $pin_delays $new_delay] - [dict get $pin_delays $present_delay] }]
  lappend predicted_leads [expr { $mean - $new_arrival }]
  if { $clock_of($pin) == "clk_q" } {
    set earliest_pin [expr { min($earliest_pin, $new_arrival) }]
  }
  utl::info FLW 992 [format "%s: lead %.1f ps after the steps, buffer %s -> %s, delay %s -> %s, lead %.1f ps" \
    $pin $lead $master $new_master $present_delay $new_delay [expr { $mean - $new_arrival }]]
  if { $new_master != $master } {
    lappend resized [list $buffer $new_master]
  }
  if { $new_delay != $present_delay } {
    lappend pin_steps [list $buffer $new_delay]
  }
}

# Predicted figures of the clock report after this round
set window_fast 1e9
set window_slow -1e9
foreach pair $pairs {
  lassign $pair launch capture
  set clocks [list $clock_of($launch) $clock_of($capture)]
  if { "clk_f" ni $clocks || [lsort -unique $clocks] == "clk_f" } {
    continue
  }
  set divided [expr { $clock_of($launch) != "clk_f" ? $launch : $capture }]
  set fast [expr { $clock_of($launch) != "clk_f" ? $capture : $launch }]
  set window_fast [expr { min($window_fast, $arrival(fast,$divided) + $added(fast,$divided)
    - $arrival(fast,$fast) - $added(fast,$fast)) }]
  set window_slow [expr { max($window_slow, $arrival(slow,$divided) + $added(slow,$divided)
    - $arrival(slow,$fast) - $added(slow,$fast)) }]
}
set earliest_q 1e9
foreach name [array names clock_of] {
  if { $clock_of($name) == "clk_q" && $kind_of($name) == "registers" } {
    set earliest_q [expr { min($earliest_q, $arrival(slow,$name) + $added(slow,$name)) }]
  }
}
utl::info FLW 989 [format "Predicted: window floor %.1f ps (fast), ceiling %.1f ps (slow), clk_q registers\
 %.1f to %.1f ps, lead %.1f to %.1f ps, clk_q skew with the pins %.1f ps (slow)" $window_fast $window_slow \
  $earliest_q $latest_q [tcl::mathfunc::min {*}$predicted_leads] [tcl::mathfunc::max {*}$predicted_leads] \
  [expr { $latest_q - min($earliest_pin, $earliest_q) }]]
if { [info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) == 1 } {
  exit 0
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
  if { [string match resize:* $step] } {
    lappend resized [list $buffer [string range $step 7 end]]
    continue
  }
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
foreach item $pin_steps {
  lassign $item buffer cell
  set name clock_eco_pin_delay_[$buffer getName]
  set ahead [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  if { $ahead != "NULL" } {
    set net [[$ahead findITerm Y] getNet]
    set input [[$ahead findITerm A] getNet]
    [$ahead findITerm A] disconnect
    [$ahead findITerm Y] disconnect
    [$buffer findITerm A] disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $ahead
    [$buffer findITerm A] connect $input
  }
  lappend touched $input
  if { $cell == "none" } {
    continue
  }
  lassign [$buffer getLocation] x y
  set ahead [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $ahead setLocation $x $y
  $ahead setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$ahead findITerm A] connect $input
  [$ahead findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  lappend touched $net
}
utl::info FLW 993 "Round $round: [llength $plan] leaf steps changed, [llength $resized] pin buffers resized,\
 [llength $pin_steps] pin delay cells changed"

# Legal placement of new and resized cells only
# Hold is not repaired here. This session reads both corners, where a divided clock takes the
# slow corner's source latency at the fast one, and the last hold repair follows at each corner.
set movable [lmap item $resized { lindex $item 0 }]
foreach inst [$block getInsts] {
  if { [string match clock_eco_* [$inst getName]] } {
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
