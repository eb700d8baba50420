# THE ECO'S DETAILED ROUTE IN A SESSION OF ITS OWN
# flow/route_eco.tcl writes the database of each ECO route, with the
# changed nets' wires removed and their guides from the incremental global
# route, to ECO_ROUTE_DB; this session reads it, runs the detailed router
# with the route step's arguments (ECO_ROUTE_ARGS) and writes to
# ECO_ROUTE_WIRES what the ECO's session must take over: each block via
# that the router made, and the wire of each net that the router routed or
# changed. The ECO's session writes those wires into its own database and
# itself runs no detailed route (flow/eco_step.tcl).
#
# Read from a stored database, the router loses the point after a path's
# first point of extension 0, which it writes at pins on the die and SRAM
# edges (run 012). A net whose wire comes back as the wire that it read,
# less some of its points, is therefore not written: the route step's
# session keeps that net's wire as it was. Every other changed wire is.
# The trunk restore step keeps such nets the same way (trial tr11 on run
# 029's route step database: 5 such nets, written back as they were).
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl

read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

proc eco_session_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# A wire's opcodes without the junction numbers, which shift when a point
# is left out.
proc eco_session_plain {ops} {
  set plain {}
  foreach op $ops {
    switch -- [lindex $op 0] {
      point - point_ext - via - tech_via { lappend plain [lrange $op 0 end-1] }
      junction { lappend plain [lreplace $op 2 2] }
      default { lappend plain $op }
    }
  }
  return $plain
}

# 1 if the opcodes NEW are those of OLD with some left out.
proc eco_session_subset {new old} {
  set new [eco_session_plain $new]
  set old [eco_session_plain $old]
  set i 0
  set count [llength $new]
  foreach op $old {
    if {$i < $count && [lindex $new $i] eq $op} {
      incr i
    }
  }
  return [expr {$i == $count && [llength $new] < [llength $old]}]
}

# THE TRUNKS STAY AS THEY ARE
# The router that reads a trunk it has routed again in an earlier session
# may not route it once more: in run 035 the first ECO round's route took
# parts of net16137 and net16138 up and routed them again, and the antenna
# route that read that database stopped with DRT-0206 (net16137, 5 pins
# not visited); trial tr30 stopped the same way on net16138. Trunks are
# the trunk route's (flow/trunk_route.tcl) and the trunk restore step's,
# so in this session each trunk net becomes routing obstructions of its
# wire's shapes, Metal4 and Metal5 widened by the trunk's spacing less the
# layer's own (0.42 um against the layer's minimum), cuts as they are,
# and the net is taken off its cells' pins, so that the router neither
# routes it nor comes nearer than the trunk rule allows. The route step's session
# keeps its trunks.
source $::env(FLOW_SCRIPTS)/trunk_route.tcl

proc eco_session_cut_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    switch -- $op {
      1 - 2 - 3 { set last [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1] }
      4 { set last [lrange [$decoder getPoint] 0 1] }
      5 { set last [lrange [$decoder getPoint_ext] 0 1] }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
      12 { break }
    }
  }
  return $boxes
}

set trunk_space [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
set held {}
dict for {name net} [trunk_route_nets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set shapes [concat [trunk_wire_boxes [$net getWire]] [eco_session_cut_boxes [$net getWire]]]
  foreach box $shapes {
    lassign $box layer x1 y1 x2 y2
    set grow 0
    if {[$layer getName] in {Metal4 Metal5}} {
      set grow [expr {max(0, $trunk_space - [$layer getSpacing])}]
    }
    odb::dbObstruction_create $block $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
      [expr {$x2 + $grow}] [expr {$y2 + $grow}]
  }
  # The marks that hold the trunks in the repair are taken off in this
  # session only.
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
  }
  # A port's net keeps its port, with no wire, guide or other pin: the
  # router stopped with signal 11 on a port without a net
  # (TopLayerBTermHandler::processBTermsAboveTopLayer, trial tr37), and
  # with DRT-0222 on a port that its net's guides did not reach.
  if {[llength [$net getBTerms]]} {
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
  } else {
    odb::dbNet_destroy $net
  }
  lappend held "$name ([llength $shapes] shapes)"
}
utl::info FLW 1065 "ECO route session: [llength $held] trunk nets held as obstructions: $held"

