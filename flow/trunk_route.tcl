# TRUNKS ROUTED FIRST
# The router gives the trunks no priority: where another net reached the
# Metal4 and Metal5 tracks above a trunk pin first, the trunk left its
# layers on Metal3 (run 012: three pieces of 5.96 to 7.40 um at two gates'
# CLK pins and a jog; trial r13f: 4.04 um at the root's output and 9.32 um
# at a trunk buffer). Before the main route, every other signal net is
# marked special, which the router leaves alone, and the router routes the
# trunks on an empty level. The router reads no guide of a net that it
# does not route (DRT-0218), so those nets' guides are kept aside and made
# again with the marks taken off, and the main route then routes every
# other net around the trunks' wires, which it keeps.
#
# A trunk is found as scripts/check_rules.tcl finds it: from the clock
# port's net through buffers to the clock gates' CLK pins and the taps.
# The taps of a clock port as flow/clock_trunks.tcl names them: PORT_tap,
# or PORT_rN_tap for each region of the ungated sinks.
proc trunk_taps {block port} {
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp "^${port}(_r\[0-9\]+)?_tap\$" [$inst getName]]} {
      lappend taps $inst
    }
  }
  return $taps
}

proc trunk_route_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set ::trunk_diodes {}
  foreach port {clk_core clk_cfg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 990 "Trunks: clock port $port has no net."
    }
    set taps [trunk_taps $block $port]
    if {![llength $taps]} {
      utl::error FLW 991 "Trunks: no tap of $port found."
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$inst in $taps || [string match sg13g2_slgcp_* $master]} {
          continue
        }
        # An antenna diode of the router's or the ECO's antenna repair is
        # noted (::trunk_diodes); the trunk restore step takes it off.
        if {$master eq "sg13g2_antennanp"} {
          dict lappend ::trunk_diodes [$net getName] $inst
          continue
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
          utl::error FLW 992 "Trunks: [$net getName] drives [$inst getName] ($master)."
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# The clock ports' own nets (port to root buffer, a via stack under the
# port's track) are left to the main route: routed in this pass, without
# the router's pin access, their wires named neither the port nor the
# root's input, and the extraction wrote them with no connection, which
# stopped run 015 (STA-1670 in the ECO's first SPEF).
proc trunk_route {arguments} {
  set trunks {}
  dict for {name net} [trunk_route_nets] {
    if {![llength [$net getBTerms]]} {
      dict set trunks $name $net
    }
  }
  set marked {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[dict exists $trunks [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $net setSpecial
    lappend marked $net $guides
  }
  utl::info FLW 993 "Trunks: routing [dict size $trunks] trunk nets alone, [expr {[llength $marked] / 2}] nets held back."
  detailed_route {*}$arguments
  foreach {net guides} $marked {
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer box congested term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsConnectedToTerm $term
      $copy setIsJumper $jumper
    }
  }
  set unrouted {}
  dict for {name net} $trunks {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 994 "Trunks: not routed: $unrouted"
  }
  utl::info FLW 995 "Trunks: [dict size $trunks] trunk nets routed."
}

# TRUNK BUFFERS FACING THEIR TRUNK
# The tree builder's long-wire repair puts buffers on the clk_core trunk in
# whatever orientation their row gives. In trial r13f, max_length16034
# (sg13g2_buf_16, input A at its east end) took its trunk from the west and
# drove it on to the east, so the input wire crossed the cell to A and the
# output left X over it: routed alone, the output still ran 5.0 um on Metal3
# along the cell. Each trunk buffer is therefore mirrored in place, where
# needed, so that A faces its driver and X the loads of its output. The
# footprint and the padding stay as they were. The legalizer turns a cell
# back to its row's orientation (a first trial's guides then met pins that
# had moved back), so every trunk buffer is made FIRM here and keeps its
# place and orientation through the later legalizations.
proc trunk_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc trunk_orient_buffers {} {
  set block [ord::get_db_block]
  set mirrored 0
  set buffers 0
  dict for {name net} [trunk_route_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      set source [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    } else {
      set source [trunk_pin_centre $driver]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] || [string match *_root [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [trunk_pin_centre $load]
        }
      }
      if {![llength $loads]} {
        continue
      }
      incr buffers
      set sink_x [expr {[tcl::mathop::+ {*}[lmap point $loads { lindex $point 0 }]] / [llength $loads]}]
      set flow [expr {$sink_x - [lindex $source 0]}]
      set a_x [lindex [trunk_pin_centre $iterm] 0]
      set x_x [lindex [trunk_pin_centre $output] 0]
      if {($a_x - $x_x) * $flow > 0} {
        set location [$inst getLocation]
        set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr mirrored
        utl::info FLW 996 "Trunks: [$inst getName] mirrored to $orient, input towards its driver."
      }
      $inst setPlacementStatus FIRM
    }
  }
  utl::info FLW 997 "Trunks: $mirrored of $buffers trunk buffers mirrored."
}

# TRUNK PINS CLEAR OF THE GRID'S VIA COLUMNS
# Where a TopMetal1 strap crosses a row's Metal1 rails, the grid's via
# stack leaves a Metal4 pad 1.44 um wide at every rail, a column of pads
# every 3.78 um up the strap. A trunk's Metal4 run at 0.40 um width and
# 0.42 um spacing cannot pass through that column, so a trunk pin inside
# it is reached by a Metal3 jog from a run beside the column. In runs 020
# and 021 the only two trunk pins inside a column were the two jogs over
# the rule: u_cg_output's CLK (pin at x 1626.70 um, column 1625.31 to
# 1626.75 um, 2.60 um jog) and u_cg_corr's CLK (2.12 um); the five pins
# clear of every column had no jog. Each gate, tap and trunk buffer whose
# trunk pin lies within 1.0 um of a column's edge (half the trunk width,
# its spacing and half a Metal4 pitch, rounded up) moves along its row by
# the fewest sites that clear it, and is made FIRM so that the later
# legalizations keep it there. The root stays under its port.
proc trunk_pin_columns {block} {
  set columns {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal4"} {
          continue
        }
        lappend columns [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  if {![llength $columns]} {
    utl::error FLW 1012 "Trunk pins: the grid has no Metal4 shape."
  }
  return $columns
}

# The pads that block a trunk pin at x, y: within the clearance in x and
# within 30 um in y, as far as a run along the column would pass them.
proc trunk_pin_blocked {columns x y clearance} {
  foreach column $columns {
    lassign $column x0 x1 y0 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y1 > $y - 30000 && $y0 < $y + 30000} {
      return 1
    }
  }
  return 0
}

proc trunk_clear_columns {} {
  set block [ord::get_db_block]
  set clearance [expr {int(1.0 * [$block getDbUnitsPerMicron])}]
  set columns [trunk_pin_columns $block]
  # Each instance on a trunk and its pins on trunk nets.
  set pins {}
  dict for {name net} [trunk_route_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match *_root [$inst getName]]} {
        continue
      }
      dict lappend pins [$inst getName] $iterm
    }
  }
  # Cells that the legalizer does not move, which a moved cell must not meet.
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      set box [$inst getBBox]
      lappend fixed [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  dict for {name iterms} $pins {
    set inst [$block findInst $name]
    set centres {}
    foreach iterm $iterms {
      lassign [trunk_pin_centre $iterm] x y
      lappend centres [list [expr {round($x)}] [expr {round($y)}]]
    }
    set blocked 0
    foreach centre $centres {
      if {[trunk_pin_blocked $columns {*}$centre $clearance]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set box [$inst getBBox]
    set row_found ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
        set row_found $row
      }
    }
    if {$row_found eq ""} {
      utl::error FLW 1013 "Trunk pins: $name lies in no row."
    }
    set row_box [$row_found getBBox]
    set site [[$row_found getSite] getWidth]
    set shift ""
    for {set step 1} {$step <= 20 && $shift eq ""} {incr step} {
      foreach sign {-1 1} {
        set dx [expr {$sign * $step * $site}]
        if {[$box xMin] + $dx < [$row_box xMin] || [$box xMax] + $dx > [$row_box xMax]} {
          continue
        }
        set clear 1
        foreach other $fixed {
          lassign $other other_name x0_other y0_other x1_other y1_other
          if {$other_name ne $name && [$box xMin] + $dx < $x1_other && [$box xMax] + $dx > $x0_other \
                && [$box yMin] < $y1_other && [$box yMax] > $y0_other} {
            set clear 0
          }
        }
        foreach centre $centres {
          lassign $centre x y
          if {[trunk_pin_blocked $columns [expr {$x + $dx}] $y $clearance]} {
            set clear 0
          }
        }
        if {$clear} {
          set shift $dx
          break
        }
      }
    }
    if {$shift eq ""} {
      utl::error FLW 1014 "Trunk pins: no place within 20 sites clears $name of the grid's via columns."
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x0 + $shift}] $y0
    $inst setPlacementStatus FIRM
    incr moved
    utl::info FLW 1015 "Trunk pins: $name moved [format %.2f [expr {double($shift) / [$block getDbUnitsPerMicron]}]] um, clear of the grid's via columns."
  }
  utl::info FLW 1016 "Trunk pins: $moved of [dict size $pins] trunk cells moved clear of the grid's via columns."
  return $moved
}

