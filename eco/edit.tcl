# Netlist edit and placement of the ECO on release 1.2's final database: the bypass, and the clear
# of the basis generator and of the estimate's valid bit with the clk_q domain
# The registers and nets are found by name and connection. Every new cell goes into free or filler
# sites next to its loads with one free site on each side, and no cell of the start database moves.

read_db $::env(ECO_ODB_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Queries
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "ECO: instance $name is not in the database"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc master_name { inst } {
  return [[$inst getMaster] getName]
}

proc is_sequential { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  return [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]
}

proc is_buffer { inst } {
  return [regexp {^BUF} [master_name $inst]]
}

proc is_inverter { inst } {
  return [regexp {^INV} [master_name $inst]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Logic input pins fed by NET through buffers and inverters, each with the polarity that it sees
# (1 = the value of NET, 0 = its inverse). Scan inputs are left out: they stay on the chain.
proc logic_sinks { net { polarity 1 } } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" } {
      continue
    }
    if { [is_buffer $inst] } {
      lappend sinks {*}[logic_sinks [output_net $inst] $polarity]
    } elseif { [is_inverter $inst] } {
      lappend sinks {*}[logic_sinks [output_net $inst] [expr { 1 - $polarity }]]
    } else {
      lappend sinks [list $iterm $polarity]
    }
  }
  return $sinks
}

# Registers and macros that an input pin reaches through combinational logic
proc reached_registers { iterm } {
  set seen [dict create]
  set found [dict create]
  set queue [list [$iterm getInst]]
  while { $queue != {} } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    if { [dict size $seen] > 20000 } {
      error "ECO: the fanout of [[$iterm getInst] getName] does not end"
    }
    set net [output_net $inst]
    if { $net == "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set next [$load getInst]
      if { [is_sequential $next] } {
        dict set found [$next getName] [[$load getMTerm] getName]
      } else {
        lappend queue $next
      }
    }
    foreach bterm [$net getBTerms] {
      dict set found "port:[$bterm getName]" 1
    }
  }
  return $found
}

# New objects
set new_cells {}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "ECO: net $name exists already"
  }
  return $net
}

proc new_cell { master name } {
  global new_cells
  set lib_master [[ord::get_db] findMaster $master]
  if { $lib_master == "NULL" } {
    error "ECO: cell $master is not in the libraries"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  if { $inst == "NULL" } {
    error "ECO: instance $name exists already"
  }
  lappend new_cells $inst
  return $inst
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# A gate with its output on a new net; inputs are pin net pairs
proc new_gate { master name inputs } {
  set inst [new_cell $master $name]
  foreach { pin net } $inputs {
    connect $inst $pin $net
  }
  set out [new_net ${name}_out]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $out
    }
  }
  return $out
}

# Copy of the gates between the leaf nets in LEAVES (a dict of old net name to new net) and the
# input pin ROOT. Gates off those paths are shared, and buffers on them are left out. Returns the
# net that takes ROOT's place.
proc clone_cone { root leaves prefix } {
  upvar #0 clone_map map
  set map [dict create]
  return [clone_net [$root getNet] $leaves $prefix 0]
}

proc clone_net { net leaves prefix depth } {
  upvar #0 clone_map map
  if { [dict exists $leaves [$net getName]] } {
    return [dict get $leaves [$net getName]]
  }
  if { [dict exists $map [$net getName]] } {
    return [dict get $map [$net getName]]
  }
  set iterm [driver $net]
  if { $iterm == "NULL" || $depth > 12 } {
    dict set map [$net getName] $net
    return $net
  }
  set inst [$iterm getInst]
  if { [is_sequential $inst] } {
    dict set map [$net getName] $net
    return $net
  }
  set inputs {}
  set changed 0
  foreach input [$inst getITerms] {
    if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
      continue
    }
    set copy [clone_net [$input getNet] $leaves $prefix [expr { $depth + 1 }]]
    if { $copy != [$input getNet] } {
      set changed 1
    }
    lappend inputs [[$input getMTerm] getName] $copy
  }
  if { !$changed } {
    set result $net
  } elseif { [is_buffer $inst] } {
    set result [lindex $inputs 1]
  } else {
    global clone_count
    incr clone_count
    set result [new_gate [master_name $inst] ${prefix}_$clone_count $inputs]
  }
  dict set map [$net getName] $result
  return $result
}
set clone_count 0

