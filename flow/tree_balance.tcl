# TREE BALANCE
# The tree builder balances each gate's tree on its own. The roots are the
# gates' outputs and the taps' outputs of both clocks, and a tree whose
# mean register arrival lies more than 0.1 ns before the latest tree's
# gets a buffer at its root in each round, or a delay cell while it is more
# than 0.9 ns early, since paths between all of them are timed.
#
# The balance runs on placement estimates, with the clock nets taken at
# Metal4's figures (tree_balance_wire_model below). A second pass on
# global-route estimates after the global route (trial t3, on trial t2's
# tree database) could only add delay: it delayed every tree to the latest,
# clk_cfg's at 2.815 ns, and the repair after it stopped on an
# inconsistent parasitics state (EST-0104), so it is not in the flow.
proc tree_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$inst findITerm X] ne "NULL"} {
        # Buffers and delay cells are stepped through. The tree builder's
        # dummy loads are buffers with a free output.
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
        lappend registers [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $registers
}

proc tree_loads {net} {
  set loads {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm X] ne "NULL"} {
        set next [[$inst findITerm X] getNet]
      } else {
        lappend loads [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    set net $next
  }
  return $loads
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The first pass takes the clock nets at Metal4's figures (those of
# flow/corner_rc.tcl at each corner) in place of the platform's one clock
# wire model, and the repair after it reads the flow's models again. On
# run 021's tree database the trees' mean arrivals then lay 0.072 to
# 0.207 ns after those of its final database, against 0.314 to 0.503 ns
# with the platform's model. On the tree database of trial t2 (six taps,
# balanced with the platform's model) they followed its global-route
# estimate to within 0.05 to 0.15 ns; the platform's model had taken the
# far trees for late and delayed the two taps nearest the root, which the
# global-route estimate then put 0.64 ns after the earliest tap.
proc tree_balance_wire_model {} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set_wire_rc -corner $corner -clock -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
  }
}

proc tree_roots {} {
  set roots {}
  set macro_roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      lappend roots [$inst findITerm GCLK]
    } elseif {[regexp {^clk_(core|cfg)(_r[0-9]+)?_tap$} [$inst getName]]} {
      lappend roots [$inst findITerm X]
    } elseif {[[$inst getMaster] isBlock]} {
      foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend macro_roots $iterm
        }
      }
    }
  }
  return [list $roots $macro_roots]
}

# The clk_core flop clock pins' earliest and latest arrival, as the own
# clock check reads them (scripts/check_clock_tree.tcl): every register
# clock pin of clk_core alone, SRAMs left out.
proc core_flop_window {} {
  set low ""
  set high ""
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 969 "Tree balance: no arrival at [get_full_name $pin]."
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  if {$low eq ""} {
    utl::error FLW 969 "Tree balance: no clk_core flop found."
  }
  return [list $low $high]
}

proc tree_balance {} {
  lassign [tree_roots] roots macro_roots
  # The own clock check counts each SRAM's arrival plus the listed advance
  # (SRAM_CLOCK_ADVANCE, at most 0.4 ns) against the earliest and the latest
  # clk_core flop. Once no tree takes a buffer in a round, an SRAM clock
  # gets a buffer (about 0.095 ns at slow) while that sum lies more than
  # 0.05 ns before the middle of the flops' spread, so that it ends as near
  # the middle as one buffer allows. A tap's delay moves the SRAMs below it
  # too: weighed in the same rounds as the trees, u_fact0's SRAM took its
  # own buffers while its tap (clk_core_r0_tap) was still being delayed,
  # and ended 0.19 ns after the middle (first tree step of run 036). Run
  # 035 brought each SRAM to 0.3 ns before the latest tree's mean instead:
  # u_fact0's SRAM took three buffers, and on the final database its pin,
  # advance counted, lay 0.719 ns after the earliest flop at slow.
  set macro_advance $::env(SRAM_CLOCK_ADVANCE)
  tree_balance_wire_model
  estimate_parasitics -placement
  for {set round 0} {$round < 20} {incr round} {
    set latest 0.0
    set means {}
    foreach root $roots {
      set mean [mean_arrival [tree_registers [$root getNet]]]
      lappend means $mean
      set latest [expr {max($latest, $mean)}]
    }
    set added 0
    foreach root $roots mean $means {
      set name [[$root getInst] getName]
      utl::info FLW 960 [format "Tree of %s: mean register arrival %.3f ns, latest %.3f ns." $name $mean $latest]
      if {$latest - $mean > 0.1} {
        set cell [expr {$latest - $mean > 0.9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
        insert_buffer -buffer_cell $cell -net [[$root getNet] getName] -buffer_name ${name}_delay_$round
        incr added
      }
    }
    if {$added} {
      detailed_placement
      estimate_parasitics -placement
      continue
    }
    lassign [core_flop_window] low high
    set middle [expr {($low + $high) / 2.0}]
    foreach root $macro_roots {
      set name [[$root getInst] getName]
      set pin [lindex [tree_loads [$root getNet]] 0]
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      utl::info FLW 962 [format "SRAM clock %s: arrival %.3f ns, with the advance %.3f ns; clk_core flops %.3f to %.3f ns." \
        $pin $arrival [expr {$arrival + $macro_advance}] $low $high]
      if {$middle - ($arrival + $macro_advance) > 0.05} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [[$root getNet] getName] -buffer_name ${name}_delay_$round
        incr added
      }
    }
    if {!$added} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  source $::env(FLOW_SCRIPTS)/corner_rc.tcl
  estimate_parasitics -placement
  global_connect
}
