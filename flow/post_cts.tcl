# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(JD_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The macros' clock pins allow 0.38 ns of slew at the slow corner, which
# the tree's shared leaf buffers miss over the strip lengths. Each pin gets
# a buffer of its own just outside the macro's pin edge.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] / double($dbu) - 6.0}]
  } else {
    set y [expr {[$macro_box yMax] / double($dbu) + 6.0}]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/A_CLK] \
    -location [list $x $y] -buffer_name [$inst getName]_clock
}
detailed_placement
estimate_parasitics -placement

# CLOCK FANOUT
# The builder's root buffer of a small tree can drive more than the
# fanout limit of 8. Its loads are split into groups of eight at most,
# each behind a buffer of its own, so that every branch keeps one level.
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $loads] > 8} {
    lappend wide $loads
  }
}
set split 0
foreach loads $wide {
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    # Each pin is looked up on its own: a Tcl list quotes the escaped
    # brackets of names such as u_solver.g_lane\[1\] a second time, and
    # get_pins then matches none of them (run 008 left a lane tree's root
    # at a fanout of 16 so).
    set pins {}
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      set pin [get_pins $load]
      if {$pin eq ""} {
        utl::error FLW 963 "Clock split: pin $load not found."
      }
      lappend pins $pin
    }
    # The name is given, since insert_buffer crashes while making one here.
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name clock_split_${split}_$first -net_name clock_split_${split}_$first
  }
  incr split
}
utl::info FLW 961 "Clock nets split for the fanout limit: $split"
detailed_placement
estimate_parasitics -placement

# FAR REGISTERS
# The tree builder hangs a register that lies apart from every cluster on
# a higher net of the tree, up to 490 um from that net's driver (run 012,
# 22 registers over 100 um). Its clock pin then sees the whole wire's
# slope: 195.8 ps at typical on u_corr.sym_wdata[35], 255 um from its
# driver, against a limit of 150 ps. Each register clock pin more than
# 100 um from its driver moves to a leaf of its own tree within 100 um, or,
# with no such leaf, gets one buffer halfway along the line from its driver
# to the pin.
set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"
        || [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > 100.0} {
      lappend far [list $iterm $driver_x $driver_y $x $y $distance]
    }
  }
}
# A far register is first moved to the nearest leaf net of its own tree
# (the same gate or tap above it) that has a free place under the fanout
# limit of 8 and a driver within 100 um. The chains alone gave run 014 a
# register three buffers deep behind a 219 um gap that the legalizer left
# at an SRAM strip (u_input.gram_addr[2], 2.614 ns against a mean of 1.706
# ns at slow on the final database, 1.136 ns of skew against 0.6). A
# register with no such leaf near it keeps the chain.
proc clock_tree_root {net} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match *_tap [$inst getName]]} {
      return [$net getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N}
        && ![[[$iterm getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves [list $net [clock_tree_root $net] [llength [$net getITerms]]]
  }
}
set kept {}
set moved 0
foreach entry $far {
  lassign $entry iterm driver_x driver_y x y distance
  set root [clock_tree_root [$iterm getNet]]
  set best ""
  set best_distance 100.0
  foreach leaf $leaves {
    lassign $leaf net leaf_root count
    if {$leaf_root ne $root || $net eq [$iterm getNet] || $count > 8} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
    set leaf_distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
    if {$leaf_distance < $best_distance} {
      set best $net
      set best_distance $leaf_distance
    }
  }
  set others 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && $load ne $iterm} {
      incr others
    }
  }
  if {$best eq "" || !$others} {
    lappend kept $entry
    continue
  }
  set register [[$iterm getInst] getName]
  set pin [get_pins $register/[[$iterm getMTerm] getName]]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin [get_nets [$best getName]] $pin
  set leaves [lmap leaf $leaves {
    expr {[lindex $leaf 0] eq $best ? [list $best [lindex $leaf 1] [expr {[lindex $leaf 2] + 1}]] : $leaf}
  }]
  incr moved
  utl::info FLW 967 [format "Clock: register %s, %.0f um from its driver, moved to leaf %s %.0f um away." \
    $register $distance [$best getName] $best_distance]
}
utl::info FLW 968 "Clock: far registers moved to a leaf of their tree: $moved"
# The moved pins leave the estimated parasitics stale (EST-0104 in the
# buffer insertion below), so they are estimated again.
estimate_parasitics -placement
set far $kept

set far_count 0
foreach entry $far {
  lassign $entry iterm driver_x driver_y x y distance
  # One buffer: the register then sits one level below the net that it
  # hung on, about as deep as the leaves. A chain of one buffer for each
  # 120 um made run 014's u_input.gram_addr[2] three levels deeper.
  set buffers 1
  set register [[$iterm getInst] getName]
  set load [get_pins $register/[[$iterm getMTerm] getName]]
  for {set i 0} {$i < $buffers} {incr i} {
    set share [expr {double($buffers - $i) / ($buffers + 1)}]
    set location [list [expr {($driver_x + $share * ($x - $driver_x)) / $dbu}] \
                       [expr {($driver_y + $share * ($y - $driver_y)) / $dbu}]]
    set name clock_far_${far_count}_$i
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load -location $location \
      -buffer_name $name -net_name $name
    set buffer "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set buffer [$candidate getInst]
      }
    }
    if {$buffer eq "NULL"} {
      utl::error FLW 966 "Clock: no buffer drives $register after insertion."
    }
    [$iterm getNet] setSigType CLOCK
    set iterm [$buffer findITerm A]
    set load [get_pins [$buffer getName]/A]
  }
  utl::info FLW 964 [format "Clock: register %s, %.0f um from its driver, behind %d buffers." \
    $register $distance $buffers]
  incr far_count
}
utl::info FLW 965 "Clock: registers far from their driver: $far_count"
detailed_placement
estimate_parasitics -placement

# TREE BALANCE (flow/tree_balance.tcl)
source $::env(FLOW_SCRIPTS)/tree_balance.tcl
tree_balance
global_connect

# REPAIR
source $::env(FLOW_SCRIPTS)/trunk_hold.tcl
hold_trunks 1
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
hold_trunks 0
check_placement -verbose
global_connect

report_clock_latency -scenes slow
report_worst_slack -max
report_worst_slack -min
