# Holds the placed database and the flow settings to the floorplan and scan
# targets. Any miss, or a check that cannot run, exits non-zero.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# OUTLINE AND UTILIZATION
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
check [near [expr {$die_width / $die_height}] 1.5 0.0075] \
  [format "outline %.2f x %.2f um, aspect %.4f (1.5)" $die_width $die_height [expr {$die_width / $die_height}]]

set synth_report $::env(REPORTS_DIR)/synth_cells.txt
set synth_area ""
if {[file exists $synth_report]} {
  set report [open $synth_report]
  regexp -line {^logic cell area um2\s+([0-9.]+)} [read $report] -> synth_area
  close $report
}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$synth_area eq ""} {
  check 0 "synthesized cell area from $synth_report"
} else {
  set utilization [expr {($synth_area + $macro_area) / $core_area}]
  check [near $utilization 0.52 0.02] [format "utilization at synthesis %.3f (0.52)" $utilization]
}
puts [format "info  utilization placed %.3f, cells %.0f um2, macros %.0f um2, core %.0f um2" \
  [expr {($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x* [[$inst getMaster] getName]] &&
      [regexp {^(u_[a-z0-9]+)[./]u_macro$} [$inst getName] -> wrapper]} {
    dict set srams $wrapper $inst
  }
}
set names {u_chip0 u_chip1 u_chip2 u_chip3 u_gram u_sym u_fact0 u_fact1}
set found 1
foreach wrapper $names {
  if {![dict exists $srams $wrapper]} {
    set found 0
  }
}
check [expr {$found && [dict size $srams] == 8}] "eight SRAMs found by master: [lsort [dict keys $srams]]"
if {!$found} {
  puts "CHECK FAIL: $failures"
  exit 1
}
foreach wrapper $names {
  set inst [dict get $srams $wrapper]
  set box($wrapper) [$inst getBBox]
  set orient($wrapper) [$inst getOrient]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$wrapper placed and fixed"
}

set slack 0.01
foreach wrapper {u_chip0 u_chip1 u_chip2 u_chip3} {
  check [expr {$orient($wrapper) eq "R0" && [near [um [$box($wrapper) yMax]] [um [$core yMax]] $slack]}] \
    "$wrapper in the north strip, flush with the core, pins facing south ($orient($wrapper))"
}
check [expr {[$box(u_chip0) xMax] < [$box(u_chip1) xMin] && [$box(u_chip1) xMax] < [$box(u_chip2) xMin] &&
  [$box(u_chip2) xMax] < [$box(u_chip3) xMin]}] "u_chip0 to u_chip3 west to east"
check [expr {[near [um [$box(u_chip0) xMin]] [um [$core xMin]] $slack] &&
  [near [um [$box(u_chip3) xMax]] [um [$core xMax]] $slack]}] "north strip flush west and east"

set channel [um [expr {[$box(u_sym) xMin] - [$box(u_gram) xMax]}]]
check [expr {$orient(u_gram) eq "R0" && $orient(u_sym) eq "R0"}] "middle strip pins facing south"
check [near $channel 60.0 1.0] [format "channel u_gram to u_sym %.2f um (60)" $channel]
set east_channel [um [expr {[$core xMax] - [$box(u_sym) xMax]}]]
check [near $east_channel 100.0 1.0] [format "channel u_sym to the east core edge %.2f um (100)" $east_channel]
# Each channel lies under a soft placement blockage of the strip's height.
foreach {name left right} [list "u_gram to u_sym" [$box(u_gram) xMax] [$box(u_sym) xMin] \
    "u_sym to the east edge" [$box(u_sym) xMax] [$core xMax]] {
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= $left && [$area xMax] >= $right &&
        [$area yMin] <= [$box(u_sym) yMin] && [$area yMax] >= [$box(u_sym) yMax]} {
      set covered 1
    }
  }
  check $covered "soft placement blockage over the channel $name"
}
set gram_start [um [expr {[$box(u_gram) xMin] - [$core xMin]}]]
check [expr {$gram_start >= 300.0}] [format "west region %.1f um wide at the middle strip (300 at least)" $gram_start]
check [expr {[$box(u_gram) yMin] > [$box(u_fact0) yMax] && [$box(u_gram) yMax] < [$box(u_chip0) yMin]}] \
  "middle strip between the north and south strips"

