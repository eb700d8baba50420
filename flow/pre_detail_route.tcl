# Before the main route: the stage's checks (flow/stage.tcl), and the
# trunks' wires as the trunk route left them, for their restore after the
# router's rounds (flow/trunk_restore.tcl).
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl
trunk_save
