source $::env(FLOW_SCRIPTS)/stage.tcl

# TRUNK RULE
# Every net from a clock port through to the clock gates and the tap
# buffers runs on Metal4 and Metal5 at 0.40 um width and 0.42 um spacing.
# The walk follows buffers from the port and stops at gates and taps.
create_ndr -name clock_trunk -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach port {clk_core clk_cfg} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_slgcp_1" || [regexp "^${port}(_r\[0-9\]+)?_tap\$" [$inst getName]]} {
        continue
      }
      if {![string match sg13g2_buf_* $master]} {
        utl::error FLW 950 "Clock trunk [$net getName] drives [$inst getName] ($master)."
      }
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
# The router keeps clock nets that drive only buffers and gates on the
# clock layers. Only the trunks keep the clock type, since the trees' upper
# levels held to Metal4 and Metal5 overflowed at the edges of the middle
# strip, where Metal4 is blocked.
set other_clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && $net ni $trunk_nets} {
    $net setSigType SIGNAL
    incr other_clocks
  }
}
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
  $net setSigType CLOCK
}
utl::info FLW 951 "Clock trunk rule on [llength $trunk_nets] nets, $other_clocks tree nets routed as signals."
set_routing_layers -clock Metal4-Metal5

# Trunk buffers face their trunk before it is routed (flow/trunk_route.tcl).
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
trunk_orient_buffers
# Trunk pins clear of the grid's via columns (flow/trunk_route.tcl); the
# cells around a moved one are legalized again.
if {[trunk_clear_columns]} {
  detailed_placement
}

# CAPACITY
# The release placement overflowed Metal4 by 243 and Metal3 by 44 of 377
# edges while Metal2 stood at 53% of its derated capacity, so Metal2 gives
# up less of its tracks here than in the placer's estimate. That left 105
# edges, most at the edges of the middle strip. Lowering Metal3 and Metal5
# as well, with 100 rounds, gave 412, so only Metal2 is changed.
set_global_routing_layer_adjustment Metal2 0.55
source $::env(FLOW_SCRIPTS)/macro_strips.tcl
source $::env(FLOW_SCRIPTS)/reserved_lines.tcl
no_metal5_over_macros

# SMALL OVERFLOW
# The stock script routes again after power recovery without
# -allow_congestion and stops on the overflow that the main route left
# for the detailed router, so every incremental route here allows it.
if {[info commands ::jd_stock_global_route] eq ""} {
  rename ::global_route ::jd_stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::jd_stock_global_route {*}$args]
  }
}
