# Floorplan and scan targets on the placed design
# openroad -exit scripts/check_floorplan.tcl, with PLACED_ODB, FLOORPLAN_SETTINGS
# and FLOW_CONFIG set (SYNTH_ODB defaults to 1_synth.odb beside PLACED_ODB).
# Prints one line per miss and exits non-zero on any.

proc read_settings { path } {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc miss { text } {
  global misses
  lappend misses $text
  puts "MISS: $text"
}

set misses {}
set settings [read_settings $::env(FLOORPLAN_SETTINGS)]
set config [read_settings $::env(FLOW_CONFIG)]
set placed [file normalize $::env(PLACED_ODB)]
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set track [um [[$tech findLayer M4] getPitch]]

# Outline: 2:1, long side east-west
if { abs($die_width - 2 * $die_height) > 0.001 } {
  miss "die is $die_width x $die_height um, not 2:1 with the long side east-west"
}
set die_setting [lmap value [dict get $settings DIE_AREA] { format %.3f $value }]
if { $die_setting != [lmap value [list 0 0 $die_width $die_height] { format %.3f $value }] } {
  miss "die $die_width x $die_height um differs from DIE_AREA [dict get $settings DIE_AREA]"
}

# Starting utilization: synthesized cells and the macros over the core
set synth_odb [file join [file dirname $placed] 1_synth.odb]
if { [info exists ::env(SYNTH_ODB)] } {
  set synth_odb $::env(SYNTH_ODB)
}
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
set target [dict get $settings CORE_UTILIZATION_TARGET]
puts [format "utilization %.1f%% at synthesis (target %s%%)" $utilization $target]

# From RTL freeze on, the die area goal in the limits fixes the outline, which then no longer
# follows synthesis. The die is held to that goal, and the starting utilization is only reported.
set frozen_area {}
set limits_file [file join [file dirname [info script]] .. signoff vashka_src.limits.toml]
if { [file readable $limits_file] } {
  set handle [open $limits_file]
  set limits_text [read $handle]
  close $handle
  regexp {figure = "die_area_um2"\s+min = ([0-9.]+)\s+max = ([0-9.]+)} $limits_text -> area_min area_max
  if { [info exists area_min] } {
    set frozen_area [list $area_min $area_max]
  }
}
if { $frozen_area != {} } {
  set die_area [expr { $die_width * $die_height }]
  lassign $frozen_area area_min area_max
  puts [format "outline frozen: die area %.1f um2, goal %s to %s um2" $die_area $area_min $area_max]
  if { $die_area < $area_min || $die_area > $area_max } {
    miss [format "die area %.1f um2 is outside the frozen outline's %s to %s um2" $die_area $area_min $area_max]
  }
} elseif { abs($utilization - $target) > 1.0 } {
  miss [format "starting utilization %.1f%% is not within a point of %s%%" $utilization $target]
}

# Macros: orientation, field, edge and mirrored pairs
set field_x1 [expr { $core_x0 + [dict get $settings FIELD_DELAY_LINE_WIDTH] }]
set field_x2 [expr { $field_x1 + [dict get $settings FIELD_WEIGHTING_WIDTH] }]
set channel [dict get $settings MACRO_CHANNEL]
foreach {master_name count x_low x_high} [list \
  fakeregfile_64x64 16 $core_x0 $field_x1 \
  fakeram_256x64 4 $field_x1 $field_x2] {
  set north 0
  set south 0
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    lappend found [list [um [$box xMin]] [um [$box yMin]] $orient [um [$box getDX]]]
    if { $orient ni {R0 MY} } {
      miss "$name is in orientation $orient, only N (R0) and FN (MY) are allowed"
    }
    if { [um [$box xMin]] < $x_low - 0.001 || [um [$box xMax]] > $x_high + 0.001 } {
      miss "$name lies outside its field ($x_low to $x_high um)"
    }
    if { abs([um [$box yMin]] - $core_y0) < 0.001 } {
      incr south
    } elseif { $core_y1 - [um [$box yMax]] >= 0 && $core_y1 - [um [$box yMax]] < $track } {
      incr north
    } else {
      miss "$name is not flush with the north or south core edge"
    }
  }
  if { [llength $found] != $count } {
    miss "found [llength $found] $master_name, expected $count"
  }
  if { $north != $count / 2 || $south != $count / 2 } {
    miss "$master_name: $north on the north edge and $south on the south edge"
  }
  foreach macro $found {
    lassign $macro x y orient width
    if { $orient != "MY" } {
      continue
    }
    set partner [lsearch -inline -all -exact -real -index 1 $found $y]
    set mirrored 0
    foreach other $partner {
      if { [lindex $other 2] == "R0" && abs([lindex $other 0] - ($x + $width + $channel)) < 0.06 } {
        set mirrored 1
      }
    }
    if { !$mirrored } {
      miss "$master_name at ($x, $y) FN has no N partner across a $channel um pin channel"
    }
  }
}