# The pieces of a wire off its vias, as make check-rules reads them (the
# same decoding as its wire_shapes): each segment, at its width (a rule's
# where the path has one) and with its extensions, and each patch, as
# {layer_name kind x1 y1 x2 y2 bx1 by1 bx2 by2}: kind segment or patch,
# the centre line (a patch: its box) and the box, in database units.
# Every length limit on trunk pieces is taken on the box.
proc trunk_wire_pieces {wire} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last ""
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last ""
        if {$op != 0} {
          lassign [$wire getCoord [$decoder getJunctionValue]] x y
          set last [list $x $y [expr {$width / 2}]]
        }
        if {$op == 3} {
          set layer ""
        }
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set point [list $x $y [expr {$width / 2}]]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 2]
        }
        if {$last ne "" && $layer ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
          lassign $last xa ya ea
          lassign $point xb yb eb
          set half [expr {$width / 2}]
          if {$ya == $yb} {
            if {$xa > $xb} { lassign [list $xb $eb $xa $ea] xa ea xb eb }
            set box [list [expr {$xa - $ea}] [expr {$ya - $half}] [expr {$xb + $eb}] [expr {$ya + $half}]]
          } else {
            if {$ya > $yb} { lassign [list $yb $eb $ya $ea] ya ea yb eb }
            set box [list [expr {$xa - $half}] [expr {$ya - $ea}] [expr {$xa + $half}] [expr {$yb + $eb}]]
          }
          lappend pieces [list [$layer getName] segment {*}[lrange $last 0 1] {*}[lrange $point 0 1] {*}$box]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      }
      8 {
        set id [$decoder getJunctionId]
        lassign [lmap k {0 1 2 3} { $wire getData [expr {$id + $k}] }] dx1 dy1 dx2 dy2
        lassign $last x y
        set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        lappend pieces [list [$layer getName] patch {*}$box {*}$box]
      }
      11 {
        set width [[$decoder getRule] getWidth]
        if {$last ne ""} {
          lset last 2 [expr {$width / 2}]
        }
      }
      12 { break }
    }
  }
  return $pieces
}

