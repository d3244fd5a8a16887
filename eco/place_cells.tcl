# Placement of new cells on a placed and routed database without moving any other cell
# Each cell goes next to the cells that it connects, into the nearest run of free or filler sites
# that leaves one free site on each side. Fillers there are removed and filled again after routing.

# SKIP lists cells that are still to be placed, such as buffers that a repair left overlapping
proc place_cells_setup { { skip {} } } {
  global block fillers rows site_width row_height row_base by_row units
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set fillers [dict create]
  foreach name $::env(FILL_CELLS) {
    dict set fillers $name 1
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows $row
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_base [lindex [lsort -integer [lmap row $rows { [$row getBBox] yMin }]] 0]

  # Instances by row index, built once
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "NONE" || [$inst getName] in $skip } {
      continue
    }
    set box [$inst getBBox]
    set first [expr { max(0, ([$box yMin] - $row_base) / $row_height) }]
    set last [expr { ([$box yMax] - $row_base - 1) / $row_height }]
    for { set index $first } { $index <= $last } { incr index } {
      dict lappend by_row $index [list [$box xMin] [$box xMax] $inst]
    }
  }
}

proc place_near { inst x y } {
  global rows site_width row_height row_base by_row fillers units
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e18
  foreach row $rows {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set index [expr { ($row_y - $row_base) / $row_height }]
    set dy [expr { abs($row_y - $y) }]
    if { $dy > 20 * $units || $dy >= $best_cost } {
      continue
    }
    set blocked {}
    if { [dict exists $by_row $index] } {
      foreach entry [dict get $by_row $index] {
        lassign $entry low high other
        if { ![dict exists $fillers [[$other getMaster] getName]] } {
          lappend blocked [list $low $high]
        }
      }
    }
    set origin [$row_box xMin]
    set sites [expr { ([$row_box xMax] - $origin) / $site_width }]
    set needed [expr { ($width + $site_width - 1) / $site_width }]
    set start [expr { int(round(double($x - $width / 2 - $origin) / $site_width)) }]
    for { set step 0 } { $step < $sites } { incr step } {
      set cost [expr { $dy + $step * $site_width }]
      if { $cost >= $best_cost } {
        break
      }
      foreach candidate [list [expr { $start - $step }] [expr { $start + $step }]] {
        if { $candidate < 1 || $candidate + $needed + 1 > $sites } {
          continue
        }
        set low [expr { $origin + ($candidate - 1) * $site_width }]
        set high [expr { $origin + ($candidate + $needed + 1) * $site_width }]
        set free 1
        foreach span $blocked {
          if { [lindex $span 0] < $high && [lindex $span 1] > $low } {
            set free 0
            break
          }
        }
        if { $free } {
          set best [list [expr { $origin + $candidate * $site_width }] $row_y $index [$row getOrient] $low $high]
          set best_cost $cost
          break
        }
      }
    }
  }
  if { $best == {} } {
    error "ECO: no free sites for [$inst getName] near [expr { $x / $units }] [expr { $y / $units }]"
  }
  lassign $best place_x place_y index orient low high
  if { [dict exists $by_row $index] } {
    set kept {}
    foreach entry [dict get $by_row $index] {
      lassign $entry other_low other_high other
      if { $other_low < $high && $other_high > $low } {
        odb::dbInst_destroy $other
      } else {
        lappend kept $entry
      }
    }
    dict set by_row $index $kept
  }
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  dict lappend by_row $index [list $low $high $inst]
}

# Centre of the placed cells that a new cell connects, new cells placed before it included
proc connected_centre { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst == $inst || [$other_inst getPlacementStatus] == "NONE" } {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    error "ECO: [$inst getName] connects no placed cell"
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

