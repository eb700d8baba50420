# CLOCK ARRIVALS ON EXTRACTED PARASITICS
# Procedures that the clock trim below reads.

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

# Takes a chain buffer out of its tree: its output net's loads go to its
# input's net, whose wires the round then routes again
# (eco_unroute_changed), and the buffer stays where it is, its input on
# that net and its output on a net of its own with no load. It is removed
# in the trunk restore step's session (flow/trunk_restore_step.tcl). A
# cell destroyed here, under the route step's router, ended the round's
# detailed route in the router's pin access with signal 11 (run 031, three
# tries, also with its wires removed first and with one buffer); with the
# buffer kept, the round routed to 0 violations (trial tr19). Both nets'
# wires are removed first.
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
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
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
    dict set shift $late [expr {([dict exists $shift $late] ? [dict get $shift $late] : 0.0) + $delay}]
    lappend removed [list $inst $late $delay]
  }
  foreach entry $removed {
    lassign $entry inst key delay
    utl::info FLW 1026 [format "ECO clock trim: %s taken out of the tree of %s, which comes %.3f ns earlier." [$inst getName] $key $delay]
    eco_trim_remove $inst
  }
  return [llength $removed]
}