foreach wrapper {u_fact0 u_fact1} {
  check [expr {$orient($wrapper) eq "MX" && [near [um [$box($wrapper) yMin]] [um [$core yMin]] $slack]}] \
    "$wrapper in the south strip, flush with the core, pins facing north ($orient($wrapper))"
}
set pin_gap [um [expr {[$box(u_fact1) xMin] - [$box(u_fact0) xMax]}]]
check [near [um [$box(u_fact0) xMin]] [um [$core xMin]] $slack] "u_fact0 flush west"
check [expr {$pin_gap >= 280.0 && $pin_gap <= 340.0}] [format "south pin gap %.1f um (about 300)" $pin_gap]

# HALOS
# No cell and no row may come inside an SRAM's halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
set keepouts {}
foreach wrapper $names {
  lappend keepouts [list [expr {[$box($wrapper) xMin] - $halo_x}] [expr {[$box($wrapper) yMin] - $halo_y}] \
    [expr {[$box($wrapper) xMax] + $halo_x}] [expr {[$box($wrapper) yMax] + $halo_y}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  set cell_box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  foreach keepout $keepouts {
    if {[overlaps $cell_box $keepout]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell inside an SRAM halo of [um $halo_x] x [um $halo_y] um ($intruders inside)"
set row_hits 0
foreach row [$block getRows] {
  set row_area [$row getBBox]
  set row_box [list [$row_area xMin] [$row_area yMin] [$row_area xMax] [$row_area yMax]]
  foreach keepout $keepouts {
    if {[overlaps $row_box $keepout]} {
      incr row_hits
    }
  }
}
check [expr {$row_hits == 0}] "no row inside an SRAM halo ($row_hits)"

# PIN SIDES
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      switch -glob -- $name {
        fe_* { set ok [expr {[$shape xMin] == [$die xMin] && $y > [$box(u_fact0) yMax] && $y < [$box(u_chip0) yMin]}] }
        sym_* { set ok [expr {[$shape xMax] == [$die xMax] && $y > [$box(u_fact1) yMax] && $y < [$box(u_sym) yMin]}] }
        default { set ok [expr {[$shape yMin] == [$die yMin] && $x > [$box(u_fact0) xMax] && $x < [$box(u_fact1) xMin]}] }
      }
      if {!$ok || $layer ni {Metal2 Metal3 Metal4}} {
        lappend misplaced "$name $layer ([um $x], [um $y])"
      }
    }
  }
}
check [expr {![llength $misplaced]}] "$signal_pins pins by interface: fe_ west, sym_ east, the rest south in the SRAM gap [lrange $misplaced 0 5]"

# SCAN
# Every flip-flop (a master with D and CLK) must be a scan flop whose enable
# comes from scan_en through buffers only and whose scan input is driven.
proc from_port {net port} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
    if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set enable_nets {}
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCE] eq "NULL"} {
    incr plain
    continue
  }
  incr scan
  set enable [[$inst findITerm SCE] getNet]
  if {![dict exists $enable_nets $enable]} {
    dict set enable_nets $enable [from_port $enable scan_en]
  }
  if {![dict get $enable_nets $enable] || [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr loose
  }
}
check [expr {$scan > 0 && $plain == 0}] "flip-flops: $scan scan, $plain plain"
check [expr {$loose == 0}] "scan enable and scan input connected on every scan flop ($loose loose)"

# CHAINS
# Each chain is walked back from scan_out[i] through the scan inputs to
# scan_in[i]. Buffers on the way are stepped over. Every flop must lie on
# exactly one chain, and a chain keeps to one clock port.
proc chain_driver {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list port $net]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      return [list flop $inst]
    }
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
      return [list other $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list other NULL]
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chained 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [chain_driver $out_net] kind item
  set length 0
  set clocks {}
  while {$kind eq "flop" && $length <= $scan} {
    incr length
    lappend clocks [clock_source $item]
    lassign [chain_driver [[$item findITerm SCD] getNet]] kind item
  }
  set clocks [lsort -unique $clocks]
  set head ""
  if {$kind eq "port"} {
    foreach bterm [$item getBTerms] {
      set head [$bterm getName]
    }
  }
  if {$head ne "scan_in\[$chain\]" || [llength $clocks] != 1 || $clocks eq ""} {
    lappend chain_faults "chain $chain: $length flops from '$head' on '$clocks'"
  }
  incr chained $length
}
check [expr {![llength $chain_faults] && $chained == $scan}] \
  "8 chains from scan_in to scan_out, one clock each, $chained of $scan flops [lrange $chain_faults 0 3]"

