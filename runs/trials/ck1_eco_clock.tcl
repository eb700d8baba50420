# TRIAL CK1: CLOCK STEP OF THE ECO (not part of the flow)
# Taken out of flow/eco_clock.tcl, where it ran with ECO_CLOCK=1 up to
# commit f73b686. To run it, source this file after flow/eco_clock.tcl
# and call eco_balance_clock in each ECO round before the timing repair
# (flow/route_eco.tcl at f73b686 shows where).
#
# CLOCK SKEW ON EXTRACTED PARASITICS
# The tree is built and balanced on placement estimates, and the routed
# tree differs from them by tree and by wire length. Run 020 at slow:
# placement estimates gave each gate's and tap's tree a mean register
# arrival of 2.03 to 2.11 ns and 0.439 ns of skew over the flops; the final
# database read means of 1.577 to 1.792 ns (u_solver.g_lane[1]'s tree
# 0.50 ns earlier than estimated, u_solver.g_lane[0]'s 0.32 ns) and
# 0.751 ns of skew, against 0.6 ns. Its latest flops, u_fact1.rdata[*]
# at up to 2.194 ns, hang on two leaf buffers that one level-5 buffer of
# the register tree drives from 800 um away, above u_gram: 322 fF of
# wire, a slope of 0.609 ns at the leaves' inputs and 0.607 ns from the
# level-5 buffer's output to the leaves' outputs.
#
# With ECO_CLOCK=1 (trial ck1 only; not part of the flow), each ECO round
# before the last reads the clk_core flops'
# arrivals on the extracted parasitics and, while their spread is over
# the target:
# - late flops: where a flop more than the target after the earliest one
#   hangs on a leaf buffer more than 300 um from that buffer's driver, the
#   loads of that driver's net more than 300 um away get a sg13g2_buf_8
#   halfway between the driver and their centre, which halves the wire
#   that each stage drives;
# - early trees: a gate's or tap's tree whose earliest flop lies more than
#   the target before the latest flop, and whose latest flop stays more
#   than 0.15 ns before it, gets a sg13g2_buf_8 at its root.
# The round's timing repair then runs on the changed tree, and its route
# and extraction show the result.
#
# Trial ck1 (scripts/eco_trial.tcl, one round on run 020's last ECO
# database): ten buffers on far leaf nets and four at tree roots; setup
# needed no repair and hold 14 buffers. After the route, skew over the
# flops at slow read 0.638 ns (1.577 to 2.214 ns), against 0.751 ns
# before. The roots' buffers raised u_solver.g_lane[1]'s tree by
# 0.135 ns, but five of the far-leaf buffers sat on solver leaf nets,
# whose flops then came latest (u_solver.half_re_low_1[11] at 2.213 ns,
# 2.034 ns before): a buffer halfway along those wires cost more than the
# wire it split. The step is therefore not in the flow.
set ::eco_skew_target 0.55
set ::eco_clock_count 0

proc eco_clock_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}


proc eco_balance_clock {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [eco_clock_arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  utl::info FLW 1002 [format "ECO clock: clk_core flops from %.3f to %.3f ns, skew %.3f ns (target %.2f)." \
    $earliest $latest [expr {$latest - $earliest}] $::eco_skew_target]
  if {$latest - $earliest <= $::eco_skew_target} {
    return 0
  }
  set added 0

  # Late flops behind a far leaf.
  set nets {}
  foreach entry $arrivals {
    lassign $entry arrival iterm
    if {$arrival - $earliest <= $::eco_skew_target} {
      continue
    }
    set leaf_driver [[$iterm getNet] getFirstOutput]
    if {$leaf_driver eq "NULL"} {
      continue
    }
    set leaf [$leaf_driver getInst]
    set input [$leaf findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    # The trunks, which carry the trunk rule, are not the tree's.
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [$net isDoNotTouch]} {
      continue
    }
    if {[eco_clock_distance $driver $input] > 300.0} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [eco_clock_distance $driver $load] <= 300.0} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set count [llength $pins]
    set x [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]
    set buffer eco_clock_[incr ::eco_clock_count]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer -net_name $buffer
    incr added
    utl::info FLW 1003 [format "ECO clock: %s at (%.0f, %.0f) um drives %d loads of %s, over 300 um from its driver." \
      $buffer $x $y $count $name]
  }

  # Early trees, on arrivals read again: the new buffers' nets are timed
  # on placement estimates until the round's route.
  if {$added} {
    set arrivals [eco_clock_arrivals]
    set latest [lindex $arrivals end 0]
    utl::info FLW 1002 [format "ECO clock: clk_core flops from %.3f to %.3f ns after the far leaves." \
      [lindex $arrivals 0 0] $latest]
  }
  set trees {}
  foreach entry $arrivals {
    lassign $entry arrival iterm
    set root [eco_clock_root [$iterm getNet]]
    if {$root eq ""} {
      continue
    }
    set key [[$root getInst] getName]
    if {![dict exists $trees $key]} {
      dict set trees $key [list $root $arrival $arrival]
    }
    lassign [dict get $trees $key] root low high
    dict set trees $key [list $root [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  dict for {key tree} $trees {
    lassign $tree root low high
    utl::info FLW 1004 [format "ECO clock: tree of %s from %.3f to %.3f ns." $key $low $high]
    if {$latest - $low > $::eco_skew_target && $latest - $high > 0.15} {
      lassign [$root getAvgXY] found x y
      set buffer eco_clock_[incr ::eco_clock_count]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [[$root getNet] getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer -net_name $buffer
      incr added
      utl::info FLW 1005 "ECO clock: $buffer at the root of the tree of $key."
    }
  }
  return $added
}
