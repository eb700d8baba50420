# SCAN CHAINS
# Eight chains by location, stitched before the pins are placed so that the
# pin placer sees their ends: chains 0 to 6 on clk_core, west to east, and
# chain 7 on clk_cfg. Each chain rises through the west half of its stripe
# and comes back down the east half towards the scan ports on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set cfg_chain 7

proc lib_cell {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

# Follows a clock net back through buffers and clock gates to its port. The
# step through each driver takes the input with a combinational arc to the
# driving pin, which is A of a buffer and CLK of a clock gate.
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 971 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set cell [lib_cell $inst]
    set inputs {}
    if {$cell ne "" && ![get_property $cell is_inverter]} {
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "combinational" && [[$arcs to] bus_name] eq [[$driver getMTerm] getName]} {
          lappend inputs [[$arcs from] bus_name]
        }
      }
    }
    set inputs [lsort -unique $inputs]
    if {[llength $inputs] != 1} {
      utl::error FLW 972 "Clock net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]),\
        which is neither a buffer nor a clock gate."
    }
    set net [[$inst findITerm [lindex $inputs 0]] getNet]
  }
  utl::error FLW 973 "Clock net [$net getName] reaches no port within 100 cells."
}

# Orders flops, given as {inst x y}, in horizontal bands that run alternately
# east and west, from the bottom up or from the top down. For evenly spread
# flops a band height of sqrt(3 w h / n) balances the runs along the bands
# against the zigzag inside them.
proc snake {flops upward} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [lindex $flop 1]
    lappend ys [lindex $flop 2]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1.0)}]
  set height [expr {max($y_max - $y_min, 1.0)}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $flops])}]

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$upward} {
      set row [expr {int(($y - $y_min) / $band)}]
    } else {
      set row [expr {int(($y_max - $y) / $band)}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc u_shape {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [snake [lrange $flops 0 [expr {$half - 1}]] 1] [snake [lrange $flops $half end] 0]]
}

# CLOCK DOMAINS
set clock_nets {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 974 "Scan flop [$inst getName] is not placed."
  }
  dict lappend clock_nets [[$inst findITerm CLK] getNet] $inst
}
set domains {}
set locations {}
dict for {net flops} $clock_nets {
  set port [clock_port $net]
  foreach inst $flops {
    set box [$inst getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set locations $inst $location
    dict lappend domains $port [list $inst {*}$location]
  }
}
if {[lsort [dict keys $domains]] ne {clk_cfg clk_core}} {
  utl::error FLW 975 "Scan flops are clocked from [dict keys $domains], not from clk_core and clk_cfg."
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes from a reset port through buffers and inverters only
# is the first stage of a reset synchronizer. No chain may end on one,
# because scan_out would then carry a metastable signal out of the block.
set first_stages {}
foreach port {rst_core_n rst_cfg_n} {
  set found 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages $inst
        incr found
        continue
      }
      set cell [lib_cell $inst]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {!$found} {
    utl::error FLW 976 "No synchronizer first stage found behind $port."
  }
}
utl::info FLW 977 "Synchronizer first stages: [lmap inst $first_stages {$inst getName}]."

# ORDER
# The clk_core flops are cut into stripes of equal count from west to east.
set chains {}
set core_flops [lsort -real -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $count / $core_chains}]
  set last [expr {($index + 1) * $count / $core_chains - 1}]
  dict set chains $index [list clk_core [u_shape [lrange $core_flops $first $last]]]
}
dict set chains $cfg_chain [list clk_cfg [u_shape [dict get $domains clk_cfg]]]

