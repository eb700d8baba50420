# CLOCK TRUNKS
# Each clock port drives one root buffer at the port. Its net, the trunk,
# feeds the clock gates' CLK pins and the tap buffers that head the trees
# of the ungated sinks, one for each region of them, and nothing else, so
# no register hangs on a trunk net. The tree builder then works only below
# the taps and below each gate.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_16]
set gate_master [$db findMaster sg13g2_slgcp_1]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# REGIONS OF SINKS
# K-means on the sinks' places, started from the sink farthest from the
# centroid and then each farthest from the chosen centres, so that the
# split repeats exactly for the same placement. The distance is the clock
# wire's (clock_distance below), not the straight one.
#
# DISTANCE ROUND THE SRAM ROWS
# No wire crosses an SRAM row: the macros block Metal1 to Metal4, so a
# wire between the two sides of the u_gram/u_sym row runs round a row's end
# or through the 60 um gap between the two macros. On the straight
# distance, run 032's clk_core_r1_tap (2064, 1058 um) took 128 sinks above
# that row and u_sym's read registers and clock pin below it; the tree
# hung those on leaf nets across the row, whose routes ran round the
# macro: clknet_5_3__leaf_clk_core_r1_leaves_regs had 64.6 fF on the
# placement estimate and 234.9 fF routed (1,673 um of wire for four loads),
# that tree's flops spread over 0.563 ns at slow on the final database
# (0.253 ns on the tree database), and the skew over all flops read
# 0.684 ns against 0.6. clk_core_r2_tap did the same at u_gram (0.468 ns),
# and 22 clock nets of that tree database crossed the row with 192 to
# 696 um round a macro. The distance between two points on the two sides
# of a row therefore adds twice the way from the nearer end of their span
# to the nearest gap or row end, when their span lies within one macro.
proc clock_row_spans {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
  set result {}
  dict for {span xs} $rows {
    lappend result [concat $span [list [lsort -integer -index 0 $xs]]]
  }
  return $result
}
set ::clock_rows [clock_row_spans $block]

proc clock_distance {ax ay bx by} {
  set d [expr {abs($ax - $bx) + abs($ay - $by)}]
  foreach row $::clock_rows {
    lassign $row low high spans
    if {min($ay, $by) >= $low || max($ay, $by) <= $high} {
      continue
    }
    set left [expr {min($ax, $bx)}]
    set right [expr {max($ax, $bx)}]
    foreach span $spans {
      lassign $span x0 x1
      if {$left > $x0 && $right < $x1} {
        set d [expr {$d + 2 * min($left - $x0, $x1 - $right)}]
        break
      }
    }
  }
  return $d
}

# A sink's place: its cell's centre, or for an SRAM's clock pin, which lies
# on the macro's edge inside its box, the pin just outside that edge.
proc clock_sink_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    set y [expr {2 * $y < [$box yMin] + [$box yMax] ? [$box yMin] - 1 : [$box yMax] + 1}]
    return [list [expr {double($x)}] [expr {double($y)}]]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc clock_regions {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set points {}
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $sinks {
    lassign [clock_sink_point $iterm] x y
    lappend points [list $x $y]
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set centres [list [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]]
  set chosen {}
  while {[llength $chosen] < $count} {
    set best -1.0
    set best_point ""
    foreach point $points {
      set nearest ""
      set from $centres
      if {[llength $chosen]} {
        set from $chosen
      }
      foreach centre $from {
        set d [clock_distance [lindex $point 0] [lindex $point 1] [lindex $centre 0] [lindex $centre 1]]
        if {$nearest eq "" || $d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > $best} {
        set best $nearest
        set best_point $point
      }
    }
    lappend chosen $best_point
  }
  set centres $chosen
  for {set round 0} {$round < 50} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      set nearest ""
      set which 0
      for {set k 0} {$k < $count} {incr k} {
        set centre [lindex $centres $k]
        set d [clock_distance [lindex $point 0] [lindex $point 1] [lindex $centre 0] [lindex $centre 1]]
        if {$nearest eq "" || $d < $nearest} {
          set nearest $d
          set which $k
        }
      }
      lset members $which [concat [lindex $members $which] $index]
      incr index
    }
    set moved 0
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {![llength $group]} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach i $group {
        set x [expr {$x + [lindex $points $i 0]}]
        set y [expr {$y + [lindex $points $i 1]}]
      }
      set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      if {$centre ne [lindex $centres $k]} {
        set moved 1
      }
      lset centres $k $centre
    }
    if {!$moved} {
      break
    }
  }
  set regions {}
  foreach group $members {
    if {[llength $group]} {
      lappend regions [lmap i $group { lindex $sinks $i }]
    }
  }
  return $regions
}

