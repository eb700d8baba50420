# NO ROUTE ON A RESERVED METAL5 LINE
# Every fourth Metal5 track, on the centre lines y = 1.68 k um from the
# die's bottom edge, belongs to the modem (flow/tracks.tcl). A routed shape
# on Metal5 needs half the minimum Metal5 width plus its own spacing to each
# line, measured as make check-rules measures it. Each route of the flow
# is followed by this test, and a shape too near a line stops the flow
# (FLW-1071): the ECO's route sessions (flow/eco_route_session.tcl), the
# ECO's and the restore step's routes (eco_check_routed), and the route
# step's database when the fill step reads it (flow/route_eco.tcl).
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl

# The clearance from the nearest line to the nearer edge of a shape from
# Y1 to Y2, negative where a line crosses it, and that line.
proc reserved_line_clearance {y1 y2 bottom pitch count} {
  set k [expr {($y1 - $bottom) / $pitch}]
  set below [expr {$bottom + $k * $pitch}]
  set above [expr {$below + $pitch}]
  if {$above <= $y2 && $k + 1 < $count} {
    return [list [expr {-min($y2 - $above, $above - $y1)}] $above]
  }
  if {$y1 - $below <= $above - $y2 || $k + 1 >= $count} {
    return [list [expr {$y1 - $below}] $below]
  }
  return [list [expr {$above - $y2}] $above]
}

# The Metal5 shapes of the nets' wires (every net of the block when NETS is
# empty) that come too near a reserved line, as text.
proc reserved_line_misses {{nets {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set pitch [expr {round(1.68 * $dbu)}]
  set bottom [$die yMin]
  set count [expr {[$die dy] / $pitch + 1}]
  set half [expr {[$metal5 getWidth] / 2}]
  if {![llength $nets]} {
    set nets [$block getNets]
  }
  set misses {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [trunk_wire_boxes $wire] {
      lassign $box layer x1 y1 x2 y2
      if {$layer ne $metal5} {
        continue
      }
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set needed [expr {$half + [$metal5 getSpacing $width [expr {$x2 - $x1}]]}]
      lassign [reserved_line_clearance $y1 $y2 $bottom $pitch $count] clearance line
      if {$clearance < $needed} {
        lappend misses [format "%s (%.3f %.3f)-(%.3f %.3f) %.3f um from the line at y = %.2f um, %.3f um needed" \
                          [$net getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                          [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
                          [expr {$clearance / double($dbu)}] [expr {$line / double($dbu)}] [expr {$needed / double($dbu)}]]
      }
    }
  }
  return $misses
}

proc reserved_line_check {where {nets {}}} {
  set misses [reserved_line_misses $nets]
  if {[llength $misses]} {
    utl::error FLW 1071 "$where: [llength $misses] routed shapes on or too near a reserved Metal5 line, first [lrange $misses 0 4]."
  }
  utl::info FLW 1072 "$where: no routed shape on a reserved Metal5 line."
}

# NO METAL5 OVER THE MACROS
# The SRAMs block Metal1 to Metal4, so a Metal5 wire over an SRAM reaches
# Metal4 only on a track that lies clear of the SRAM: a Via4's Metal4
# landing (0.145 um from the track) needs the SRAM obstruction's Metal4
# spacing (0.21 um), so a track takes a via only 0.355 um or more from the
# SRAM's outline, taken here as 0.5 um. From any track nearer or over the
# SRAM, the way to Metal4 runs on Metal5 against the track direction, and
# crosses a reserved line (flow/tracks.tcl) wherever one lies between that
# track and the nearest track that takes a via. Each SRAM therefore gets a
# Metal5 routing obstruction over its width, from the first reserved line
# above the highest track below it that takes a via, to the last reserved
# line below the lowest track above it that takes a via. The tracks between
# such a via-taking track and that line stay open: they reach it without
# crossing a line. flow/pre_global_route.tcl sets the obstructions
# before the global route, and they stay in the database for the detailed
# route and the ECO.
proc no_metal5_over_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set track [expr {round(0.42 * $dbu)}]
  set pitch [expr {4 * $track}]
  set clear [expr {round(0.5 * $dbu)}]
  set bottom [$die yMin]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    # Highest Metal5 track (not a line) at least CLEAR below the bottom
    # edge; the obstruction starts at the first line above it.
    set y [expr {$bottom + (([$box yMin] - $clear - $bottom) / $track) * $track}]
    if {($y - $bottom) % $pitch == 0} {
      incr y -$track
    }
    set low [expr {$bottom + (($y - $bottom) / $pitch + 1) * $pitch}]
    # Lowest track at least CLEAR above the top edge; the obstruction ends
    # at the last line below it.
    set y [expr {$bottom + (([$box yMax] + $clear - $bottom + $track - 1) / $track) * $track}]
    if {($y - $bottom) % $pitch == 0} {
      incr y $track
    }
    set high [expr {$bottom + (($y - $bottom) / $pitch) * $pitch}]
    set low [expr {max($low, [$die yMin])}]
    set high [expr {min($high, [$die yMax])}]
    odb::dbObstruction_create $block $metal5 [$box xMin] $low [$box xMax] $high
    utl::info FLW 1073 [format "Metal5 routing obstruction over %s: x %.2f to %.2f um, y %.2f to %.2f um." \
                          [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                          [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    incr count
  }
  return $count
}