# Keep-outs: a soft blockage over each pin channel, no rows under a macro's halo
set channels 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    if { abs([um [$box getDX]] - $channel) < 0.06 } {
      incr channels
    }
  }
}
if { $channels != 10 } {
  miss "$channels soft blockages over macro pin channels, expected 10"
}
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set crowded 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo_x }]
  set x1 [expr { [$box xMax] + $halo_x }]
  set y0 [expr { [$box yMin] - $halo_y }]
  set y1 [expr { [$box yMax] + $halo_y }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
      incr crowded
    }
  }
}
if { $crowded > 0 } {
  miss "$crowded rows reach into a macro halo"
}

# Pins on their edges
set edge_of {}
foreach edge {west south east north} {
  foreach pattern [dict get $settings PINS_[string toupper $edge]] {
    foreach bterm [$block getBTerms] {
      set base [regsub {\[[0-9]+\]$} [$bterm getName] ""]
      if { [string match $pattern $base] } {
        dict set edge_of [$bterm getName] $edge
      }
    }
  }
}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if { [[$pin_box getTechLayer] getName] != "M9" } {
          miss "supply port $name has a pin on [[$pin_box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  if { ![dict exists $edge_of $name] } {
    miss "port $name has no edge in the floorplan settings"
    continue
  }
  set box [$bterm getBBox]
  set edge [dict get $edge_of $name]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  switch $edge {
    west { set on_edge [expr { [$box xMin] == [$die xMin] }] }
    east { set on_edge [expr { [$box xMax] == [$die xMax] }] }
    south { set on_edge [expr { [$box yMin] == [$die yMin] }] }
    north { set on_edge [expr { [$box yMax] == [$die yMax] }] }
  }
  if { !$on_edge } {
    miss "port $name is not on the $edge edge"
  }
  if { $edge == "south" && $x < $die_width / 2 } {
    miss "port $name is not in the eastern half of the south edge"
  }
  if { $edge == "east" && $y > $die_height / 2 } {
    miss "port $name is not in the southern half of the east edge"
  }
  if { $edge == "north" } {
    lappend north_pins [list $x $name]
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if { [[$pin_box getTechLayer] getRoutingLevel] > 7 } {
        miss "port $name has a pin on [[$pin_box getTechLayer] getName], above M7"
      }
    }
  }
}
set north_pins [lsort -real -index 0 $north_pins]
set clock [lsearch -index 1 $north_pins clk_f]
if { $clock >= 0 } {
  set clock_x [lindex $north_pins $clock 0]
  if { abs($clock_x - $field_x1) > 1.0 } {
    miss "clk_f at x = $clock_x um is not at the delay-line/weighting field boundary ($field_x1 um)"
  }
  set neighbours [lmap entry [lrange $north_pins [expr { $clock - 1 }] [expr { $clock + 1 }]] { lindex $entry 1 }]
  if { "scan_clk" ni $neighbours } {
    miss "scan_clk is not next to clk_f"
  }
}

