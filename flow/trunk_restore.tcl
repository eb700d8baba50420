# TRUNKS RESTORED AFTER THE ROUTE
# The main route and its rounds treat a trunk's wires like any other net's:
# where a trunk shape stands in a violation, the router may take it up and
# route that end again. In run 027 the main route (or the router's antenna
# round after it) routed net16061's end at u_cg_solver.u_cell_c1's CLK pin
# again: the trunk, routed alone, came down from its Metal5 run through a
# via stack on the pin; routed again, its Metal5 run ended 1.68 um south
# and 3.9 um east, and a 4.04 um Metal3 piece went back to the pin (57 of
# its 122 shapes changed, where net12387 had taken the Metal3 track of the
# stack). No cell had moved. The lock of the trunks for every route did
# not hold (specification, Clock trees).
#
# The route step therefore keeps each trunk's wires as the trunk route
# left them (trunk_save, before the main route, written to the results
# folder). After the route step, in a session of its own
# (flow/trunk_restore_step.tcl), a trunk with a shape off Metal4 and Metal5
# that is not pin access (a piece below Metal4 longer than 2.0 um or
# farther than 2.0 um from a pin of the net, or a shape above Metal5) gets
# its saved wires back, if its pins are where they were; every other net
# with a shape on the same layer within 0.5 um of a shape that the restore
# added (the trunk spacing of 0.42 um and a margin) loses its wires, and
# those nets are routed again around the trunk in an incremental route.
# Done in the route step's own session (run 029), the restore did not
# hold: after each restore the router's next route left the trunk with the
# same pieces as before it (the router keeps its design between routes in
# one session).

