# Before the main route: the stage's checks (flow/stage.tcl), and the
# trunks' wires as the trunk route left them, written to the results
# folder for their restore after the route step (flow/trunk_restore.tcl,
# flow/trunk_restore_step.tcl).
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl
trunk_save $::env(RESULTS_DIR)/trunk_saved.tcl