# CHAIN STARTS
# A chain's first flop takes scan_in, so its clock counts in the port skew.
# The SRAM registers are fixed at the macros' pin edges, apart from the
# tree's clusters, and their clocks come late: in run 021, chain 4 started
# on u_fact1.rdata[8], whose clock at slow came 2.299 ns after the edge
# against a mean of 1.777 ns over the port registers, 0.522 ns of port skew
# against 0.5 ns. A chain that would start on a flop wired straight to an
# SRAM pin starts on the first flop of its order that is not.
proc sram_register {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}
dict for {index chain} $chains {
  lassign $chain clock order
  if {![sram_register [lindex $order 0]]} {
    continue
  }
  set position -1
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {![sram_register [lindex $order $i]]} {
      set position $i
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 1006 "Scan chain $index holds only SRAM registers."
  }
  set start [lindex $order $position]
  set order [linsert [lreplace $order $position $position] 0 $start]
  dict set chains $index [list $clock $order]
  utl::info FLW 1007 "Scan chain $index starts on [$start getName], not on an SRAM register."
}

# CHAIN ENDS
# A chain ends on a flop whose D is constant while both synchronized resets
# are asserted, so that scan_out is known after a reset in func mode. The
# flow's constraints hold scan_mode at 0 here. A flop whose output is
# already a port is passed over, since that port would share its net with
# scan_out.
set second_stages {}
foreach inst $first_stages {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend second_stages [sta::find_pin "[[$iterm getInst] getName]/Q"]
    }
  }
}
if {![llength $second_stages]} {
  utl::error FLW 983 "No synchronizer second stage found."
}
set_case_analysis 1 $second_stages
set ends {}
dict for {port flops} $domains {
  foreach flop $flops {
    lassign $flop inst x y
    if {$inst in $first_stages || [llength [[[$inst findITerm Q] getNet] getBTerms]]} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]] ne "X"} {
      dict set ends $inst [list $port $x $y]
    }
  }
}
unset_case_analysis $second_stages

# Such flops are few and gather around the control logic, so a chain takes
# the one nearest its last flop from any chain of its clock, and the lengths
# shift by a flop or two.
set taken {}
for {set index 0} {$index <= $cfg_chain} {incr index} {
  lassign [dict get $chains $index] clock order
  set last [lindex $order end]
  if {[dict exists $ends $last]} {
    dict set taken $last $index
    continue
  }
  lassign [dict get $locations $last] last_x last_y
  set best ""
  set distance 0
  dict for {inst end} $ends {
    lassign $end port x y
    if {$port ne $clock || [dict exists $taken $inst]} {
      continue
    }
    set here [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {$best eq "" || $here < $distance} {
      set best $inst
      set distance $here
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 "No flop on $clock is left to end scan chain $index on."
  }
  dict set taken $best $index
  dict for {other chain} $chains {
    lassign $chain other_clock other_order
    set position [lsearch -exact $other_order $best]
    if {$position >= 0} {
      dict set chains $other [list $other_clock [lreplace $other_order $position $position]]
    }
  }
  lassign [dict get $chains $index] clock order
  dict set chains $index [list $clock [concat $order [list $best]]]
  utl::info FLW 982 "Scan chain $index ends on [$best getName], [format %.0f $distance] um from its last flop."
}

# STITCH
# The last flop's Q net takes the scan_out port in place of its tie cell.
dict for {index chain} $chains {
  lassign $chain clock order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    set inputs 0
    foreach pin [$tie getITerms] {
      incr inputs [$pin isInputSignal]
    }
    if {![$iterm isOutputSignal] || $inputs > 0} {
      utl::error FLW 978 "scan_out\[$index\] reaches [$tie getName] ([[$tie getMaster] getName]), expected only a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  $scan_out disconnect
  $scan_out connect $previous
  odb::dbNet_destroy $tie_net
}

# CHAIN FILE
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $chain_file w]
puts $stream "# Scan chains of $::env(DESIGN_NAME), generated by flow/scan_stitch.tcl: a line\
  'chain INDEX CLOCK LENGTH' and then its flops from scan_in to scan_out."
dict for {index chain} $chains {
  lassign $chain clock order
  puts $stream "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $stream [string map {\\ {}} [$inst getName]]
  }
  utl::info FLW 979 "Scan chain $index on $clock: [llength $order] flops, scan_in\[$index\] to scan_out\[$index\]."
}
close $stream
utl::info FLW 980 "Scan chains written to $chain_file."
