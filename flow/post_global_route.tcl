# REPAIR ON GLOBAL ROUTES
# Nets between the west region and the SRAM strips run much longer once
# routed around the macros than their placement estimate, so slew and
# capacitance are repaired again on global-route parasitics.
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/trunk_hold.tcl
hold_trunks 1
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
hold_trunks 0
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
