# OUTPUT REGISTERS AT THE EAST PINS
# jd_output sits at the solver band's east end, by the symbol store and the
# east pins (specification, floorplan). Left free, the placer spread 440 of
# its 746 registers, all 64 sym_data registers among them, into the band
# above the middle strip, while sym_ready, its handshake logic and the east
# pins stayed below u_sym (runs 014 to 017). Every sym_data enable then
# went round the macro: the worst path of the ECO's first extraction in
# runs 014, 016 and 017 (-0.85 ns, sym_ready to u_output.sym_data), and in
# trial tg7 a repair buffer timed at +0.107 ns on placement estimates
# drove 213 fF of routed wire across the strip (-0.644 ns).
# The registers that drive the sym_* output ports directly are fixed here,
# before global placement, in a block at the east end of the band between
# the middle and south strips, in port order: three to a row, every other
# row, so that the rows between keep room for their data and enable logic.
# The pins follow them (flow/pins.tcl keeps the east side's range) and
# the rest of jd_output follows its registers. Like the SRAM registers
# they are released after detailed placement (flow/pre_cts.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set per_row 3
set edge_gap [expr {round(24.0 * $dbu)}]

proc output_macro_box {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper?u_macro" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 986 "SRAM $wrapper not found for the output registers."
}

set targets {}
foreach bterm [$block getBTerms] {
  if {![string match sym_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![string match sg13g2_*dfrbp* [[$driver getMaster] getName]]} {
    utl::error FLW 987 "Output port [$bterm getName] is not driven by a register."
  }
  lappend targets [list [$bterm getName] $driver]
}
set targets [lsort -dictionary -index 0 $targets]

# Rows at the east end of the band, centred on its middle.
set sym [output_macro_box $block u_sym]
set fact1 [output_macro_box $block u_fact1]
set middle [expr {([$fact1 yMax] + [$sym yMin]) / 2}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$fact1 yMax] && [$box yMax] <= [$sym yMin] && [$box xMax] > [$sym xMax]} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
set needed [expr {2 * int(ceil([llength $targets] / double($per_row))) - 1}]
set first 0
foreach row $rows {
  if {[[$row getBBox] yMin] >= $middle - $needed * [[$row getBBox] dy] / 2} {
    break
  }
  incr first
}
if {$first + $needed > [llength $rows]} {
  utl::error FLW 988 "The band east of u_sym has [llength $rows] rows, and the output registers need $needed from row $first."
}
set index 0
foreach entry $targets {
  set inst [lindex $entry 1]
  set row [lindex $rows [expr {$first + 2 * ($index / $per_row)}]]
  set box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set pitch [expr {$width + 2 * $site_width}]
  set slot [expr {$per_row - 1 - $index % $per_row}]
  set x [expr {[$box xMax] - $edge_gap - ($slot + 1) * $pitch}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 989 "[llength $targets] output registers fixed at the east pins, rows $first to [expr {$first + $needed - 1}] of the band."
