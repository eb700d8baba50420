# flow/reserved_lines.tcl: no routed shape on a reserved Metal5 line.
source $::env(FLOW_SCRIPTS)/reserved_lines.tcl

# NETS WITHOUT WIRES
# Every signal net with two or more pins must have a wire once the ECO's
# detailed route has run. In run 017 the antenna repair shared each round's
# incremental route with the timing repair, and the router then left the
# repair's new nets without wires (117 after the first round, 127 at the
# end), which the extraction read as bare pins; the flow stopped only
# after the ECO, at its check of an unrouted design.
proc eco_unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc eco_check_routed {} {
  set names [eco_unrouted_nets]
  if {[llength $names]} {
    utl::error FLW 984 "ECO: [llength $names] nets without wires after detailed routing, first [lrange $names 0 9]."
  }
  reserved_line_check "ECO route"
}

# The ECO's detailed route (the route step's arguments, ::all_args), and
# the incremental global route of the ECO and of the trunk restore.
proc eco_route {} {
  detailed_route {*}$::all_args
  eco_check_routed
}

# NETS WITHOUT GUIDES
# In run 022's first round the incremental global route gave one net of the
# repair no guide: net17326, from a sg13g2_buf_8 that repair_design added
# for capacitance to three fanout buffers, two of them new in the same
# round. The detailed route then left it without a wire, and the ECO
# stopped (FLW-0984); the trial of that round on its stored database
# (scripts/eco_trial.tcl) gave the same net, the only one of 88,278 without
# guides. Taking the driver's pin off and putting it back did not bring the
# net into a second incremental global route (trial t22b), while the same
# pins on a new net were routed at once (22 guides, trial t22x). After each
# global route of the ECO, every signal net of two or more pins that has
# neither a wire nor guides therefore moves to a new net of the same name
# and type, routed in a second global route; a net still without guides
# stops the ECO.
#
# The ECO's global routes are whole, not incremental. In the fill step's
# session (flow/eco_step.tcl) the setup repair of run 035's first round,
# with an incremental global route started, stopped with GRT-0703 (no
# segment of the routing connects to the pin position), also after a
# whole global route in that session first (trial tr36); without the
# incremental route the same repair went on (trial tr36b), and a whole
# global route after the edits gives the changed nets their guides. Only
# nets without wires are routed in detail, so the other nets' new guides
# are not used.
proc eco_unguided_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

proc eco_end_global_route {} {
  global_route -congestion_iterations 30 -allow_congestion
  set missing [eco_unguided_nets]
  if {![llength $missing]} {
    return
  }
  utl::warn FLW 1008 "ECO: [llength $missing] nets without guides after the global route, first [lmap net [lrange $missing 0 4] {$net getName}]; routed again."
  set block [ord::get_db_block]
  foreach net $missing {
    set name [$net getName]
    set fresh [odb::dbNet_create $block ${name}_eco]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
  global_route -congestion_iterations 30 -allow_congestion
  set missing [eco_unguided_nets]
  if {[llength $missing]} {
    utl::error FLW 1009 "ECO: [llength $missing] nets still without guides, first [lmap net [lrange $missing 0 4] {$net getName}]."
  }
}