set before {}
foreach net [eco_session_nets $block] {
  if {[$net getWire] ne "NULL"} {
    dict set before [$net getName] [trunk_wire_ops [$net getWire]]
  }
}
set vias {}
foreach via [$block getVias] {
  dict set vias [$via getName] 1
}

detailed_route {*}$::env(ECO_ROUTE_ARGS)

set exported {}
set channel [open $::env(ECO_ROUTE_WIRES) w]
foreach via [$block getVias] {
  if {[dict exists $vias [$via getName]]} {
    continue
  }
  set boxes [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  puts $channel [list via [$via getName] $boxes]
}
set routed 0
set changed 0
set kept {}
set lost {}
set edge {}
foreach net [eco_session_nets $block] {
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    if {[dict exists $before $name]} {
      lappend lost $name
    }
    continue
  }
  set ops [trunk_wire_ops [$net getWire]]
  if {![dict exists $before $name]} {
    incr routed
  } elseif {$ops eq [dict get $before $name]} {
    continue
  } elseif {[eco_session_subset $ops [dict get $before $name]]} {
    lappend kept $net
    continue
  } else {
    incr changed
    # A changed net whose wire had a point of extension 0 that the new
    # wire lacks may have lost a piece at a die or SRAM edge pin.
    set plain [eco_session_plain $ops]
    foreach op [eco_session_plain [dict get $before $name]] {
      if {[lindex $op 0] eq "point_ext" && [lindex $op 3] == 0 && $op ni $plain} {
        lappend edge $name
        break
      }
    }
  }
  puts $channel [list wire $name $ops]
  lappend exported $net
}
close $channel

# The router did not see what it left out of a kept net's wire, and may
# have routed another net there. Each shape that a kept net gets back is
# checked against the shapes of the wires written, at the layer's minimum
# spacing; a shape too near is reported (FLW-1063) and left to sign-off's
# drc check.
set near {}
set written {}
if {[llength $kept]} {
  foreach other $exported {
    foreach shape [trunk_wire_boxes [$other getWire]] {
      lappend written [list [$other getName] {*}$shape]
    }
  }
}
foreach net $kept {
  set shown {}
  foreach box [trunk_wire_boxes [$net getWire]] {
    dict set shown $box 1
  }
  trunk_wire_write $net [dict get $before [$net getName]]
  foreach box [trunk_wire_boxes [$net getWire]] {
    if {[dict exists $shown $box]} {
      continue
    }
    lassign $box layer x1 y1 x2 y2
    set space [$layer getSpacing]
    foreach shape $written {
      lassign $shape other olayer ox1 oy1 ox2 oy2
      if {$olayer eq $layer && $ox1 < $x2 + $space && $ox2 > $x1 - $space &&
          $oy1 < $y2 + $space && $oy2 > $y1 - $space} {
        lappend near "[$net getName] and $other on [$layer getName] at ($x1 $y1)"
      }
    }
  }
}
if {[llength $near]} {
  utl::warn FLW 1063 "ECO route session: [llength $near] shapes of kept nets near the wires written, left to sign-off's drc check: [lrange $near 0 9]"
}
if {[llength $edge]} {
  utl::warn FLW 1064 "ECO route session: [llength $edge] changed nets without a point of extension 0 that they had, left to sign-off's routing and lvs checks: [lrange $edge 0 9]"
}
if {[llength $lost]} {
  utl::error FLW 1058 "ECO route session: [llength $lost] nets lost their wires in the route, first [lrange $lost 0 9]."
}
utl::info FLW 1059 "ECO route session: $routed nets routed, $changed routed nets changed, [llength $kept] nets read without some points and kept as they were."
