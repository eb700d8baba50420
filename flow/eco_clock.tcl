# CLOCK ARRIVALS ON EXTRACTED PARASITICS
# Procedures that the clock trim below reads.

# Rising late arrival at each clk_core register clock pin, as
# {arrival iterm sram}. An SRAM's arrival counts its listed advance
# (SRAM_CLOCK_ADVANCE), as the own clock check counts it
# (scripts/check_clock_tree.tcl).
proc eco_clock_arrivals {} {
  set advance $::env(SRAM_CLOCK_ADVANCE)
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set sram [[$inst getMaster] isBlock]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set arrival [get_property $pin arrival_max_rise]
    if {$iterm eq "NULL" || ![string is double -strict $arrival]} {
      utl::error FLW 1001 "ECO clock: no arrival or pin at [get_full_name $pin]."
    }
    if {$sram} {
      set arrival [expr {$arrival + $advance}]
    }
    lappend arrivals [list $arrival $iterm $sram]
  }
  if {![llength $arrivals]} {
    utl::error FLW 1001 "ECO clock: no clk_core register found."
  }
  return [lsort -real -index 0 $arrivals]
}

# The roots above a clock net, nearest first: each gate's output and each
# tap's output on the way up to the clock's port and, for an SRAM's clock
# pin, the first driver above its pin that is not a delay buffer of the
# tree balance (its own clock buffer, which the balance took as the
# SRAM's root). Delay buffers of a chain are stepped through.
proc eco_clock_roots {net sram} {
  set roots {}
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      lappend roots $driver
      set input [$inst findITerm CLK]
    } else {
      if {[string match *_tap $name] || ($sram && ![string match *_delay_* $name])} {
        lappend roots $driver
        set sram 0
      }
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $roots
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
# weighs two moves on the arrivals so predicted, over the clk_core flops and
# SRAMs together, each SRAM counted later by the listed advance as the own
# clock check counts it: a root above the latest register (a gate, a tap
# or the SRAM's own clock buffer) loses the first delay buffer of its chain
# (its loads go to its input's net), or the root nearest the earliest
# register gets one sg13g2_buf_8, named <root>_delay_liftN. A register
# moves with every root above it. It takes the move that leaves the
# smallest spread and repeats while the spread is over the target and each
# move narrows it by 5 ps or more, at most eight times. Run 035's trim
# weighed the flops only (0.456 ns) and did nothing, while u_fact0's SRAM,
# three buffers deep, lay 0.719 ns after the earliest flop with its advance
# counted. The lift is the balance's own move made on extracted arrivals:
# the trunks run at 0.40 um on Metal4 and Metal5, which the balance reads
# at Metal4's figures for one track, and run 032's final database had the
# taps far along the trunk 0.11 to 0.30 ns earlier at their outputs than
# its tree database (clk_core_r1_tap 0.657 against 0.953 ns at slow), and
# the latest trees, u_cg_corr's among them, had no delay buffer to take
# out. The round's timing
# repair and route then run on the changed trees. Arrivals are those of the
# ECO's timer (derates in), so the target of 0.5 ns is about 0.48 ns of
# the own check's nominal figure.
set ::eco_trim_target 0.50
set ::eco_trim_steps 8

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
# that net and its output left unconnected; its output net, with no pin
# left but the buffer's, is destroyed. The trunk restore step's session
# (flow/trunk_restore_step.tcl) takes the buffer out and routes its input
# net again. A cell destroyed under the route step's router ended the
# round's detailed route in the router's pin access with signal 11 (run
# 031, three tries, also with its wires removed first and with one
# buffer); with the buffer kept, the round routed to 0 violations (trial
# tr19). With the output net kept as a net of one pin, the round's route
# in a session of its own stopped on it with DRT-0222 (pin not visited by
# any guide, run 036's first fill step). Both nets' wires are removed
# first. The buffer carries the property eco_trimmed, by which the
# restore step knows it from the tree's dummy loads (clkload*), whose
# outputs are unconnected too and which stay.
proc eco_trim_remove {inst} {
  odb::dbBoolProperty_create $inst eco_trimmed 1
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
  $output disconnect
  if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
    odb::dbNet_destroy $out_net
  }
}

# The spread over the registers with each root's chain moved by its
# shift (a register moves by the sum over the roots above it), as
# {low high latest_roots earliest_roots}.
proc eco_trim_spread {registers shift} {
  set low ""
  set high ""
  set late {}
  set early {}
  foreach register $registers {
    lassign $register arrival keys
    foreach key $keys {
      if {[dict exists $shift $key]} {
        set arrival [expr {$arrival + [dict get $shift $key]}]
      }
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
      set early $keys
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set late $keys
    }
  }
  return [list $low $high $late $early]
}

proc eco_trim_shifted {shift key delay} {
  dict set shift $key [expr {([dict exists $shift $key] ? [dict get $shift $key] : 0.0) + $delay}]
  return $shift
}

