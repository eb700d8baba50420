source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