# Start objects
set freeze [find_inst {u_ingress.freeze_reg$_SDFFE_PN0P_}]
set word_0 [find_inst {u_ingress.bank_req_word\[40\]$_DFFE_PP_}]
set word_1 [find_inst {u_ingress.bank_req_word\[41\]$_DFFE_PP_}]
set state_1 [find_inst {u_ingress.state\[1\]$_SDFFE_PN0P_}]
set payload_1 [find_inst {u_ingress.rsp_payload\[1\]$_DFF_P_}]
set mix_valid [find_inst {u_nco_mixer.mix_valid$_SDFF_PN0_}]
set result_valid [find_inst {u_subtractor.result_valid$_SDFF_PN0_}]
set upstream_valid [find_inst {u_subtractor.upstream_valid$_SDFF_PN0_}]
set freeze_qn [pin_net $freeze QN]
set word_0_qn [pin_net $word_0 QN]
set word_1_qn [pin_net $word_1 QN]

# CONTROL select: the read-back of bit 0 passes the freeze request through an AND with it
set select "NULL"
foreach sink [logic_sinks $freeze_qn 0] {
  lassign $sink iterm polarity
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if { $polarity != 1 || ![regexp {^AO21} [master_name $inst]] || $pin ni {A1 A2} } {
    continue
  }
  if { ![dict exists [reached_registers $iterm] {u_ingress.rsp_payload\[0\]$_DFF_P_}] } {
    continue
  }
  set other [expr { $pin == "A1" ? "A2" : "A1" }]
  set select [pin_net $inst $other]
}
if { $select == "NULL" } {
  error "ECO: the CONTROL select of the register read-back was not found"
}
utl::info FLW 951 "CONTROL select: [$select getName]"

# Freeze request towards clk_f: the gate with the synchronised clk_q reset
set request_gate "NULL"
foreach sink [logic_sinks $freeze_qn 0] {
  lassign $sink iterm polarity
  if { $polarity == 0 && [regexp {^NOR2} [master_name [$iterm getInst]]] } {
    foreach name [dict keys [reached_registers $iterm]] {
      if { [string match {u_lms_update.*} $name] } {
        set request_gate [$iterm getInst]
      }
    }
  }
}
if { $request_gate == "NULL" } {
  error "ECO: the freeze request gate towards the LMS freeze control was not found"
}
set reset_term "NULL"
foreach iterm [$request_gate getITerms] {
  if { [$iterm isInputSignal] && [$iterm getNet] != $freeze_qn } {
    set reset_term [$iterm getNet]
  }
}
utl::info FLW 952 "freeze request gate [$request_gate getName], reset term [$reset_term getName]"

# RANGE compare of CONTROL: write data bit 1 is masked where the compare logic reads it
set compare_sinks {}
foreach sink [logic_sinks $word_1_qn 0] {
  lassign $sink iterm polarity
  set reached [reached_registers $iterm]
  if { ![dict exists $reached [$freeze getName]] } {
    continue
  }
  foreach name [dict keys $reached] {
    if { ![string match {u_ingress.*} $name] || [string match {u_ingress.bank_req_word*} $name] } {
      error "ECO: compare input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] also reaches $name"
    }
  }
  lappend compare_sinks $sink
}
if { $compare_sinks == {} } {
  error "ECO: no compare logic reads write data bit 1"
}
set masked_true ""
set masked_inverse ""
foreach sink $compare_sinks {
  lassign $sink iterm polarity
  if { $polarity == 1 } {
    if { $masked_true == "" } {
      set masked_true [new_gate NOR2x1_ASAP7_75t_L eco_range_mask [list A $word_1_qn B $select]]
    }
    connect [$iterm getInst] [[$iterm getMTerm] getName] $masked_true
  } else {
    if { $masked_inverse == "" } {
      set masked_inverse [new_gate OR2x2_ASAP7_75t_L eco_range_mask_n [list A $word_1_qn B $select]]
    }
    connect [$iterm getInst] [[$iterm getMTerm] getName] $masked_inverse
  }
  utl::info FLW 953 "RANGE compare input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] masked"
}