# TRUNK PINS UNDER THEIR RUNS
# The router takes a trunk's Metal4 run straight from its driver and meets
# a load pin that lies beside the run by a Metal3 jog, since Metal5 leaves
# only narrow places between the reserved lines. In trial t2 (six taps,
# run 023's placement) two such jogs were longer than the 2.0 um that the
# rule allows: 7.40 um at u_cg_solver's CLK, whose run passed 8.1 um east
# of the pin, and 5.96 um at the input of a trunk buffer. After the trunks
# are routed, each jog on Metal2 or Metal3 of more than 2.0 um along a row
# moves the cell of the pin at its one end by the sites that put the pin
# under the run at its other end (clear of the grid's via columns and of
# fixed cells, and FIRM from then on), the moved cells' nets are routed
# again by an incremental global route, and the trunks are routed again;
# twice at most.

# The jogs of the trunks: {cell dx} for each Metal2 or Metal3 piece along a
# row longer than the limit, dx from the pin's end of the piece to its
# other end. Only a piece with a pin at one end (within 0.5 um) is a jog to
# a pin: in runs 026 and 027 a 3.36 um piece on net16062 at (1378.56,
# 726.60) um, 98 um from any pin, moved the nearest pin's cell, the clock
# gate copy u_cg_corr.u_cell_c0, 98.40 um away from its tree after the
# tree was built and balanced (its only load, the tree's first buffer,
# stayed at x 1295.04 um), and that tree's registers became the latest of
# clk_core (run 026: 2.270 ns at slow, the end of the 0.618 ns skew).
proc trunk_jogs {limit} {
  set block [ord::get_db_block]
  set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set jogs {}
  dict for {name net} [trunk_route_nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach piece [trunk_wire_pieces [$net getWire]] {
      lassign $piece layer kind x1 y1 x2 y2 bx1 by1 bx2 by2
      # The limit holds for the piece's box with its extensions, as in
      # make check-rules.
      if {$layer ni {Metal2 Metal3} || $kind ne "segment" || $y1 != $y2 || $bx2 - $bx1 <= $limit} {
        continue
      }
      # The pin nearest to either end of the piece.
      set best ""
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        foreach {x other} [list $x1 $x2 $x2 $x1] {
          set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y1, $y1 - [$box yMax], 0)}]
          if {$best eq "" || $gap < [lindex $best 0]} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set best [list $gap [[$iterm getInst] getName] [expr {$other - $centre}]]
          }
        }
      }
      if {$best ne "" && [lindex $best 0] > $reach} {
        utl::info FLW 1030 "Trunks: [$net getName] $layer jog of [format %.2f [expr {abs($x2 - $x1) / double([$block getDbUnitsPerMicron])}]] um at ([format %.2f [expr {$x1 / double([$block getDbUnitsPerMicron])}]], [format %.2f [expr {$y1 / double([$block getDbUnitsPerMicron])}]]) ends at no pin (nearest [lindex $best 1], [format %.2f [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]] um away); no cell moves for it."
        continue
      }
      if {$best ne "" && ![string match *_root [lindex $best 1]]} {
        lappend jogs [lrange $best 1 2]
        utl::info FLW 1018 "Trunks: [$net getName] $layer jog of [format %.2f [expr {abs($x2 - $x1) / double([$block getDbUnitsPerMicron])}]] um at ([format %.2f [expr {$x1 / double([$block getDbUnitsPerMicron])}]], [format %.2f [expr {$y1 / double([$block getDbUnitsPerMicron])}]]), pin of [lindex $best 1]."
      }
    }
  }
  return $jogs
}

