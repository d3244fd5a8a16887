# Check of a partly rerouted database: every signal net with a driver and a load has wires, or,
# with what = guides, at least guides for the detailed router. The router routes only nets that
# have guides and does not report a net that it skipped, so an unrouted net would otherwise be
# seen first at sign-off. It does not check that the wires reach every pin.
proc route_check_nets { block what context } {
  if { $what ni {guides wires} } {
    error "route_check_nets: what must be guides or wires, not $what"
  }
  set missing {}
  set checked 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    incr checked
    if { [$net getWire] != "NULL" } {
      continue
    }
    if { $what == "guides" && [llength [$net getGuides]] > 0 } {
      continue
    }
    lappend missing [$net getName]
  }
  if { $missing != {} } {
    error "[llength $missing] of $checked loaded signal nets have no [expr { $what == "guides" ? "wires or guides" : "wires" }] $context: [lrange $missing 0 9]"
  }
  utl::info FLW 999 "All $checked loaded signal nets have [expr { $what == "guides" ? "wires or guides" : "wires" }] $context"
}