proc clock_trunk {block port buffer_master gate_master core row_height} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set gates {}
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      utl::error FLW 940 "Clock net of $port has a driver inside the block."
    }
    if {[[$iterm getInst] getMaster] eq $gate_master} {
      lappend gates $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    utl::error FLW 941 "Clock $port has no ungated sink."
  }

  # ROOT AT THE PORT
  set root [odb::dbInst_create $block $buffer_master "${port}_root"]
  set trunk [odb::dbNet_create $block "${port}_trunk"]
  $trunk setSigType CLOCK
  $port_net setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $trunk
  # The root's input pin lies under the port's Metal4 track, so that the
  # router reaches it by a straight via stack. Centred on the port, the
  # root took a 5 um Metal3 jog (run 010).
  set pin [$bterm getBBox]
  set input_box [[$buffer_master findMTerm A] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - ([$input_box xMin] + [$input_box xMax]) / 2}]
  set y [expr {[$core yMin] + $row_height}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] > $x} {
      set site [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site}]
      $root setOrient [$row getOrient]
    }
  }
  $root setLocation $x $y
  $root setPlacementStatus FIRM


  # TAPS AT THE SINKS
  # The ungated sinks are split into regions of about 150 by k-means on
  # their places, and each region gets a tap of its own at its centre on
  # the trunk. One tap for all 868 ungated clk_core flops left a tree
  # across the whole die whose upper levels did not follow its sparse
  # sinks: in run 021 a level-5 buffer drove two leaf buffers 881 um away
  # above u_fact1 (0.30 ns of wire at slow), and that tree's flops spread
  # over 0.646 ns against a skew limit of 0.6 ns for all flops.
  set regions [clock_regions $sinks [expr {max(1, round([llength $sinks] / 150.0))}]]
  set taps {}
  set index 0
  foreach region $regions {
    if {[llength $regions] == 1} {
      set name ${port}_tap
      set net_name ${port}_leaves
    } else {
      set name ${port}_r${index}_tap
      set net_name ${port}_r${index}_leaves
    }
    incr index
    set tap [odb::dbInst_create $block $buffer_master $name]
    set leaves [odb::dbNet_create $block $net_name]
    $leaves setSigType CLOCK
    [$tap findITerm A] connect $trunk
    [$tap findITerm X] connect $leaves
    set x_sum 0
    set y_sum 0
    foreach iterm $region {
      set box [[$iterm getInst] getBBox]
      incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $leaves
    }
    $tap setLocation [expr {$x_sum / [llength $region]}] [expr {$y_sum / [llength $region]}]
    $tap setPlacementStatus PLACED
    lappend taps $tap $leaves
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 1017 "Clock $port: tap $name at ([format %.0f [expr {$x_sum / [llength $region] / double($dbu)}]], [format %.0f [expr {$y_sum / [llength $region] / double($dbu)}]]) um for [llength $region] sinks."
  }

  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $trunk
  }
  utl::info FLW 942 "Clock $port: trunk [$trunk getName] to [llength $gates] gates and [llength $regions] taps of [llength $sinks] sinks."
  return [list $root $taps]
}

set tree_nets {}
set root_cells {}
foreach port {clk_core clk_cfg} {
  lassign [clock_trunk $block $port $buffer_master $gate_master $core $row_height] root taps
  foreach {tap leaves} $taps {
    lappend tree_nets [$leaves getName]
  }
  lappend root_cells [$root getName]
}