proc trunk_restore_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# The wire's opcodes, in order, by name (layers, vias, rules, pins), as a
# list that trunk_wire_write writes back. A patch is read from the wire's
# data (getRect has no Tcl binding).
proc trunk_wire_ops {wire} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 - 2 - 3 {
        lappend ops [list junction $op [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 { lappend ops [list point {*}[lrange [$decoder getPoint] 0 1] [$decoder getJunctionId]] }
      5 { lappend ops [list point_ext {*}[lrange [$decoder getPoint_ext] 0 2] [$decoder getJunctionId]] }
      6 { lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
      7 { lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      8 {
        set id [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap k {0 1 2 3} { $wire getData [expr {$id + $k}] }]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      11 {
        set rule [$decoder getRule]
        lappend ops [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName] [$rule isBlockRule]]
      }
      12 { break }
      default { utl::error FLW 1032 "Trunk restore: opcode $op in [[$wire getNet] getName]'s wire not known." }
    }
  }
  return $ops
}

proc trunk_op_rule {op} {
  lassign $op - ndr_name layer_name block_rule
  set owner [expr {$block_rule ? [ord::get_db_block] : [ord::get_db_tech]}]
  set ndr [$owner findNonDefaultRule $ndr_name]
  if {$ndr eq "NULL"} {
    utl::error FLW 1039 "Trunk restore: non-default rule $ndr_name not found."
  }
  return [$ndr getLayerRule [[ord::get_db_tech] findLayer $layer_name]]
}

# A trunk segment across its layer's direction (a jog of one track on
# Metal4, for one) carries the trunk's non-default width in the wire, but
# the router that reads the wire back from the database flags a same-net
# spacing marker at the jog (trial tr24: net16138 at clk_core_r5_tap's pin
# and net16139 near (1556.40, 489.60) um, Metal4), and routes that trunk
# again, off its layers. Each segment of the trunk's width (0.40 um) that
# runs across its layer therefore also gets a patch of the same metal, a
# rectangle that the router reads as drawn (trial tr25: no such marker
# left). NET's wire must hold OPS; the patches follow as paths of their
# own.
proc trunk_patch_wrong_way {net ops} {
  set wide [expr {round(0.39 * [trunk_restore_dbu])}]
  set out $ops
  set seen {}
  set count 0
  foreach box [trunk_wire_boxes [$net getWire]] {
    lassign $box layer x1 y1 x2 y2
    if {[$layer getType] ne "ROUTING" || [dict exists $seen $box]} {
      continue
    }
    dict set seen $box 1
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    set across [expr {([$layer getDirection] eq "VERTICAL" && $dx > $dy && $dy >= $wide) ||
                      ([$layer getDirection] eq "HORIZONTAL" && $dy > $dx && $dx >= $wide)}]
    if {!$across} {
      continue
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    incr count
    lappend out [list path [$layer getName] ROUTED] [list point $x $y patch$count] \
      [list rect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]
  }
  set ::trunk_patches $count
  return $out
}

proc trunk_wire_write {net ops} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    set rule ""
    set next [lindex $ops [expr {$i + 1}]]
    if {[lindex $next 0] eq "rule"} {
      set rule [trunk_op_rule $next]
    }
    switch -- [lindex $op 0] {
      path {
        lassign $op - layer_name type
        set layer [$tech findLayer $layer_name]
        if {$rule ne ""} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
      }
      junction {
        lassign $op - code old layer_name type
        set layer [$tech findLayer $layer_name]
        set id [dict get $ids $old]
        switch -- $code {
          1 { if {$rule ne ""} { $encoder newPath $id $type $rule } else { $encoder newPath $id $type } }
          2 { if {$rule ne ""} { $encoder newPathShort $id $layer $type $rule } else { $encoder newPathShort $id $layer $type } }
          3 { if {$rule ne ""} { $encoder newPathVirtualWire $id $layer $type $rule } else { $encoder newPathVirtualWire $id $layer $type } }
        }
      }
      point { lassign $op - x y old; dict set ids $old [$encoder addPoint $x $y] }
      point_ext { lassign $op - x y ext old; dict set ids $old [$encoder addPoint $x $y $ext] }
      via { lassign $op - name old; dict set ids $old [$encoder addVia [$block findVia $name]] }
      tech_via { lassign $op - name old; dict set ids $old [$encoder addTechVia [$tech findVia $name]] }
      rect { lassign $op - x1 y1 x2 y2; $encoder addRect $x1 $y1 $x2 $y2 }
      iterm { $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $op 1]] }
      rule { }
    }
  }
  $encoder end
}

# The shapes of a wire, {layer x1 y1 x2 y2} in database units: segments at
# their width (a rule's where the path has one) with their extensions,
# the metal of each via, and patches.
proc trunk_wire_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set half 0
  set last ""
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set last ""
        if {$op != 0} {
          set last [list {*}[lrange [$wire getCoord [$decoder getJunctionValue]] 0 1] $half]
        }
        if {$op == 3} {
          set layer ""
        }
      }
      4 - 5 {
        if {$op == 4} {
          set point [list {*}[lrange [$decoder getPoint] 0 1] $half]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 2]
        }
        if {$last ne "" && $layer ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
          lassign $last xa ya ea
          lassign $point xb yb eb
          if {$ya == $yb} {
            if {$xa > $xb} { lassign [list $xb $eb $xa $ea] xa ea xb eb }
            lappend boxes [list $layer [expr {$xa - $ea}] [expr {$ya - $half}] [expr {$xb + $eb}] [expr {$ya + $half}]]
          } else {
            if {$ya > $yb} { lassign [list $yb $eb $ya $ea] ya ea yb eb }
            lappend boxes [list $layer [expr {$xa - $half}] [expr {$ya - $ea}] [expr {$xa + $half}] [expr {$yb + $eb}]]
          }
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set half [expr {[$layer getWidth] / 2}]
        set last [list $x $y $half]
      }
      8 {
        set id [$decoder getJunctionId]
        lassign [lmap k {0 1 2 3} { $wire getData [expr {$id + $k}] }] dx1 dy1 dx2 dy2
        lassign $last x y
        lappend boxes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
      11 {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
        if {$last ne ""} {
          lset last 2 $half
        }
      }
      12 { break }
    }
  }
  return $boxes
}