# Bypass register beside the freeze request, next in its chain
set bypass [new_cell [master_name $freeze] {u_ingress.bypass_reg$_SDFFE_PN0P_}]
set bypass_qn [new_net eco_bypass_qn]
connect $bypass QN $bypass_qn
connect $bypass CLK [pin_net $freeze CLK]
connect $bypass SE [pin_net $freeze SE]
set freeze_next {}
foreach iterm [$freeze_qn getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
    lappend freeze_next $iterm
  }
}
if { [llength $freeze_next] != 1 } {
  error "ECO: the freeze request drives [llength $freeze_next] scan inputs"
}
set chain_next [lindex $freeze_next 0]
connect [$chain_next getInst] SI $bypass_qn
connect $bypass SI $freeze_qn

# Its next state is the freeze request's with write data bit 1. Only the hold path of the register
# and the data input of its load multiplexer are copied. The load enable is shared: write data bit
# 0 reaches it too, through the DELAY and STEP compares, but it does not depend on that bit.
set hold_path [dict create]
proc on_hold_path { net qn depth } {
  upvar #0 hold_path found
  if { $net == $qn } {
    return 1
  }
  set iterm [driver $net]
  if { $iterm == "NULL" || $depth > 6 || [is_sequential [$iterm getInst]] } {
    return 0
  }
  set inst [$iterm getInst]
  if { [dict exists $found [$inst getName]] } {
    return [dict get $found [$inst getName]]
  }
  set result 0
  foreach input [$inst getITerms] {
    if { [$input isInputSignal] && [$input getNet] != "NULL" && [on_hold_path [$input getNet] $qn [expr { $depth + 1 }]] } {
      set result 1
    }
  }
  dict set found [$inst getName] $result
  return $result
}

# Net carrying the value of NET through buffers and inverters from the register output OLD_QN,
# copied from NEW_QN, or "" if NET is not such a chain
proc follow_chain { net old_qn new_qn prefix } {
  if { $net == $old_qn } {
    return $new_qn
  }
  set iterm [driver $net]
  if { $iterm == "NULL" } {
    return ""
  }
  set inst [$iterm getInst]
  if { ![is_buffer $inst] && ![is_inverter $inst] } {
    return ""
  }
  set input [pin_net $inst A]
  set copy [follow_chain $input $old_qn $new_qn $prefix]
  if { $copy == "" || [is_buffer $inst] } {
    return $copy
  }
  global clone_count
  incr clone_count
  return [new_gate [master_name $inst] ${prefix}_$clone_count [list A $copy]]
}

proc copy_hold_path { net } {
  global freeze_qn bypass_qn word_0_qn word_1_qn
  upvar #0 hold_path found
  upvar #0 hold_copies copies
  if { $net == $freeze_qn } {
    return $bypass_qn
  }
  if { [dict exists $copies [$net getName]] } {
    return [dict get $copies [$net getName]]
  }
  set inst [[driver $net] getInst]
  set inputs {}
  foreach input [$inst getITerms] {
    if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
      continue
    }
    set source [$input getNet]
    set source_inst [expr { [driver $source] == "NULL" ? "" : [[driver $source] getInst] }]
    if { $source == $freeze_qn || ($source_inst != "" && [dict exists $found [$source_inst getName]] \
                                   && [dict get $found [$source_inst getName]]) } {
      set copy [copy_hold_path $source]
    } else {
      set copy [follow_chain $source $word_0_qn $word_1_qn eco_bypass_next]
      if { $copy == "" } {
        set copy $source
      }
    }
    lappend inputs [[$input getMTerm] getName] $copy
  }
  if { [is_buffer $inst] } {
    set result [lindex $inputs 1]
  } else {
    global clone_count
    incr clone_count
    set result [new_gate [master_name $inst] eco_bypass_next_$clone_count $inputs]
  }
  dict set copies [$net getName] $result
  return $result
}
set hold_copies [dict create]
set freeze_d [pin_net $freeze D]
if { ![on_hold_path $freeze_d $freeze_qn 0] } {
  error "ECO: the freeze request's next state does not hold its value"
}
connect $bypass D [copy_hold_path $freeze_d]

# Bypass towards clk_f, inverted, through the clk_q reset as the freeze request
set bypass_n [new_gate OR2x2_ASAP7_75t_L eco_bypass_request_n [list A $bypass_qn B $reset_term]]