# ROUTING LAYERS
check [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2} && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_shapes 0
set topmetal2 [$tech findLayer TopMetal2]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        foreach via_box [[$shape getTechVia] getBoxes] {
          if {[$via_box getTechLayer] eq $topmetal2} {
            incr top_shapes
          }
        }
      } elseif {[$shape getTechLayer] eq $topmetal2} {
        incr top_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape getTechLayer] eq $topmetal2} {
        incr top_shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $topmetal2} {
    incr top_shapes
  }
}
check [expr {$top_shapes == 0}] "nothing on TopMetal2 ($top_shapes shapes)"

# RESERVED METAL5 TRACKS
# Lines at y = 1.68 k from the die's bottom edge. No track of the router may
# lie on one, each must be covered by an obstruction across the die, and
# every Metal5 shape keeps half the minimum width plus its own spacing from
# each line.
set metal5 [$tech findLayer Metal5]
set pitch [expr {round(1.68 * $dbu)}]
set bottom [$die yMin]
set grid [$block findTrackGrid $metal5]
set track_hits 0
if {$grid eq "NULL"} {
  incr track_hits
} else {
  foreach y [$grid getGridY] {
    if {($y - $bottom) % $pitch == 0} {
      incr track_hits
    }
  }
}
check [expr {$track_hits == 0}] "no Metal5 track on a reserved line ($track_hits)"

set covered {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape getTechLayer] ne $metal5 || [$shape xMin] > [$die xMin] || [$shape xMax] < [$die xMax]} {
    continue
  }
  for {set k [expr {([$shape yMin] - $bottom + $pitch - 1) / $pitch}]} {$bottom + $k * $pitch <= [$shape yMax]} {incr k} {
    dict set covered $k 1
  }
}
set uncovered 0
for {set k 0} {$bottom + $k * $pitch <= [$die yMax]} {incr k} {
  if {![dict exists $covered $k]} {
    incr uncovered
  }
}
check [expr {$uncovered == 0}] "every reserved line blocked for the router ($uncovered open)"

set half_width [expr {[$metal5 getWidth] / 2}]
set metal5_shapes {}
set via_shapes {}
foreach via [$tech getVias] {
  foreach via_box [$via getBoxes] {
    if {[$via_box getTechLayer] eq $metal5} {
      dict set via_shapes [$via getName] [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set name [[$shape getTechVia] getName]
        if {[dict exists $via_shapes $name]} {
          lassign [dict get $via_shapes $name] x1 y1 x2 y2
          lassign [$shape getViaXY] x y
          lappend metal5_shapes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      } elseif {[$shape getTechLayer] eq $metal5} {
        lappend metal5_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape getTechLayer] eq $metal5} {
        lappend metal5_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set too_close 0
set closest ""
foreach shape $metal5_shapes {
  lassign $shape x1 y1 x2 y2
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  set keepout [expr {$half_width + [$metal5 getSpacing $width [expr {$x2 - $x1}]]}]
  set low [expr {($y1 - $bottom - $keepout) / $pitch}]
  set high [expr {($y2 - $bottom + $keepout) / $pitch + 1}]
  for {set k $low} {$k <= $high} {incr k} {
    set line [expr {$bottom + $k * $pitch}]
    if {$line > $y1 - $keepout && $line < $y2 + $keepout} {
      incr too_close
      if {$closest eq ""} {
        set closest [format "(%.3f %.3f)-(%.3f %.3f) line %.2f" [um $x1] [um $y1] [um $x2] [um $y2] [um $line]]
      }
    }
  }
}
check [expr {[llength $metal5_shapes] > 0 && $too_close == 0}] \
  "[llength $metal5_shapes] Metal5 shapes clear of the reserved lines ($too_close too close $closest)"

# PADDING
# Cells with five or more signal pins keep one free site on each side.
source $::env(FLOW_SCRIPTS)/padding.tcl
set site [expr {round(0.48 * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell [$inst getBBox]
  dict lappend rows [$cell yMin] [list [$cell xMin] [$cell xMax] [expr {[$master getName] in $padded}]]
}
set crowded 0
set padded_cells 0
dict for {y cells} $rows {
  set previous ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x1 x2 is_padded
    incr padded_cells $is_padded
    if {$previous ne ""} {
      lassign $previous px1 px2 previous_padded
      if {($is_padded || $previous_padded) && $x1 - $px2 < $site} {
        incr crowded
      }
    }
    set previous $cell
  }
}
check [expr {$padded_cells > 0 && $crowded == 0}] "padding on $padded_cells cells ($crowded without a free site)"

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
