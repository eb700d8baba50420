source $::env(FLOW_SCRIPTS)/corner_rc.tcl
source $::env(FLOW_SCRIPTS)/padding.tcl
