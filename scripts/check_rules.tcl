source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc give_up {message} {
  check 0 $message
  puts "CHECK FAIL: $::failures"
  exit 1
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_text {box} {
  lassign $box x1 y1 x2 y2
  return [format "(%.3f %.3f)-(%.3f %.3f)" [um $x1] [um $y1] [um $x2] [um $y2]]
}

set stage [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "6_final"}]
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
  give_up "database $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
puts "info  $database"

# SHAPES OF A ROUTED WIRE
# The wire is decoded here rather than through the path iterator, so that
# the router's patches can be told from its segments. Each shape is a list
# {kind layer x1 y1 x2 y2 width}, kind being segment, patch or via.
array set via_cache {}
proc via_shapes {via x y} {
  set name [$via getName]
  if {![info exists ::via_cache($name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::via_cache($name) $boxes
  }
  set shapes {}
  foreach box $::via_cache($name) {
    lassign $box layer x1 y1 x2 y2
    lappend shapes [list via $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] 0]
  }
  return $shapes
}

proc segment {layer width from to} {
  lassign $from xa ya ea
  lassign $to xb yb eb
  set half [expr {$width / 2}]
  if {$ya == $yb} {
    if {$xa > $xb} {
      lassign [list $xb $eb $xa $ea] xa ea xb eb
    }
    return [list segment $layer [expr {$xa - $ea}] [expr {$ya - $half}] [expr {$xb + $eb}] [expr {$ya + $half}] $width]
  }
  if {$ya > $yb} {
    lassign [list $yb $eb $ya $ea] ya ea yb eb
  }
  return [list segment $layer [expr {$xa - $half}] [expr {$ya - $ea}] [expr {$xa + $half}] [expr {$yb + $eb}] $width]
}

proc wire_shapes {wire} {
  set shapes {}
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
          set point [$decoder getPoint_ext]
        }
        if {$last ne "" && $layer ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
          lappend shapes [segment $layer $width $last $point]
        }
        set last $point
      }
      6 - 7 {
        if {$op == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $last x y
        lappend shapes {*}[via_shapes $via $x $y]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      }
      8 {
        # getRect has no Tcl binding, so the patch is read from the wire's
        # own data: four offsets from the last point, at the opcode's index.
        set id [$decoder getJunctionId]
        lassign [lmap k {0 1 2 3} { $wire getData [expr {$id + $k}] }] dx1 dy1 dx2 dy2
        lassign $last x y
        lappend shapes [list patch $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] 0]
      }
      11 {
        set width [[$decoder getRule] getWidth]
        if {$last ne ""} {
          lset last 2 [expr {$width / 2}]
        }
      }
      12 {
        break
      }
    }
  }
  return $shapes
}

# Macro pin and obstruction shapes in die coordinates.
proc placed_rect {inst box} {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  switch [$inst getOrient] {
    R0 { set x [list [$box xMin] [$box xMax]]; set y [list [$box yMin] [$box yMax]] }
    MX { set x [list [$box xMin] [$box xMax]]; set y [list [expr {[$master getHeight] - [$box yMax]}] [expr {[$master getHeight] - [$box yMin]}]] }
    MY { set x [list [expr {[$master getWidth] - [$box xMax]}] [expr {[$master getWidth] - [$box xMin]}]]; set y [list [$box yMin] [$box yMax]] }
    R180 { set x [list [expr {[$master getWidth] - [$box xMax]}] [expr {[$master getWidth] - [$box xMin]}]]
           set y [list [expr {[$master getHeight] - [$box yMax]}] [expr {[$master getHeight] - [$box yMin]}]] }
    default { give_up "macro [$inst getName] has orientation [$inst getOrient]" }
  }
  return [list [expr {[$bbox xMin] + [lindex $x 0]}] [expr {[$bbox yMin] + [lindex $y 0]}] \
    [expr {[$bbox xMin] + [lindex $x 1]}] [expr {[$bbox yMin] + [lindex $y 1]}]]
}

# CLOCK TRUNKS
# A trunk runs from its clock port through buffers to the CLK pins of the
# clock gates (sg13g2_slgcp_1) and to the tap buffers that head the trees
# of the ungated registers, PORT_tap or one PORT_rN_tap for each region as
# flow/clock_trunks.tcl places them. Every tap of the block must hang on
# its trunk, and nothing else may.
proc passes_clock {master} {
  if {![info exists ::passes($master)]} {
    set cell [get_lib_cells -quiet */$master]
    set ::passes($master) [expr {$cell ne "" &&
      ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}]
  }
  return $::passes($master)
}

