# ECO PATH REPORT (not part of the flow; read-only). Ran at a77b69a as
# trial tr38 on copies of run 035's eco_3 and eco_4 databases and their
# slow SPEFs (W/results/ihp-sg13g2/jd_top/base/eco_N/routed.odb and
# slow_eco.spef, with 5_1_grt.sdc):
#   TR_ROUND=N make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=W \
#     run RUN_SCRIPT=runs/trials/eco_path_report.tcl RUN_LOG_NAME_STEM=tr38_N
source $::env(SCRIPTS_DIR)/load.tcl
set r $::env(TR_ROUND)
load_design eco_$r/routed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef -corner slow $::env(RESULTS_DIR)/eco_$r/slow_eco.spef
set_case_analysis 0 [get_ports scan_en]
report_checks -corner slow -to u_corr.column_place[8]\$_SDFFCE_PN0P_/D -fields {cap slew fanout net} -digits 3
report_checks -corner slow -to u_solver.scaled_re_1[30]\$_DFF_P_/D -fields {cap slew fanout net} -digits 3
