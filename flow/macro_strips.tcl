# NO ROUTES BETWEEN A MACRO AND THE DIE EDGE
# The strip between the core and the die edge has no rows. Beside the
# macros that stand at the core's edge it is a channel round the macro,
# and the global router used it: in run 019 the scan net from
# u_solver.fact1_wdata[46] to seq_reset ran 950 um along the die's south
# edge under u_fact1, repair_design put a buffer on that route at
# y = 3.6 um, outside the core, and the router then stopped on the net
# (GRT-0183, heap underflow during 3D maze routing). The strip beside each
# such macro therefore has no global routing capacity on any layer; the
# pins stand beside no macro, so their strips stay open. Read before the
# global route (flow/pre_global_route.tcl) and in the ECO
# (flow/route_eco.tcl), once the macros are placed.
proc no_routes_beside_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set strips 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isFixed]} {
      utl::error FLW 991 "Macro [$inst getName] is not placed; the strips beside the macros need their places."
    }
    set box [$inst getBBox]
    set regions {}
    if {[$box yMin] <= [$core yMin]} {
      lappend regions [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    }
    if {[$box yMax] >= [$core yMax]} {
      lappend regions [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    }
    if {[$box xMin] <= [$core xMin]} {
      lappend regions [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
    }
    if {[$box xMax] >= [$core xMax]} {
      lappend regions [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
    }
    foreach region $regions {
      set microns [lmap value $region {expr {double($value) / $dbu}}]
      foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_global_routing_region_adjustment $microns -layer $layer -adjustment 1.0
      }
      incr strips
    }
  }
  utl::info FLW 990 "Global routing: no capacity in $strips strips between a macro and the die edge."
}
no_routes_beside_macros
