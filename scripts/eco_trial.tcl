# ECO TRIAL ON A STORED DATABASE (not part of the flow)
# Runs flow/route_eco.tcl on a routed database read from a file, as the
# ECO step (flow/eco_step.tcl) does, for trials of the ECO's steps:
#   make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=W run \
#     RUN_SCRIPT=scripts/eco_trial.tcl ECO_ROUNDS=1
# with W/results/ihp-sg13g2/jd_top/base/5_2_trial.odb (a copy of a run's
# last eco_N/routed.odb) and 5_1_grt.sdc. A trial's database is never a
# flow result.
utl::set_metrics_stage "trial__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_trial.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $additional_args {-drc_report_iter_step 5}]
source $::env(FLOW_SCRIPTS)/route_eco.tcl
write_db $::env(RESULTS_DIR)/5_2_trial_out.odb
