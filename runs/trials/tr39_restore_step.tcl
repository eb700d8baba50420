# TRIAL tr39: the trunk restore step alone on a stored ECO database (not
# part of the flow). Ran at f9c8aae on a copy of run 035's last ECO
# database (results/eco_5/routed.odb) as W/results/ihp-sg13g2/jd_top/base/
# 5_2_trial.odb, with that run's 5_1_grt.sdc and trunk_saved.tcl beside it:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=W NUM_CORES=8 \
#     run RUN_SCRIPT=runs/trials/tr39_restore_step.tcl RUN_LOG_NAME_STEM=tr39
# then make check-rules' script on W with CHECK_DATABASE=6_trial. A
# trial's database is never a flow result.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_trial.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
trunk_route_nets
source $::env(FLOW_SCRIPTS)/trunk_restore_step.tcl
write_db $::env(RESULTS_DIR)/6_trial.odb