# Routing layers
if { [dict get $config MAX_ROUTING_LAYER] != "M7" } {
  miss "MAX_ROUTING_LAYER is [dict get $config MAX_ROUTING_LAYER], not M7"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] == "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7 } {
      miss "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Scan: every flop outside the clock and reset unit is a scan flop
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend scan_flops [$inst getName]
  } elseif { [regexp {^(DFF|ASYNC_DFF)} $master_name]
             && ![string match u_clock_reset.* [$inst getName]] } {
    miss "[$inst getName] ($master_name) is a functional flop without scan"
  }
}
puts "scan flops [llength $scan_flops]"
if { $scan_flops == {} } {
  miss "no scan flops"
}

# Scan chains, traced from each scan_out back to its scan_in
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The test multiplexer at the root of a clock pin's tree
proc tree_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    if { [regexp {u_clk_([fhq])_mux\.u_cell$} [$inst getName] -> tree] } {
      return clk_$tree
    }
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return "cell [$inst getName]"
    }
    set net [$input getNet]
  }
  return none
}

set chain_count 8
set chained {}
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" || [set net [$port getNet]] == "NULL" } {
    miss "scan_out\[$chain\] is missing"
    continue
  }
  set flops {}
  set latches {}
  set inversions 0
  set end ""
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set end [$bterm getName]
      }
    }
    if { $end != "" } {
      break
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      set end "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match SDFH* $master_name] } {
      lappend flops [list [$inst getName] [tree_of [$inst findITerm CLK]] [llength $latches]]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif { [string match DLL* $master_name] } {
      lappend latches [list [$inst getName] [tree_of [$inst findITerm CLK]] [llength $flops]]
      set net [[$inst findITerm D] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
      if { [string match INV* $master_name] } {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set end "[$inst getName] ($master_name)"
      break
    }
    if { $net == "NULL" } {
      set end "an open input of [$inst getName]"
      break
    }
  }
  if { $end != "scan_in\[$chain\]" } {
    miss "scan chain $chain from scan_out\[$chain\] reaches $end, not scan_in\[$chain\]"
  }

  # A latch between every pair of flops on different trees, on the tree of
  # the flop that launches into it. The trace runs backwards, so the launching
  # flop is the one after the latch in the list.
  set changes 0
  for { set index 1 } { $index < [llength $flops] } { incr index } {
    lassign [lindex $flops [expr { $index - 1 }]] capture_name capture_tree capture_latches
    lassign [lindex $flops $index] launch_name launch_tree launch_latches
    if { $capture_tree == $launch_tree } {
      continue
    }
    incr changes
    set between [lrange $latches $capture_latches [expr { $launch_latches - 1 }]]
    if { [llength $between] != 1 } {
      miss "scan chain $chain passes from $launch_tree ($launch_name) to $capture_tree ($capture_name)\
 through [llength $between] lockup latches, not one"
    } elseif { [lindex $between 0 1] != $launch_tree } {
      miss "lockup latch [lindex $between 0 0] is on [lindex $between 0 1], not on the launching flop's $launch_tree"
    }
  }
  lappend lengths [llength $flops]
  set chained [concat $chained [lmap flop $flops { lindex $flop 0 }]]
  puts [format "scan chain %d: %d flops, %d tree changes, %d lockup latches, %d inversions (%s)" \
    $chain [llength $flops] $changes [llength $latches] $inversions [expr { $inversions % 2 ? "odd" : "even" }]]
}

# Balance and coverage
if { [llength $lengths] == $chain_count } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if { $longest > 1.1 * $shortest } {
    miss "scan chains are unbalanced: $shortest to $longest flops, more than 10% apart"
  }
}
set unique [lsort -unique $chained]
if { [llength $unique] != [llength $chained] } {
  miss "[expr { [llength $chained] - [llength $unique] }] scan flops appear on more than one chain or twice"
}
set missing 0
foreach name $scan_flops {
  if { [lsearch -sorted -exact $unique $name] < 0 } {
    incr missing
    if { $missing <= 10 } {
      puts "not on a chain: $name"
    }
  }
}
if { $missing > 0 } {
  miss "$missing scan flops are on no chain"
}

if { $misses != {} } {
  puts "floorplan check: [llength $misses] misses"
  exit 1
}
puts "floorplan check: clean"
