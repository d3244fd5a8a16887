# Macro pin trim after the last routing change
# The clock trim sizes the pin buffers before its own routing and takes the delay cells ahead of
# them from a table, so a few pins can land outside the lead window. Here each such pin's buffer
# and delay cell are swapped between the SLVT and LVT versions of the same cell, which keep the
# footprint and the pins, so the routing stands as it is. Each choice is read in place with the
# routed parasitics at the slow corner, where the lead is judged.

define_corners slow
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
read_db $::env(TRIM_ODB_IN)
read_spef -corner slow $::env(TRIM_SPEF)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints vashka_src_func.sdc]
set block [ord::get_db_block]

# Arrivals and the registers that feed each pin, from the clock report's sink table
set handle [open $::env(TRIM_TABLE)]
while { [gets $handle line] >= 0 } {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    sink {
      lassign $fields type name clock kind value driver
      set clock_of($name) $clock
      set kind_of($name) $kind
      set driver_of($name) $driver
    }
    feeds {
      set feeds([lindex $fields 1]) [lrange $fields 2 end]
    }
  }
}
close $handle

proc arrival { name } {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}
proc mean_arrival { names } {
  set total 0.0
  foreach name $names {
    set total [expr { $total + [arrival $name] }]
  }
  return [expr { $total / [llength $names] }]
}

set lead_low 33.0
set lead_high 47.0
set lead_aim 40.0
set skew_limit 75.0
set latest_q 0.0
foreach name [array names clock_of] {
  if { $clock_of($name) == "clk_q" && $kind_of($name) == "registers" } {
    set latest_q [expr { max($latest_q, [arrival $name]) }]
  }
}

# The other threshold voltage of a cell, where the kit has it
proc other_vt { master } {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [string match *$from $master] } {
      set other [[ord::get_db] findMaster [regsub "$from\$" $master $to]]
      return [expr { $other == "NULL" ? {} : [$other getName] }]
    }
  }
  return {}
}

set swapped 0
foreach pin [lsort [array names feeds]] {
  if { $feeds($pin) == {} } {
    continue
  }
  set mean [mean_arrival $feeds($pin)]
  set lead [expr { $mean - [arrival $pin] }]
  if { $lead >= $lead_low && $lead <= $lead_high } {
    continue
  }
  set cells [list [$block findInst $driver_of($pin)]]
  set ahead [$block findInst clock_eco_pin_delay_$driver_of($pin)]
  if { $ahead != "NULL" } {
    lappend cells $ahead
  }

  # Every mix of the two versions of the buffer and of the delay cell
  set options [list {}]
  foreach cell $cells {
    set masters [list [[$cell getMaster] getName]]
    if { [set other [other_vt [lindex $masters 0]]] != {} } {
      lappend masters $other
    }
    set next {}
    foreach option $options {
      foreach master $masters {
        lappend next [concat $option [list $master]]
      }
    }
    set options $next
  }
  set original [lindex $options 0]
  set best {}
  foreach option $options {
    foreach cell $cells master $option {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    set pin_arrival [arrival $pin]
    set new_lead [expr { $mean - $pin_arrival }]
    set cost [expr { abs($new_lead - $lead_aim) }]
    if { $clock_of($pin) == "clk_q" && $latest_q - $pin_arrival > $skew_limit } {
      set cost [expr { $cost + 1000.0 }]
    }
    if { $best == {} || $cost < [lindex $best 1] } {
      set best [list $option $cost $new_lead]
    }
  }
  lassign $best option cost new_lead
  foreach cell $cells master $option {
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
  if { $option != $original } {
    incr swapped
  }
  utl::info FLW 980 [format "%s: lead %.1f ps, %s -> %s, lead %.1f ps" $pin $lead \
    [join $original " "] [join $option " "] $new_lead]
}
utl::info FLW 981 "$swapped pins trimmed"
write_db $::env(TRIM_ODB_OUT)
