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
