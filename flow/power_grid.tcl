set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_bottom [[$block getDieArea] yMin]

# RESERVED GRID
# Reserved Metal5 centre lines lie at y = 1.68 k from the die's bottom edge.
# The free band between two of them is centred 0.84 um above the lower one,
# and a shape in it keeps 0.34 um (0.10 half width plus 0.24 spacing for a
# wide shape) from either line, which leaves 1.00 um.
set reserved_pitch [expr {round(1.68 * $dbu)}]
set band_offset [expr {round(0.84 * $dbu)}]

proc band_centre {y bottom pitch offset} {
  set k [expr {round(double($y - $bottom - $offset) / $pitch)}]
  return [expr {$bottom + $k * $pitch + $offset}]
}

proc add_rect {wire layer x1 y1 x2 y2} {
  odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
}

proc add_cuts {wire via xs ys} {
  foreach x $xs {
    foreach y $ys {
      odb::dbSBox_create $wire $via $x $y STRIPE
    }
  }
}

# Cut centres across a span, on a fixed pitch and centred in it.
proc cut_row {low high pitch margin} {
  set count [expr {($high - $low - 2 * $margin) / $pitch + 1}]
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [expr {$start + $i * $pitch}]
  }
  return $centres
}

foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer($name) [$tech findLayer $name]
}
foreach name {Via1_s Via2_s Via3_s Via4_s TopVia1EWNS} {
  set via($name) [$tech findVia $name]
  if {$via($name) eq "NULL"} {
    utl::error FLW 940 "Via $name missing from the technology LEF."
  }
}
set lower_cut_pitch [expr {round(0.48 * $dbu)}]
set lower_cut_margin [expr {round(0.145 * $dbu)}]
set top_cut_pitch [expr {round(0.84 * $dbu)}]
set top_cut_margin [expr {round(0.31 * $dbu)}]
set rail_half [expr {round(0.22 * $dbu)}]
set pad_half [expr {round(0.31 * $dbu)}]
set strap_half [expr {round(0.48 * $dbu)}]
set stack_half [expr {round(0.72 * $dbu)}]

# TOPMETAL1 STRAPS AND SUPPLY PINS
# VDD and VSS straps, 3.6 um wide, alternate every 18.9 um from die edge to
# die edge, so that a row segment of 23 um or more meets both nets (the
# 60 um channel in the middle strip leaves 40 um of row). Each strap is also
# a pin of its net.
set core [$block getCoreArea]
set die [$block getDieArea]
set strap_width [expr {round(3.60 * $dbu)}]
set strap_pitch [expr {round(37.80 * $dbu)}]
set strap_offset [expr {round(9.45 * $dbu)}]
foreach net_name {VDD VSS} shift {0 1} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set pin [$block findBTerm $net_name]
  if {$pin eq "NULL"} {
    set pin [odb::dbBTerm_create $net $net_name]
  }
  $pin setIoType INOUT
  $pin setSigType [$net getSigType]
  $pin setSpecial
  set straps($net_name) {}
  for {set x [expr {[$core xMin] + $strap_offset + $shift * $strap_pitch / 2}]} \
      {$x + $strap_width / 2 <= [$core xMax]} {incr x $strap_pitch} {
    set left [expr {$x - $strap_width / 2}]
    set right [expr {$left + $strap_width}]
    add_rect $wire $layer(TopMetal1) $left [$die yMin] $right [$die yMax]
    set pin_shape [odb::dbBPin_create $pin]
    odb::dbBox_create $pin_shape $layer(TopMetal1) $left [$die yMin] $right [$die yMax]
    $pin_shape setPlacementStatus FIRM
    lappend straps($net_name) [list $left $right [$die yMin] [$die yMax]]
  }
  set stacks($net_name) $wire
}