# Capture register beside the subtractor, with the clk_f reset as its neighbours
set output_registers {}
foreach inst [$block getInsts] {
  if { [regexp {^u_subtractor\.(cancel_[iq]\\\[[0-9]+\\\]|res_valid|result_valid)\$} [$inst getName]] } {
    lappend output_registers $inst
  }
}
if { [llength $output_registers] != 30 } {
  error "ECO: found [llength $output_registers] subtractor output registers, not 30"
}
set capture [new_cell [master_name $result_valid] {u_subtractor.bypass_capture$_SDFF_PN0_}]
set capture_qn [new_net eco_capture_qn]
connect $capture QN $capture_qn
set leaves [dict create [[pin_net $upstream_valid QN] getName] $bypass_n]
connect $capture D [clone_cone [$result_valid findITerm D] $leaves eco_capture_next]

# Estimate valid bit of the subtractor: (not mix_valid) or capture
set mix_qn [pin_net $mix_valid QN]
set estimate_loads {}
foreach iterm [$mix_qn getITerms] {
  if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "SI" } {
    continue
  }
  foreach name [dict keys [reached_registers $iterm]] {
    if { ![string match {u_subtractor.*} $name] } {
      error "ECO: the estimate valid bit also reaches $name"
    }
  }
  lappend estimate_loads $iterm
}
set capture_true [new_gate INVx1_ASAP7_75t_L eco_capture_true [list A $capture_qn]]
set estimate_n [new_gate OR2x2_ASAP7_75t_L eco_estimate_valid_n [list A $mix_qn B $capture_true]]
foreach iterm $estimate_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $estimate_n
  utl::info FLW 954 "estimate valid load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] gated"
}

# Read-back of bit 1 while the parser is outside WAIT_BANK and RESPOND (state bit 1 low)
set bypass_true [new_gate INVx1_ASAP7_75t_L eco_bypass_true [list A $bypass_qn]]
set payload_d [pin_net $payload_1 D]
set read_back [new_gate AO31x2_ASAP7_75t_L eco_read_back \
  [list A1 [pin_net $state_1 QN] A2 $select A3 $bypass_true B $payload_d]]
connect $payload_1 D $read_back

# Placement
source [file join [file dirname [info script]] place_cells.tcl]
place_cells_setup

# The registers first, each beside the neighbour whose clock leaf it shares, then the gates
lassign [$freeze getLocation] x y
place_near $bypass $x $y
set sum_x 0
set sum_y 0
foreach iterm $estimate_loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set x [expr { $sum_x / [llength $estimate_loads] }]
set y [expr { $sum_y / [llength $estimate_loads] }]
set nearest ""
set nearest_distance 1e18
foreach register $output_registers {
  lassign [$register getLocation] rx ry
  set distance [expr { abs($rx - $x) + abs($ry - $y) }]
  if { $distance < $nearest_distance } {
    set nearest $register
    set nearest_distance $distance
  }
}
lassign [$nearest getLocation] x y
place_near $capture $x $y

# Capture register in its neighbour's clock leaf and chain
connect $capture CLK [pin_net $nearest CLK]
connect $capture SE [pin_net $nearest SE]
set nearest_qn [pin_net $nearest QN]
set nearest_next {}
foreach iterm [$nearest_qn getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  if { $pin == "SI" || ($pin == "D" && [string match DLL* [master_name [$iterm getInst]]]) } {
    lappend nearest_next $iterm
  }
}
set capture_next [lindex $nearest_next 0]
connect [$capture_next getInst] [[$capture_next getMTerm] getName] $capture_qn
connect $capture SI $nearest_qn

foreach inst $new_cells {
  if { [$inst getPlacementStatus] == "NONE" } {
    lassign [connected_centre $inst] x y
    place_near $inst $x $y
  }
}

# Nets of the synchronised clk_q reset behind buffers and inverters, each as net, polarity (1 for
# rst_q_sync_n, 0 for its inverse) and the place of its driver
proc reset_tree { net polarity } {
  set nets [list [list $net $polarity [[driver $net] getInst]]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend nets {*}[reset_tree [output_net $inst] $polarity]
    } elseif { [is_inverter $inst] } {
      lappend nets {*}[reset_tree [output_net $inst] [expr { 1 - $polarity }]]
    }
  }
  return $nets
}

