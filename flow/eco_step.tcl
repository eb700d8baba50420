# ECO AND TRUNK RESTORE STEP (PRE_FILLCELL_TCL)
# Before the fill, in the fill step's session, which reads the route
# step's database: the ECO on extracted parasitics (flow/route_eco.tcl),
# then the trunk restore (flow/trunk_restore_step.tcl).
#
# The ECO ran in the route step's own session until run 035. There the
# router held its design from the main route, and the ECO's first
# incremental global route ended with signal 11 in that router's pin
# access (FlexPA::genInstRowPattern) in runs 031, 034 and 035, with
# destroyed cells (run 031) and without (runs 034 and 035); in run 035 the
# round's detailed route already ran in a session of its own, and the
# crash came before it, after FLW-0970. This session has run no detailed
# route when the ECO starts, and each of the ECO's detailed routes runs in
# a session of its own (flow/eco_route_session.tcl).
set_propagated_clock [all_clocks]

# The route step's router arguments (flow scripts' detail_route.tcl).
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1] $arguments]

source $::env(FLOW_SCRIPTS)/route_eco.tcl
source $::env(FLOW_SCRIPTS)/trunk_restore_step.tcl
