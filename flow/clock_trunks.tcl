# CLOCK TRUNKS
# Each clock port drives one root buffer at the port. Its net, the trunk,
# feeds the clock gates' CLK pins and a tap buffer that heads the tree of
# the ungated sinks, and nothing else, so no register hangs on a trunk
# net. The tree builder then works only below the tap and below each gate.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_16]
set gate_master [$db findMaster sg13g2_slgcp_1]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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


  # TAP AT THE SINKS
  set tap [odb::dbInst_create $block $buffer_master "${port}_tap"]
  set leaves [odb::dbNet_create $block "${port}_leaves"]
  $leaves setSigType CLOCK
  [$tap findITerm A] connect $trunk
  [$tap findITerm X] connect $leaves
  set x_sum 0
  set y_sum 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $leaves
  }
  $tap setLocation [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
  $tap setPlacementStatus PLACED

  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $trunk
  }
  utl::info FLW 942 "Clock $port: trunk [$trunk getName] to [llength $gates] gates and the tap of [llength $sinks] sinks."
  return [list $root $tap $leaves]
}

set tree_nets {}
set root_cells {}
foreach port {clk_core clk_cfg} {
  lassign [clock_trunk $block $port $buffer_master $gate_master $core $row_height] root tap leaves
  lappend tree_nets [$leaves getName]
  lappend root_cells [$root getName]
}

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