set trunks {}
foreach port {clk_core clk_cfg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "clock port $port"
  }
  set tap_cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^${port}(_r\[0-9\]+)?_tap\$" [$inst getName]]} {
      lappend tap_cells $inst
    }
  }
  set queue [list [$bterm getNet]]
  set count 0
  set gates 0
  set taps 0
  set strays {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $trunks [$net getName]]} {
      continue
    }
    dict set trunks [$net getName] $net
    incr count
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
      } elseif {$inst in $tap_cells} {
        incr taps
      } elseif {[passes_clock $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend strays "[$inst getName] ($master)"
      }
    }
  }
  check [expr {[llength $tap_cells] && $taps == [llength $tap_cells] && ![llength $strays]}] \
    "$port trunk: $count nets to $gates clock gates and $taps of [llength $tap_cells] taps, [llength $strays] other loads [lrange $strays 0 2]"
}

# Pin access may leave the trunk layers only in vias and in stubs of at most
# 2.0 um that lie within 2.0 um of a pin of the net. The router steps a via
# stack up to about four Metal2 pitches aside to clear the neighbours' pins,
# and a stub that short carries no part of the trunk.
set stub_limit [expr {round(2.0 * $dbu)}]
set trunk_width [expr {round(0.40 * $dbu)}]
set trunk_spacing [expr {round(0.42 * $dbu)}]
set tile [expr {round(5.0 * $dbu)}]

set unrouted {}
set off_layer 0
set off_layer_worst ""
set stubs 0
set longest_stub 0
set longest_stub_at ""
set wrong_width 0
set widths {}
set trunk_length 0
set layer_lengths {}
set pieces {}
array set trunk_tiles {}
set trunk_shapes {}
dict for {name net} $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer x1 y1 x2 y2 width
    if {$layer eq $metal4 || $layer eq $metal5} {
      set index [llength $trunk_shapes]
      lappend trunk_shapes [list [$net getId] $layer $x1 $y1 $x2 $y2 $name]
      for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
        for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
          lappend trunk_tiles([$layer getName],$i,$j) $index
        }
      }
      if {$kind eq "segment"} {
        dict incr widths [format %.3f [um $width]]
        incr trunk_length [expr {max($x2 - $x1, $y2 - $y1) - $width}]
        dict incr layer_lengths [$layer getName] [expr {max($x2 - $x1, $y2 - $y1) - $width}]
        if {$width != $trunk_width} {
          incr wrong_width
        }
      }
      continue
    }
    if {$kind eq "via"} {
      continue
    }

    # A stub: short, beside a pin, and below the trunk layers.
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    set reach ""
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      set gap [expr {max($px1 - $x2, $x1 - $px2, $py1 - $y2, $y1 - $py2, 0)}]
      set reach [expr {$reach eq "" ? $gap : min($reach, $gap)}]
    }
    incr stubs
    set outside_before $off_layer
    if {$length > $longest_stub} {
      set longest_stub $length
      set longest_stub_at "$name [$layer getName] [box_text [list $x1 $y1 $x2 $y2]]"
    }
    if {[$layer getRoutingLevel] > [$metal4 getRoutingLevel] || $length > $stub_limit ||
        $reach eq "" || $reach > $stub_limit} {
      incr off_layer
      if {$off_layer_worst eq ""} {
        set off_layer_worst "$name [$layer getName] [box_text [list $x1 $y1 $x2 $y2]]"
      }
    }
    lappend pieces [list $name [$layer getName] $length $reach [expr {$off_layer > $outside_before}] [box_text [list $x1 $y1 $x2 $y2]]]
  }
}
check [expr {![llength $unrouted]}] "every trunk net routed ([llength $unrouted] not: [lrange $unrouted 0 4])"
set width_text [join [lmap {width count} $widths { expr {"$count at $width um"} }] ", "]
puts [format "info  trunks: %d nets, %.1f um of Metal4 and Metal5 segments (%s)" \
  [dict size $trunks] [um $trunk_length] $width_text]
puts "info  trunk layers: [join [lmap {name length} $layer_lengths { format "%.1f um on %s" [um $length] $name }] ", "]"
foreach piece $pieces {
  lassign $piece name layer length reach outside where
  puts [format "info  trunk piece off Metal4 and Metal5: %s %s %.3f um long, %s from a pin, %s %s" $name $layer [um $length] \
    [expr {$reach eq "" ? "no pin" : "[format %.3f [um $reach]] um"}] [expr {$outside ? "not pin access" : "pin access"}] $where]
}
check [expr {$off_layer == 0}] [format "trunk wires on Metal4 and Metal5 only, %d pin-access stubs of at most %.2f um (%d outside, longest %.3f um %s, first outside %s)" \
  $stubs [um $stub_limit] $off_layer [um $longest_stub] $longest_stub_at $off_layer_worst]
