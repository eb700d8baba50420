# TRIAL: THE ECO'S CLOCK TRIM ON A STORED DATABASE (not part of the flow)
# Runs eco_trim_clock (flow/eco_clock.tcl of the checkout named by
# TRIAL_FLOW) once on a stored database, both corners loaded as in the
# ECO, and prints its log lines; the changed database is not written.
# With TRIAL_SPEF_SLOW and TRIAL_SPEF_FAST the arrivals come from those
# parasitics, else from placement estimates with the flow's layer figures.
# It exercises the trim's SRAM entries and root walk on a tree database
# before a whole run reaches the ECO.
#   make -C $FLOW_HOME DESIGN_CONFIG=<checkout>/flow/config.mk \
#     WORK_HOME=<run>/build/flow NUM_CORES=4 run \
#     RUN_SCRIPT=<checkout>/runs/trials/tr41_trim_predict.tcl \
#     RUN_LOG_NAME_STEM=trial_trim SRAM_CLOCK_ADVANCE=0.3 \
#     TRIAL_DB=<odb> TRIAL_FLOW=<checkout>/flow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(JD_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(TRIAL_FLOW)/corner_rc.tcl
if {[info exists ::env(TRIAL_SPEF_SLOW)] && $::env(TRIAL_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(TRIAL_SPEF_SLOW)
  read_spef -corner fast $::env(TRIAL_SPEF_FAST)
} else {
  estimate_parasitics -placement
}
source $::env(TRIAL_FLOW)/eco_clock.tcl
puts "trial: moves [eco_trim_clock]"