proc eco_trim_clock {} {
  # Each register's arrival and roots, and each root's chain with the delay
  # of each of its buffers, from this extraction.
  set registers {}
  set chains {}
  set roots {}
  set delays {}
  foreach entry [eco_clock_arrivals] {
    lassign $entry arrival iterm sram
    set keys {}
    foreach root [eco_clock_roots [$iterm getNet] $sram] {
      set key [[$root getInst] getName]
      lappend keys $key
      if {![dict exists $chains $key]} {
        dict set roots $key $root
        set chain {}
        foreach inst [eco_trim_chain $root] {
          set delay [expr {[eco_trim_arrival $inst X] - [eco_trim_arrival $inst A]}]
          if {[llength $chain]} {
            lappend delays $delay
          }
          lappend chain [list $inst $delay]
        }
        dict set chains $key $chain
      }
    }
    lappend registers [list $arrival $keys]
  }
  # A lift adds one sg13g2_buf_8 at a root, taken at the median delay of
  # the chain buffers below the first of their chain as extracted.
  set lift_delay 0.095
  if {[llength $delays]} {
    set lift_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
  }
  set shift {}
  set moves {}
  set lifts {}
  set spread ""
  for {set step 0} {$step <= $::eco_trim_steps} {incr step} {
    lassign [eco_trim_spread $registers $shift] low high late early
    set new_spread [expr {$high - $low}]
    if {$step == 0} {
      utl::info FLW 1024 [format "ECO clock trim: clk_core registers (SRAMs advanced %.3f ns) from %.3f to %.3f ns, spread %.3f ns (target %.2f), latest below %s, earliest below %s." \
        $::env(SRAM_CLOCK_ADVANCE) $low $high $new_spread $::eco_trim_target [lindex $late 0] [lindex $early 0]]
    } elseif {$new_spread > $spread - 0.005} {
      # No gain: the last move is undone before anything is changed.
      lassign [lindex $moves end] kind key inst delay
      set moves [lrange $moves 0 end-1]
      if {$kind eq "trim"} {
        set shift [eco_trim_shifted $shift $key $delay]
        dict set chains $key [concat [list [list $inst $delay]] [dict get $chains $key]]
      } else {
        set shift [eco_trim_shifted $shift $key -$delay]
        dict incr lifts $key -1
      }
      break
    } else {
      utl::info FLW 1024 [format "ECO clock trim: predicted spread %.3f ns, latest below %s, earliest below %s." \
        $new_spread [lindex $late 0] [lindex $early 0]]
    }
    set spread $new_spread
    if {$spread <= $::eco_trim_target || $step == $::eco_trim_steps} {
      break
    }
    # Two kinds of move are weighed: the first delay buffer taken out of
    # the chain of a root above the latest register, or one buffer added
    # at the root nearest the earliest register (at most three on one root,
    # and none on a root that lost one). The move that leaves the smallest
    # spread is taken.
    set best ""
    set best_spread $spread
    foreach key $late {
      if {![llength [dict get $chains $key]] || [dict exists $lifts $key]} {
        continue
      }
      lassign [lindex [dict get $chains $key] 0] inst delay
      lassign [eco_trim_spread $registers [eco_trim_shifted $shift $key -$delay]] trial_low trial_high
      if {$trial_high - $trial_low < $best_spread} {
        set best [list trim $key $inst $delay]
        set best_spread [expr {$trial_high - $trial_low}]
      }
    }
    set trimmed [lmap move $moves { expr {[lindex $move 0] eq "trim" ? [lindex $move 1] : ""} }]
    set key [lindex $early 0]
    if {$key ne "" && $key ni $trimmed && (![dict exists $lifts $key] || [dict get $lifts $key] < 3)} {
      lassign [eco_trim_spread $registers [eco_trim_shifted $shift $key $lift_delay]] trial_low trial_high
      if {$trial_high - $trial_low < $best_spread} {
        set best [list lift $key "" $lift_delay]
        set best_spread [expr {$trial_high - $trial_low}]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best kind key inst delay
    if {$kind eq "trim"} {
      dict set chains $key [lrange [dict get $chains $key] 1 end]
      set shift [eco_trim_shifted $shift $key -$delay]
    } else {
      set shift [eco_trim_shifted $shift $key $delay]
      dict incr lifts $key
    }
    lappend moves $best
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach move $moves {
    lassign $move kind key inst delay
    if {$kind eq "trim"} {
      utl::info FLW 1026 [format "ECO clock trim: %s taken out of the tree of %s, which comes %.3f ns earlier." [$inst getName] $key $delay]
      eco_trim_remove $inst
    } else {
      set root [dict get $roots $key]
      lassign [[$root getInst] getLocation] x y
      set buffer ${key}_delay_lift[incr count]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [[$root getNet] getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      utl::info FLW 1057 [format "ECO clock lift: %s at the root of the tree of %s, which comes about %.3f ns later." $buffer $key $delay]
    }
  }
  return [llength $moves]
}
