# TRIAL: CLOCK NETS ACROSS THE MIDDLE SRAM ROW (not part of the flow)
# For each clock net, the loads that lie on the other side of the
# u_gram/u_sym row from the net's driver with both in the span of one
# macro, and the way round that macro's nearer end or the gap between the
# macros (twice the distance from the span's nearer end), on straight
# lines between the pins. No timing is read.
#   make -C $FLOW_HOME DESIGN_CONFIG=<checkout>/flow/config.mk \
#     WORK_HOME=<run>/build/flow NUM_CORES=2 run \
#     RUN_SCRIPT=<checkout>/runs/trials/clock_crossings.tcl \
#     RUN_LOG_NAME_STEM=trial_cross TRIAL_DB=<odb>
# Used for run 032's tree database and trial tr29 (runs/032_tap_distance.rst).
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ranges {}
set ylo 1e9; set yhi -1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  set y0 [expr {[$b yMin]/double($dbu)}]; set y1 [expr {[$b yMax]/double($dbu)}]
  if {$y0 < 500 || $y0 > 1200} continue
  lappend ranges [list [expr {[$b xMin]/double($dbu)}] [expr {[$b xMax]/double($dbu)}]]
  set ylo [expr {min($ylo,$y0)}]; set yhi [expr {max($yhi,$y1)}]
}
puts "STRIP y $ylo $yhi ranges $ranges"
proc detour {x1 y1 x2 y2} {
  if {!(min($y1,$y2) < $::ylo && max($y1,$y2) > $::yhi)} { return 0 }
  set lo [expr {min($x1,$x2)}]; set hi [expr {max($x1,$x2)}]
  foreach r $::ranges {
    lassign $r a b
    if {$lo >= $a && $hi <= $b} { return [expr {2*min($lo-$a, $b-$hi)}] }
  }
  return 0
}
set total 0; set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set drv [$net getFirstOutput]
  if {$drv eq "NULL"} continue
  lassign [$drv getAvgXY] f dx dy
  set dx [expr {$dx/double($dbu)}]; set dy [expr {$dy/double($dbu)}]
  set worst 0; set wl ""; set n 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    lassign [$it getAvgXY] f x y
    set x [expr {$x/double($dbu)}]; set y [expr {$y/double($dbu)}]
    set d [detour $dx $dy $x $y]
    if {$d > 0} { incr n; if {$d > $worst} { set worst $d; set wl "[[$it getInst] getName] ([format %.0f $x] [format %.0f $y])" } }
  }
  if {$n} { incr nets; puts [format "CROSS %-50s drv %-40s (%.0f %.0f) %2d loads across, worst detour %.0f um to %s" [$net getName] [[$drv getInst] getName] $dx $dy $n $worst $wl] }
}
puts "CROSSNETS $nets"
