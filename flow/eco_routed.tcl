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
}