# RAILS FROM PDNGEN
foreach net_name {VDD VSS} {
  set rails($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1"} {
        lappend rails($net_name) [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {![llength $rails($net_name)]} {
    utl::error FLW 941 "$net_name has no Metal1 rails."
  }
}

# STEPPED RAIL STACKS
# A rail's stack climbs to Metal4 on the rail, steps on Metal4 by at most
# 0.84 um to the nearest free band, and lands Metal5 and TopVia1 there. The
# whole stack stays inside the TopMetal1 strap above it.
set stack_count 0
set largest_step 0
set fed {}
foreach net_name {VDD VSS} {
  set wire $stacks($net_name)
  foreach strap $straps($net_name) {
    lassign $strap strap_left strap_right strap_bottom strap_top
    set left [expr {($strap_left + $strap_right) / 2 - $stack_half}]
    set right [expr {($strap_left + $strap_right) / 2 + $stack_half}]
    set lower_cuts [cut_row $left $right $lower_cut_pitch $lower_cut_margin]
    set top_cuts [cut_row $left $right $top_cut_pitch $top_cut_margin]
    foreach rail $rails($net_name) {
      lassign $rail rail_left rail_right rail_y
      if {$rail_left <= $left && $rail_right >= $right} {
        dict set fed $net_name $rail 1
      }
      if {$rail_left > $left || $rail_right < $right || $rail_y < $strap_bottom || $rail_y > $strap_top} {
        continue
      }
      set band_y [band_centre $rail_y $die_bottom $reserved_pitch $band_offset]
      set largest_step [expr {max($largest_step, abs($band_y - $rail_y))}]

      add_cuts $wire $via(Via1_s) $lower_cuts $rail_y
      add_rect $wire $layer(Metal2) $left [expr {$rail_y - $rail_half}] $right [expr {$rail_y + $rail_half}]
      add_cuts $wire $via(Via2_s) $lower_cuts $rail_y
      add_rect $wire $layer(Metal3) $left [expr {$rail_y - $rail_half}] $right [expr {$rail_y + $rail_half}]
      add_cuts $wire $via(Via3_s) $lower_cuts $rail_y
      add_rect $wire $layer(Metal4) $left [expr {min($rail_y, $band_y) - $rail_half}] \
        $right [expr {max($rail_y, $band_y) + $rail_half}]
      add_cuts $wire $via(Via4_s) $lower_cuts $band_y
      add_rect $wire $layer(Metal5) $left [expr {$band_y - $pad_half}] $right [expr {$band_y + $pad_half}]
      add_cuts $wire $via(TopVia1EWNS) $top_cuts $band_y
      incr stack_count
    }
  }
}
utl::info FLW 942 [format "Rail stacks: %d, largest Metal4 step %.2f um." $stack_count [expr {$largest_step / double($dbu)}]]
foreach net_name {VDD VSS} {
  set unfed [expr {[llength [lsort -unique $rails($net_name)]] - [dict size [dict get $fed $net_name]]}]
  if {$unfed > 0} {
    utl::error FLW 946 "$unfed $net_name rail segments meet no TopMetal1 strap of their net."
  }
}

# METAL5 STRAPS OVER THE SRAMS
# An SRAM's supply pins are Metal4 columns (VDD! at the pin edge, VDDARRAY!
# above it, VSS! over the full height). Pin shapes are moved into place by
# hand because dbTransform cannot be called on a Rect from Tcl.
proc placed_rect {inst shape} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set x [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
         set y [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]] }
    MX { set x [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
         set y [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]] }
    MY { set x [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]]
         set y [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]] }
    R180 { set x [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]]
           set y [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]] }
    default { utl::error FLW 945 "SRAM [$inst getName] has orientation [$inst getOrient]." }
  }
  return [concat $x $y]
}

# Every fifth free band over an SRAM carries a 0.96 um strap, VDD and VSS in
# turn. Via4 joins it to the Metal4 supply pins of the same net that it
# crosses, and TopVia1 to the TopMetal1 straps of the same net.
set band_step 5
set sram_straps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins {VDD {} VSS {}}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "Metal4"} {
          dict lappend pins [$net getName] [placed_rect $inst $shape]
        }
      }
    }
  }
  if {![llength [dict get $pins VDD]] || ![llength [dict get $pins VSS]]} {
    utl::error FLW 943 "SRAM [$inst getName] has no Metal4 supply pins on VDD and VSS."
  }

  set first [band_centre [expr {[$box yMin] + 4 * $reserved_pitch}] $die_bottom $reserved_pitch $band_offset]
  set index 0
  for {set band_y $first} {$band_y + $strap_half < [$box yMax] - $reserved_pitch} {incr band_y [expr {$band_step * $reserved_pitch}]} {
    set net_name [lindex {VDD VSS} [expr {$index % 2}]]
    set wire $stacks($net_name)
    add_rect $wire $layer(Metal5) [$box xMin] [expr {$band_y - $strap_half}] [$box xMax] [expr {$band_y + $strap_half}]
    set rows [list [expr {$band_y - $lower_cut_pitch / 2}] [expr {$band_y + $lower_cut_pitch / 2}]]
    foreach pin [dict get $pins $net_name] {
      lassign $pin pin_left pin_right pin_bottom pin_top
      if {$band_y - $strap_half < $pin_bottom || $band_y + $strap_half > $pin_top} {
        continue
      }
      add_cuts $wire $via(Via4_s) [cut_row $pin_left $pin_right $lower_cut_pitch $lower_cut_margin] $rows
    }
    foreach strap $straps($net_name) {
      lassign $strap strap_left strap_right
      if {$strap_left < [$box xMin] || $strap_right > [$box xMax]} {
        continue
      }
      set left [expr {($strap_left + $strap_right) / 2 - $stack_half}]
      set right [expr {($strap_left + $strap_right) / 2 + $stack_half}]
      add_cuts $wire $via(TopVia1EWNS) [cut_row $left $right $top_cut_pitch $top_cut_margin] $band_y
    }
    incr index
    incr sram_straps
  }
}
utl::info FLW 944 "Metal5 straps over SRAMs: $sram_straps."
