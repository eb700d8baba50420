# PRE_DETAIL_ROUTE_TCL: the stage set-up (flow/stage.tcl), then the trunks,
# routed alone after the global route (flow/post_global_route.tcl), are
# locked for the main route (trunk_lock in flow/trunk_route.tcl). The ECO
# (flow/route_eco.tcl) releases them first.
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
if {[trunk_lock 1] == 0} {
  utl::error FLW 1028 "Trunks: no routed trunk net to lock before the main route."
}