# A trunk's shapes that are not pin access: off Metal4 and Metal5, not a
# via's metal, and longer than 2.0 um or farther than 2.0 um from a pin.
# Segments and patches both count, each by its box with the segment's
# extensions (trunk_wire_pieces), so that this test counts every piece that
# make check-rules counts.
proc trunk_breaks {net} {
  set limit [expr {round(2.0 * [trunk_restore_dbu])}]
  set tech [ord::get_db_tech]
  set metal4 [[$tech findLayer Metal4] getRoutingLevel]
  set metal5 [[$tech findLayer Metal5] getRoutingLevel]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set breaks {}
  foreach piece [trunk_wire_pieces [$net getWire]] {
    lassign $piece layer_name kind - - - - xa ya xb yb
    set layer [$tech findLayer $layer_name]
    set level [$layer getRoutingLevel]
    if {$level == $metal4 || $level == $metal5} {
      continue
    }
    set length [expr {max($xb - $xa, $yb - $ya)}]
    set reach ""
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      set gap [expr {max($px1 - $xb, $xa - $px2, $py1 - $yb, $ya - $py2, 0)}]
      set reach [expr {$reach eq "" ? $gap : min($reach, $gap)}]
    }
    if {$level > $metal5 || $length > $limit || $reach eq "" || $reach > $limit} {
      lappend breaks [format "%s %.3f um at (%.2f, %.2f)" $layer_name [expr {$length / double([trunk_restore_dbu])}] \
                        [expr {$xa / double([trunk_restore_dbu])}] [expr {$ya / double([trunk_restore_dbu])}]]
    }
  }
  return $breaks
}

proc trunk_pin_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend key [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $key]
}