proc trunk_align_pins {arguments} {
  set block [ord::get_db_block]
  set limit [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  for {set pass 0} {$pass < 2} {incr pass} {
    set jogs [trunk_jogs $limit]
    if {![llength $jogs]} {
      break
    }
    set columns [trunk_pin_columns $block]
    global_route -start_incremental
    set moved 0
    foreach jog $jogs {
      lassign $jog name dx
      set inst [$block findInst $name]
      if {[trunk_shift_cell $block $inst $dx $columns $clearance]} {
        incr moved
      }
    }
    if {$moved} {
      detailed_placement
    }
    global_route -end_incremental
    if {!$moved} {
      utl::warn FLW 1019 "Trunks: no cell of [llength $jogs] jogs could move."
      break
    }
    trunk_route $arguments
  }
  set left [trunk_jogs $limit]
  utl::info FLW 1020 "Trunks: [llength $left] jogs of more than 2.0 um left."
}

# Moves a cell by dx rounded to its row's sites, or by the nearest shift
# within three sites of that which keeps its trunk pins clear of the via
# columns and the cell off every fixed cell. Returns 1 if it moved.
proc trunk_shift_cell {block inst dx columns clearance} {
  set box [$inst getBBox]
  set row_found ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set row_found $row
    }
  }
  if {$row_found eq ""} {
    return 0
  }
  set row_box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  set steps [expr {round(double($dx) / $site)}]
  set trunk_pins {}
  dict for {name net} [trunk_route_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        lappend trunk_pins [trunk_pin_centre $iterm]
      }
    }
  }
  foreach extra {0 1 -1 2 -2 3 -3} {
    set shift [expr {($steps + $extra) * $site}]
    if {$shift == 0 || [$box xMin] + $shift < [$row_box xMin] || [$box xMax] + $shift > [$row_box xMax]} {
      continue
    }
    set clear 1
    foreach pin $trunk_pins {
      lassign $pin x y
      if {[trunk_pin_blocked $columns [expr {round($x) + $shift}] [expr {round($y)}] $clearance]} {
        set clear 0
      }
    }
    if {$clear} {
      foreach other [$block getInsts] {
        if {$other eq $inst || !([$other isFixed] || [$other getPlacementStatus] eq "FIRM")} {
          continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] + $shift < [$other_box xMax] && [$box xMax] + $shift > [$other_box xMin] &&
            [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      lassign [$inst getLocation] x0 y0
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x0 + $shift}] $y0
      $inst setPlacementStatus FIRM
      utl::info FLW 1021 "Trunks: [$inst getName] moved [format %.2f [expr {double($shift) / [$block getDbUnitsPerMicron]}]] um to put its pin under its trunk's run."
      return 1
    }
  }
  return 0
}