# GATES ACROSS AN SRAM ROW
# A unit's registers at another unit's SRAM pins can lie across an SRAM
# row from the rest of its gate's sinks. The tree builder then hangs them
# on a branch over the row, which the route takes round the macros: in
# trial t4 (run 023's placement, six taps) ``u_corr``'s nine write
# registers at ``u_sym``'s pins hung on two leaf buffers 269 and 313 um
# south of their level-6 buffer, across the u_gram/u_sym row, with 0.39 ns
# of wire to each on global-route estimates, and came at up to 2.777 ns,
# 0.31 ns after the next latest clk_core flop. Each gate's sinks
# whose column crosses an SRAM between them and the median row of the
# gate's sinks are therefore grouped by that SRAM row and side, split
# into regions of about 150 as the taps are, and each region gets a gate
# of its own: a copy of the gate (trunk, enable and test enable shared) at
# the region's centre, named after the gate with _cN.
#
# A region is also split until no sink lies more than 800 um (Manhattan)
# from its centre. Run 025's copy of u_cg_solver took all 162 sinks above
# the u_gram/u_sym row in one region, 1,368 um from its centre to the
# farthest: two of them, u_solver.gram_addr[1] and [8] at u_gram's pins
# (x 722 to 735 um), lay 1,230 um of clock wire from the copy's tree at
# x 1,500 to 2,300 um and came latest of all clk_core flops on the final
# database (2.385 and 2.399 ns at slow, 0.386 ns after their tree's mean),
# which made the 0.612 ns of skew. The copy of u_cg_corr (76 sinks, at
# most 710 um from its centre) had a spread of 0.195 ns, so 800 um keeps
# it as it was and gives those two registers a copy of their own.
set ::clock_copy_radius 800.0

# The largest Manhattan distance from a region's centre to its sinks, in
# database units.
proc clock_region_radius {regions} {
  set worst 0.0
  foreach region $regions {
    set points {}
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $region {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend points [list $x $y]
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x_centre [expr {$x_sum / [llength $points]}]
    set y_centre [expr {$y_sum / [llength $points]}]
    foreach point $points {
      set d [expr {abs([lindex $point 0] - $x_centre) + abs([lindex $point 1] - $y_centre)}]
      set worst [expr {max($worst, $d)}]
    }
  }
  return $worst
}

proc clock_copy_regions {block sinks} {
  set limit [expr {$::clock_copy_radius * [$block getDbUnitsPerMicron]}]
  set count [expr {max(1, round([llength $sinks] / 150.0))}]
  while 1 {
    set regions [clock_regions $sinks $count]
    if {[clock_region_radius $regions] <= $limit || $count >= [llength $sinks]} {
      return $regions
    }
    incr count
  }
}

proc clock_gate_copies {block gate_master} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend rows [$inst getBBox]
    }
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    set ys {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks $iterm
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set median [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set groups {}
    foreach iterm $sinks y $ys {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set key ""
      set nearest ""
      foreach macro $rows {
        if {$x < [$macro xMin] || $x > [$macro xMax] ||
            [$macro yMin] <= min($y, $median) || [$macro yMax] >= max($y, $median)} {
          continue
        }
        set gap [expr {$y < $median ? [$macro yMin] - $y : $y - [$macro yMax]}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set key [list [$macro yMin] [expr {$y < $median ? "below" : "above"}]]
        }
      }
      if {$key ne ""} {
        dict lappend groups $key $iterm
      }
    }
    set index 0
    dict for {key members} $groups {
      foreach region [clock_copy_regions $block $members] {
        set name [$gate getName]_c$index
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gclk getName]_c$index]
        $net setSigType [$gclk getSigType]
        [$copy findITerm GCLK] connect $net
        set x_sum 0
        set y_sum 0
        foreach iterm $region {
          set box [[$iterm getInst] getBBox]
          incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
          $iterm disconnect
          $iterm connect $net
        }
        set x [expr {$x_sum / [llength $region]}]
        set y [expr {$y_sum / [llength $region]}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set dbu [$block getDbUnitsPerMicron]
        utl::info FLW 1022 "Clock gate $name at ([format %.0f [expr {$x / double($dbu)}]], [format %.0f [expr {$y / double($dbu)}]]) um for [llength $region] sinks [lindex $key 1] the SRAM row at y [format %.0f [expr {[lindex $key 0] / double($dbu)}]] um."
        incr index
        incr copies
      }
    }
  }
  utl::info FLW 1023 "Clock gates copied across SRAM rows: $copies"
}
clock_gate_copies $block $gate_master

# The roots are connected before they are made untouchable, since
# global_connect skips cells marked do not touch. The taps stay free, so
# that the tree builder can put repeaters on a long trunk.
global_connect
set_dont_touch [get_cells $root_cells]

# GATED TREES
# Every gate output gets a tree of its own, since the tree builder builds
# only the nets that it is given. The solver's lane gates sit behind its
# unit gate, so their outputs are found the same way.
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
detailed_placement

# The stock script reads CTS_ARGS after this hook, and the fanout limit of
# 8 holds on the clock tree too, so every option is repeated here.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 400 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -apply_ndr none -repair_clock_nets -clk_nets [join $tree_nets " "]]
utl::info FLW 943 "Clock trees built on: $tree_nets"