# The cells whose outline comes within 0.5 um of the wire's shapes on
# Metal1 and Metal2, with their masters and places.
proc trunk_low_cells {boxes} {
  set margin [expr {round(0.5 * [trunk_restore_dbu])}]
  set low {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {[$layer getRoutingLevel] <= 2} {
      lappend low [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  set cells {}
  if {![llength $low]} {
    return $cells
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach area $low {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        break
      }
    }
  }
  return [lsort $cells]
}

# Before the main route: each routed trunk's pins, wire and low cells,
# kept in ::trunk_saved and written to FILE for the restore step.
proc trunk_save {{file ""}} {
  set ::trunk_saved {}
  dict for {name net} [trunk_route_nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set boxes [trunk_wire_boxes [$net getWire]]
    dict set ::trunk_saved $name [list [trunk_pin_key $net] [trunk_wire_ops [$net getWire]] \
                                   [trunk_low_cells $boxes]]
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel "# Written by flow/trunk_restore.tcl (trunk_save) before the main route."
    puts $channel [list set ::trunk_saved $::trunk_saved]
    close $channel
  }
  utl::info FLW 1033 "Trunk restore: the wires of [dict size $::trunk_saved] trunk nets kept."
}

# Restores the trunks that break the rule and takes the wires off every
# net in the way, then routes those nets again. Returns the number of
# trunks restored.
#
# REMOVE names cells to take out first, in the same route:
# antenna diodes on trunks (their trunk is then restored whether or not it
# breaks the rule, which drops the branch to the diode) and buffers without
# a load (the ECO's clock trim; their input nets are routed again).
proc trunk_restore {{remove {}}} {
  if {![info exists ::trunk_saved]} {
    utl::error FLW 1034 "Trunk restore: no trunk wires were kept before the route."
  }
  set block [ord::get_db_block]
  set margin [expr {round(0.5 * [trunk_restore_dbu])}]
  set trunk_nets [trunk_route_nets]
  set ::trunk_cleared {}
  set ::trunk_chosen {}
  set ::trunk_written {}
  set forced {}
  set extra {}
  # The cells go before the global route, so that no net of theirs is
  # routed again: with an incremental global route started first, net16139
  # got new guides once its diode was gone, and the detailed route then
  # routed that trunk again from them (trial tr23).
  if {[llength $remove]} {
    foreach inst $remove {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[dict exists $trunk_nets [$net getName]]} {
          dict set forced [$net getName] 1
        } elseif {[$iterm isInputSignal]} {
          dict set extra [$net getName] $net
        }
      }
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      utl::info FLW 1051 "Trunk restore: [$inst getName] ([[$inst getMaster] getName]) taken out."
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    set trunk_nets [trunk_route_nets]
  }
  set chosen {}
  dict for {name net} $trunk_nets {
    if {![dict exists $::trunk_saved $name] || [$net getWire] eq "NULL"} {
      continue
    }
    set breaks [trunk_breaks $net]
    if {[dict exists $forced $name]} {
      lappend breaks "a removed diode's branch"
    }
    if {![llength $breaks]} {
      continue
    }
    if {[lindex [dict get $::trunk_saved $name] 0] ne [trunk_pin_key $net]} {
      utl::warn FLW 1035 "Trunk restore: $name breaks the rule ([lindex $breaks 0]) but its pins have changed since the route began; not restored."
      continue
    }
    dict set chosen $name [list $net $breaks]
  }
  if {![dict size $chosen] && ![dict size $extra]} {
    return 0
  }
  set added {}
  dict for {name entry} $chosen {
    lassign $entry net breaks
    lassign [dict get $::trunk_saved $name] pins ops cells
    set before {}
    foreach box [trunk_wire_boxes [$net getWire]] {
      dict set before $box 1
    }
    trunk_wire_write $net $ops
    set ops [trunk_patch_wrong_way $net $ops]
    dict set ::trunk_written $name $ops
    if {$::trunk_patches} {
      utl::info FLW 1055 "Trunk restore: $name gets $::trunk_patches patches on its segments across their layers."
    }
    trunk_wire_write $net $ops
    set boxes [trunk_wire_boxes [$net getWire]]
    if {$cells ne [trunk_low_cells $boxes]} {
      utl::warn FLW 1036 "Trunk restore: cells beside $name's Metal1 and Metal2 shapes have changed since the route began; restored all the same."
    }
    set new 0
    foreach box $boxes {
      if {![dict exists $before $box]} {
        lassign $box layer x1 y1 x2 y2
        dict lappend added [$layer getName] [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                                               [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        incr new
      }
    }
    utl::info FLW 1037 "Trunk restore: $name restored ([llength $breaks] shapes broke the rule, first [lindex $breaks 0]; $new shapes added back)."
  }
  # Every other net with a shape in the way loses its wires.
  set cleared {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL" ||
        [dict exists $trunk_nets [$net getName]]} {
      continue
    }
    set hit 0
    foreach box [trunk_wire_boxes [$net getWire]] {
      lassign $box layer x1 y1 x2 y2
      set name [$layer getName]
      if {![dict exists $added $name]} {
        continue
      }
      foreach area [dict get $added $name] {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit && ![dict exists $extra [$net getName]]} {
      lappend cleared $net
    }
  }
  dict for {name net} $extra {
    if {[$net getWire] ne "NULL"} {
      lappend cleared $net
    }
  }
  set ::trunk_cleared [lmap net $cleared { $net getName }]
  set ::trunk_chosen [dict keys $chosen]
  foreach net $cleared {
    odb::dbWire_destroy [$net getWire]
  }
  eco_end_global_route
  utl::info FLW 1038 "Trunk restore: [dict size $chosen] trunks restored ([dict keys $chosen]), [llength $cleared] nets in the way or on removed cells routed again (first [lmap net [lrange $cleared 0 9] { $net getName }])."
  eco_route
  return [expr {[dict size $chosen] + [dict size $extra]}]
}