proc nearest_reset { x y } {
  global reset_nets
  set best ""
  set best_distance 1e18
  foreach entry $reset_nets {
    lassign [[lindex $entry 2] getLocation] nx ny
    set distance [expr { abs($nx - $x) + abs($ny - $y) }]
    if { $distance < $best_distance } {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

# A new rst_q_sync_n net near X Y, driven from SOURCE of POLARITY through a buffer or an inverter
proc reset_buffer { name source polarity x y { size 2 } } {
  set master [expr { $polarity ? "BUFx${size}_ASAP7_75t_L" : "INVx${size}_ASAP7_75t_L" }]
  set inst [new_cell $master $name]
  connect $inst A $source
  set out [new_net ${name}_out]
  connect $inst Y $out
  place_near $inst $x $y
  return $out
}

set reset_sync [find_inst {u_clock_reset.u_rst_q_sync.sync_stage\[2\]$_DFF_PN0_}]
set reset_nets [reset_tree [pin_net $reset_sync QN] 0]
utl::info FLW 958 "clk_q reset tree of [llength $reset_nets] nets"

# Basis generator registers, in groups of at most 16 by place, each group with a reset leaf of its own
set basis_registers {}
foreach inst [$block getInsts] {
  if { [regexp {^u_basis_gen\.(s1_|s2_|basis_word)} [$inst getName]] && [is_sequential $inst] } {
    lappend basis_registers $inst
  }
}
if { [llength $basis_registers] < 150 } {
  error "ECO: found [llength $basis_registers] basis generator registers"
}

proc split_by_place { registers } {
  if { [llength $registers] <= 16 } {
    return [list $registers]
  }
  set xs [lmap inst $registers { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $registers { lindex [$inst getLocation] 1 }]
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $spread_x >= $spread_y ? 0 : 1 }]
  set keyed [lmap inst $registers { list [lindex [$inst getLocation] $axis] [$inst getName] $inst }]
  set sorted [lmap entry [lsort -index 0 -integer [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $half - 1 }]]] \
    [split_by_place [lrange $sorted $half end]]]
}

# One root at the middle of the basis registers feeds the leaves, so the reset tree takes one load
set sum_x 0
set sum_y 0
foreach register $basis_registers {
  lassign [$register getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr { $sum_x / [llength $basis_registers] }]
set centre_y [expr { $sum_y / [llength $basis_registers] }]
lassign [nearest_reset $centre_x $centre_y] net polarity
set root [reset_buffer eco_basis_reset_root $net $polarity $centre_x $centre_y [expr { $polarity ? 4 : 3 }]]

set group_index 0
set clear_index 0
foreach group [split_by_place $basis_registers] {
  incr group_index
  set sum_x 0
  set sum_y 0
  foreach register $group {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr { $sum_x / [llength $group] }]
  set centre_y [expr { $sum_y / [llength $group] }]
  set leaf [reset_buffer eco_basis_reset_$group_index $root 1 $centre_x $centre_y]
  foreach register $group {
    incr clear_index
    set clear [new_cell AND2x2_ASAP7_75t_L eco_basis_clear_$clear_index]
    connect $clear A [pin_net $register D]
    connect $clear B $leaf
    set next [new_net [$clear getName]_out]
    connect $clear Y $next
    connect $register D $next
    lassign [$register getLocation] x y
    place_near $clear $x $y
  }
}
utl::info FLW 959 "[llength $basis_registers] basis generator registers clear with the clk_q domain, $group_index reset leaves"

# Estimate valid bit of the commutator: also low while the clk_q domain is in reset
set estimate_valid [find_inst {u_interp_stage2.est_valid$_SDFF_PN0_}]
lassign [$estimate_valid getLocation] x y
lassign [nearest_reset $x $y] net polarity
set leaf [reset_buffer eco_estimate_reset $net $polarity $x $y]
set gate [new_cell AND2x2_ASAP7_75t_L eco_estimate_clear]
connect $gate A [pin_net $estimate_valid D]
connect $gate B $leaf
set next [new_net eco_estimate_clear_out]
connect $gate Y $next
connect $estimate_valid D $next
place_near $gate $x $y
global_connect

# Reports
set report [open $::env(ECO_CELLS) w]
puts $report "# Cells added by the ECO: name, cell, x and y of the lower left corner (um)"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%-44s %-22s %8.3f %8.3f" [$inst getName] [master_name $inst] \
    [expr { double($x) / $units }] [expr { double($y) / $units }]]
}
close $report
set chain_file [open $::env(ECO_CHAIN_NEIGHBOURS) w]
puts $chain_file "[$freeze getName] [$bypass getName]"
puts $chain_file "[$nearest getName] [$capture getName]"
close $chain_file
utl::info FLW 955 "[llength $new_cells] cells added; capture register beside [$nearest getName]"
write_db $::env(ECO_ODB_OUT)
