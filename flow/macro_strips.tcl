# NO ROUTES BETWEEN A MACRO AND THE DIE EDGE
# The strip between the core and the die edge has no rows. Beside the
# macros that stand at the core's edge it is a channel round the macro,
# and the global router used it: in run 019 the scan net from
# u_solver.fact1_wdata[46] to seq_reset ran along the die's south edge
# under u_fact1 on Metal5, repair_design put a buffer on that route at
# y = 3.6 um, outside the core, and the router then stopped on the net
# (GRT-0183, heap underflow during 3D maze routing). Each such strip
# therefore gets a routing obstruction on Metal2 to Metal5, before the
# global route (flow/pre_global_route.tcl); they stay in the database for
# the detailed route and the ECO. The pins stand beside no macro, so their
# strips stay open. A global routing region adjustment of 100% on the
# same strips left every route as it was (trial strip_1 on run 019's tree
# database: the same guides for that net, along y = 0 to 7.2 um).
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
        create_obstruction -region $microns -layer $layer
      }
      incr strips
    }
  }
  utl::info FLW 990 "Routing obstructions on Metal2 to Metal5 in $strips strips between a macro and the die edge."
}
no_routes_beside_macros

