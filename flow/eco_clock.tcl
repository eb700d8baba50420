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

# Rising late arrival at each clk_core flop clock pin, SRAMs left out.
proc eco_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set arrival [get_property $pin arrival_max_rise]
    if {$iterm eq "NULL" || ![string is double -strict $arrival]} {
      utl::error FLW 1001 "ECO clock: no arrival or pin at [get_full_name $pin]."
    }
    lappend arrivals [list $arrival $iterm]
  }
  if {![llength $arrivals]} {
    utl::error FLW 1001 "ECO clock: no clk_core flop found."
  }
  return [lsort -real -index 0 $arrivals]
}

proc eco_clock_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The gate or tap above a clock net, or "" for a trunk.
proc eco_clock_root {net} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [string match *_tap [$inst getName]]} {
      return $driver
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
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

# CLOCK TRIM (part of the flow, in the ECO's first round)
# The tree balance delays each gate's and tap's tree at its root with a
# chain of sg13g2_buf_8 (flow/tree_balance.tcl, <root>_delay_N), judged on
# placement estimates. On the routed database the largest trees come
# earlier than that estimate and the smallest less so: run 026's tree
# database had u_cg_corr's tree (2,644 flops) at a mean of 2.246 ns and
# its copy u_cg_corr.u_cell_c0 (76 flops) at 2.236 ns, and its first
# extraction 1.890 and 2.180 ns. The spread over the flops then ends on
# those trees: 0.612 ns in run 025 and 0.616 ns in run 026 at slow, the
# earliest flop on u_cg_corr's tree and the latest on a copy's.
#
# On the first round's extraction, before its timing repair, the trim
# takes the tree of the latest clk_core flop and, if a delay buffer of the
# balance stands at its root, removes that buffer (its loads go to its
# input's net), which brings the tree earlier by that buffer's delay as
# extracted. It repeats on the arrivals so predicted while the spread is
# over the target and each removal narrows it by 5 ps or more, at most
# six times. The round's timing repair and route then run on the changed
# trees. Arrivals are those of the ECO's timer (derates in), so the
# target of 0.5 ns is about 0.48 ns of the own check's nominal figure.
set ::eco_trim_target 0.50
set ::eco_trim_steps 6

# The buffers of a root's delay chain, from the root down.
proc eco_trim_chain {root} {
  set prefix "[[$root getInst] getName]_delay_"
  set chain {}
  set driver $root
  while 1 {
    set net [$driver getNet]
    if {$net eq "NULL"} {
      break
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[string first $prefix [$inst getName]] != 0} {
      break
    }
    lappend chain $inst
    set driver [$inst findITerm X]
  }
  return $chain
}

proc eco_trim_arrival {inst pin} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    utl::error FLW 1025 "ECO clock trim: no pin [$inst getName]/$pin."
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 1025 "ECO clock trim: no arrival at [$inst getName]/$pin."
  }
  return $arrival
}

# Removes a chain buffer: its output net's loads go to its input's net,
# whose wires the round then routes again (eco_unroute_changed). Both nets'
# wires are removed first, so that the router of this session drops their
# shapes before the net and the cell go: with the wires still on the net,
# run 031's first round ended in the router's pin access (signal 11) after
# two buffers of one chain were removed.
proc eco_trim_remove {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  set in_net [$input getNet]
  set out_net [$output getNet]
  foreach net [list $in_net $out_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  # ECO_TRIM_KEEP=1 (trial tr19): the buffer stays, its input on its old
  # net and its output on a net of its own with no load.
  if {[info exists ::env(ECO_TRIM_KEEP)] && $::env(ECO_TRIM_KEEP)} {
    $input connect $in_net
    $output connect $out_net
    return
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc eco_trim_clock {} {
  # Each flop's arrival and tree, and each tree's chain with the delay of
  # each of its buffers, from this extraction.
  set flops {}
  set chains {}
  foreach entry [eco_clock_arrivals] {
    lassign $entry arrival iterm
    set root [eco_clock_root [$iterm getNet]]
    set key [expr {$root eq "" ? "" : [[$root getInst] getName]}]
    lappend flops [list $arrival $key]
    if {$key ne "" && ![dict exists $chains $key]} {
      set chain {}
      foreach inst [eco_trim_chain $root] {
        lappend chain [list $inst [expr {[eco_trim_arrival $inst X] - [eco_trim_arrival $inst A]}]]
      }
      dict set chains $key $chain
    }
  }
  set shift {}
  set removed {}
  set spread ""
  for {set step 0} {$step <= $::eco_trim_steps} {incr step} {
    set low ""
    set high ""
    set late ""
    foreach flop $flops {
      lassign $flop arrival key
      if {[dict exists $shift $key]} {
        set arrival [expr {$arrival - [dict get $shift $key]}]
      }
      if {$low eq "" || $arrival < $low} {
        set low $arrival
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
        set late $key
      }
    }
    set new_spread [expr {$high - $low}]
    if {$step == 0} {
      utl::info FLW 1024 [format "ECO clock trim: clk_core flops from %.3f to %.3f ns, spread %.3f ns (target %.2f), latest on the tree of %s." \
        $low $high $new_spread $::eco_trim_target $late]
    } elseif {$new_spread > $spread - 0.005} {
      # No gain: the last removal is undone before anything is changed.
      set last [lindex $removed end]
      set removed [lrange $removed 0 end-1]
      dict set shift [lindex $last 1] [expr {[dict get $shift [lindex $last 1]] - [lindex $last 2]}]
      dict set chains [lindex $last 1] [concat [list [list [lindex $last 0] [lindex $last 2]]] [dict get $chains [lindex $last 1]]]
      break
    } else {
      utl::info FLW 1024 [format "ECO clock trim: predicted spread %.3f ns, latest on the tree of %s." $new_spread $late]
    }
    set spread $new_spread
    if {$spread <= $::eco_trim_target || $late eq "" || $step == $::eco_trim_steps ||
        ![llength [dict get $chains $late]]} {
      break
    }
    lassign [lindex [dict get $chains $late] 0] inst delay
    dict set chains $late [lrange [dict get $chains $late] 1 end]
    # ECO_TRIM_ONE=1 (trial tr18): at most one buffer from each chain.
    if {[info exists ::env(ECO_TRIM_ONE)] && $::env(ECO_TRIM_ONE)} {
      dict set chains $late {}
    }
    dict set shift $late [expr {([dict exists $shift $late] ? [dict get $shift $late] : 0.0) + $delay}]
    lappend removed [list $inst $late $delay]
  }
  foreach entry $removed {
    lassign $entry inst key delay
    utl::info FLW 1026 [format "ECO clock trim: %s removed, the tree of %s %.3f ns earlier." [$inst getName] $key $delay]
    eco_trim_remove $inst
  }
  return [llength $removed]
}
