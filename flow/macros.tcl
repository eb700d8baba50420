set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

proc snap {value grid origin} {
  return [expr {$origin + (($value - $origin) / $grid) * $grid}]
}

# SRAMS BY WRAPPER
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_1P_512x* $master]} {
    continue
  }
  if {![regexp {^(u_[a-z0-9]+)[./]u_macro$} [$inst getName] -> wrapper]} {
    utl::error FLW 910 "SRAM [$inst getName] ($master) is not inside a known wrapper."
  }
  dict set srams $wrapper $inst
}
foreach wrapper {u_chip0 u_chip1 u_chip2 u_chip3 u_gram u_sym u_fact0 u_fact1} {
  if {![dict exists $srams $wrapper]} {
    utl::error FLW 911 "SRAM $wrapper.u_macro not found."
  }
}
if {[dict size $srams] != 8} {
  utl::error FLW 912 "Expected 8 SRAMs, found [dict size $srams]."
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set chip_master [[dict get $srams u_chip0] getMaster]
set wide_master [[dict get $srams u_gram] getMaster]
set chip_width [$chip_master getWidth]
set wide_width [$wide_master getWidth]
set strip_height [$wide_master getHeight]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# NORTH STRIP
# u_chip0 to u_chip3 west to east, flush with the north core edge, pins
# facing south towards the correlator.
set north_y [expr {[$core yMax] - $strip_height}]
set chip_gap [expr {($core_width - 4 * $chip_width) / 3}]
foreach index {0 1 2 3} {
  set x [snap [expr {[$core xMin] + $index * ($chip_width + $chip_gap)}] $site [$core xMin]]
  if {$index == 3} {
    set x [expr {[$core xMax] - $chip_width}]
  }
  place_sram [dict get $srams u_chip$index] $x $north_y R0
}

# MIDDLE STRIP
# u_gram, a 60 um channel, u_sym and a 100 um channel to the east edge,
# pins facing south. The solver band below the middle strip gets 57% of the
# height left between the strips, the band above it carries the chip-buffer
# ports. In run 008, with u_sym flush east, the only way north and south in
# the east 1,630 um of the core was the 60 um channel: the output unit
# straddled u_sym, and its worst path went through that channel twice
# (1.22 pF on one net). The east channel gives the output unit its own way.
set free_height [expr {$core_height - 3 * $strip_height}]
set solver_band [snap [expr {round(0.57 * $free_height)}] $row_height 0]
set middle_y [expr {[$core yMin] + $strip_height + $solver_band}]
set channel [expr {round(60.0 * $dbu)}]
set east_channel [expr {round(100.0 * $dbu)}]
set sym_x [snap [expr {[$core xMax] - $east_channel - $wide_width}] $site [$core xMin]]
set gram_x [snap [expr {$sym_x - $channel - $wide_width}] $site [$core xMin]]
place_sram [dict get $srams u_gram] $gram_x $middle_y R0
place_sram [dict get $srams u_sym] $sym_x $middle_y R0

# Soft placement blockages keep the placer's logic out of both channels,
# which are left to routing and to repair buffers. Run 008 overflowed at
# the mouths of the filled 60 um channel.
foreach {left right} [list [expr {$gram_x + $wide_width}] $sym_x [expr {$sym_x + $wide_width}] [$core xMax]] {
  set blockage [odb::dbBlockage_create $block $left $middle_y $right [expr {$middle_y + $strip_height}]]
  $blockage setSoft
}

# SOUTH STRIP
# u_fact0, a 300 um gap for the AXI4-Lite, clock and test pins, and
# u_fact1, mirrored so that their pins face north towards the solver.
set pin_gap [expr {round(300.0 * $dbu)}]
set fact1_x [snap [expr {[$core xMin] + $wide_width + $pin_gap}] $site [$core xMin]]
place_sram [dict get $srams u_fact0] [$core xMin] [$core yMin] MX
place_sram [dict get $srams u_fact1] $fact1_x [$core yMin] MX

foreach wrapper [dict keys $srams] {
  set inst [dict get $srams $wrapper]
  set box [$inst getBBox]
  utl::info FLW 913 [format "%-8s %-4s %9.2f %9.2f" $wrapper [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