check [expr {$wrong_width == 0 && [dict size $widths] > 0}] \
  [format "trunk segments %.2f um wide (%d are not)" [um $trunk_width] $wrong_width]

# RESERVED LINES
# Centre lines at y = 1.68 k um from the die's bottom edge. A shape needs half
# the minimum Metal5 width plus its own spacing to each line.
set line_pitch [expr {round(1.68 * $dbu)}]
set bottom [$die yMin]
set line_count [expr {[$die dy] / $line_pitch + 1}]
set half_width [expr {[$metal5 getWidth] / 2}]

# Clearance from the nearest line to the shape's nearer edge, negative when
# a line crosses the shape.
proc line_clearance {y1 y2} {
  set k [expr {($y1 - $::bottom) / $::line_pitch}]
  set below [expr {$::bottom + $k * $::line_pitch}]
  set above [expr {$below + $::line_pitch}]
  if {$above <= $y2 && $k + 1 < $::line_count} {
    return [list [expr {-min($y2 - $above, $above - $y1)}] $above]
  }
  if {$y1 - $below <= $above - $y2 || $k + 1 >= $::line_count} {
    return [list [expr {$y1 - $below}] $below]
  }
  return [list [expr {$above - $y2}] $above]
}

# ONE PASS OVER EVERY SHAPE ON METAL4 AND METAL5
set close_to_line 0
set line_worst ""
set line_shapes 0
set trunk_line_worst ""
set trunk_close_to_line 0
set too_near 0
set nearest ""

# Two trunks are compared once, from the one with the higher net id.
proc take {owner is_trunk layer x1 y1 x2 y2 source} {
  if {$layer eq $::metal5} {
    incr ::line_shapes
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set needed [expr {$::half_width + [$::metal5 getSpacing $width [expr {$x2 - $x1}]]}]
    lassign [line_clearance $y1 $y2] clearance line
    set margin [expr {$clearance - $needed}]
    if {$margin < 0} {
      incr ::close_to_line
    }
    if {$::line_worst eq "" || $margin < [lindex $::line_worst 0]} {
      set ::line_worst [list $margin $clearance $needed $line "$source [box_text [list $x1 $y1 $x2 $y2]]"]
    }
  }
  set name [$layer getName]
  set reach $::trunk_spacing
  set seen {}
  for {set i [expr {($x1 - $reach) / $::tile}]} {$i <= ($x2 + $reach) / $::tile} {incr i} {
    for {set j [expr {($y1 - $reach) / $::tile}]} {$j <= ($y2 + $reach) / $::tile} {incr j} {
      if {![info exists ::trunk_tiles($name,$i,$j)]} {
        continue
      }
      foreach index $::trunk_tiles($name,$i,$j) {
        if {[dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign [lindex $::trunk_shapes $index] trunk_owner - tx1 ty1 tx2 ty2 trunk_name
        if {$trunk_owner eq $owner || ($is_trunk && $owner < $trunk_owner)} {
          continue
        }
        set dx [expr {max($tx1 - $x2, $x1 - $tx2, 0)}]
        set dy [expr {max($ty1 - $y2, $y1 - $ty2, 0)}]
        set gap [expr {hypot($dx, $dy)}]
        if {$gap < $::trunk_spacing} {
          incr ::too_near
        }
        if {$::nearest eq "" || $gap < [lindex $::nearest 0]} {
          set ::nearest [list $gap "$trunk_name $name [box_text [list $tx1 $ty1 $tx2 $ty2]] to $source [box_text [list $x1 $y1 $x2 $y2]]"]
        }
      }
    }
  }
}

foreach net [$block getNets] {
  set owner [$net getId]
  set is_trunk [dict exists $trunks [$net getName]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layer x1 y1 x2 y2
      if {$layer eq $metal4 || $layer eq $metal5} {
        take $owner $is_trunk $layer $x1 $y1 $x2 $y2 "[$net getName] $kind"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [via_shapes $via $x $y] {
          lassign $shape kind layer x1 y1 x2 y2
          if {$layer eq $metal4 || $layer eq $metal5} {
            take $owner $is_trunk $layer $x1 $y1 $x2 $y2 "[$net getName] supply via"
          }
        }
      } elseif {[$box getTechLayer] eq $metal4 || [$box getTechLayer] eq $metal5} {
        take $owner $is_trunk [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$net getName] supply wire"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $metal4 || [$box getTechLayer] eq $metal5} {
          take $owner $is_trunk [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"
        }
      }
    }
  }
}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  if {$layer eq $metal4 || $layer eq $metal5} {
    set rect [$fill getRect]
    take fill 0 $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "fill"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $metal4 || [$box getTechLayer] eq $metal5} {
          take macro 0 [$box getTechLayer] {*}[placed_rect $inst $box] "[$inst getName]/[$mterm getName]"
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $metal4 || [$box getTechLayer] eq $metal5} {
      take macro 0 [$box getTechLayer] {*}[placed_rect $inst $box] "[$inst getName] obstruction"
    }
  }
}

