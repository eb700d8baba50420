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

# TRUNKS ROUTED FIRST
# The trunks are routed alone here (flow/trunk_route.tcl), so that the
# route step starts with their wires and routes every other net around
# them. This pass skips the router's pin access analysis (-no_pin_access):
# with it, the router stopped with signal 11 while writing the access
# points of the nets that it had held back.
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
set trunk_arguments [list -no_pin_access -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_1_trunks_drc.rpt]
trunk_route $trunk_arguments
# A load pin beside its trunk's run moves under it, and the trunks are
# routed again (flow/trunk_route.tcl).
trunk_align_pins $trunk_arguments