# Trunk wires on Metal5 keep the trunk spacing from each line.
foreach shape $trunk_shapes {
  lassign $shape owner layer x1 y1 x2 y2 name
  if {$layer ne $metal5} {
    continue
  }
  set needed [expr {$half_width + $trunk_spacing}]
  lassign [line_clearance $y1 $y2] clearance line
  set margin [expr {$clearance - $needed}]
  if {$margin < 0} {
    incr trunk_close_to_line
  }
  if {$trunk_line_worst eq "" || $margin < [lindex $trunk_line_worst 0]} {
    set trunk_line_worst [list $margin $clearance $needed $line "$name [box_text [list $x1 $y1 $x2 $y2]]"]
  }
}

if {$nearest eq ""} {
  set nearest_text "none within [um $trunk_spacing] um"
} else {
  set nearest_text [format "%.3f um, %s" [um [lindex $nearest 0]] [lindex $nearest 1]]
}
check [expr {$too_near == 0 && [llength $trunk_shapes] > 0}] \
  [format "trunk spacing %.2f um on Metal4 and Metal5: %d shapes closer, nearest %s" \
    [um $trunk_spacing] $too_near $nearest_text]
if {$trunk_line_worst eq ""} {
  puts "info  no trunk wire on Metal5"
} else {
  lassign $trunk_line_worst margin clearance needed line where
  check [expr {$trunk_close_to_line == 0}] \
    [format "trunk Metal5 clear of the reserved lines by %.2f um: %d closer, worst %.3f um from the line at y %.2f (%s)" \
      [um $needed] $trunk_close_to_line [um $clearance] [um $line] $where]
}

# CELL PADDING
# Cells with five or more signal pins keep one free site on each side, where
# only the flow's filler cells (FILL_CELLS) may stand.
source $::env(FLOW_SCRIPTS)/padding.tcl
set families {}
foreach family {a22oi a221oi and4 nand4 nor4 or4 mux4} {
  if {![llength [lsearch -all -glob $padded sg13g2_${family}_*]]} {
    lappend families $family
  }
}
check [expr {![llength $families]}] "padding list has a22oi, a221oi, and4, nand4, nor4, or4 and mux4 (missing: $families)"

set site [expr {round(0.48 * $dbu)}]
set fillers [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) : {}}]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set name [$master getName]
  set kind [expr {$name in $padded ? "padded" : ($name in $fillers || [$master getType] eq "CORE_SPACER" ? "filler" : "cell")}]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $kind [$inst getName]]
}
set padded_count 0
set sides_checked 0
set crowded 0
set tightest ""
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x1 x2 kind name
    if {$kind ne "padded"} {
      continue
    }
    incr padded_count
    foreach step {-1 1} {
      for {set j [expr {$i + $step}]} {$j >= 0 && $j < $count} {incr j $step} {
        lassign [lindex $cells $j] nx1 nx2 neighbour_kind neighbour
        if {$neighbour_kind eq "filler"} {
          continue
        }
        set gap [expr {$step < 0 ? $x1 - $nx2 : $nx1 - $x2}]
        incr sides_checked
        if {$gap < $site} {
          incr crowded
        }
        if {$tightest eq "" || $gap < [lindex $tightest 0]} {
          set tightest [list $gap "$name and $neighbour at y [format %.2f [um $y]]"]
        }
        break
      }
    }
  }
}
puts "info  padding sides checked: $sides_checked of [expr {2 * $padded_count}], the others end a row"
set tightest_text [expr {$tightest eq "" ? "no neighbour" : [format "%.2f um, %s" [um [lindex $tightest 0]] [lindex $tightest 1]]}]
check [expr {$padded_count > 0 && $crowded == 0}] \
  [format "padding: %d padded cells, %d sides with less than %.2f um free, tightest %s" \
    $padded_count $crowded [um $site] $tightest_text]

# RESERVED METAL5 TRACKS
set obstruction_count 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
    incr obstruction_count
  }
}
puts "info  $line_count reserved lines at [um $line_pitch] um pitch, $obstruction_count Metal5 routing obstructions left out"
lassign $line_worst margin clearance needed line where
check [expr {$close_to_line == 0 && $line_shapes > 0}] \
  [format "%d Metal5 shapes clear of the reserved lines: %d closer, worst %.3f um from the line at y %.2f where %.3f is needed (%s)" \
    $line_shapes $close_to_line [um $clearance] [um $line] [um $needed] $where]

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
