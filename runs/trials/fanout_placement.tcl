# RESULTS=<run's results folder> GAIN=0|1 MARGINS=0|1 TRIAL_DB=<file>
# openroad -exit -threads 4 runs/trials/fanout_placement.tcl, in the checkout

set results $::env(RESULTS)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(FLOW_SCRIPTS) [pwd]/flow
set ::env(JD_SDC_FILE) [pwd]/constraints/jd_top.sdc
set ::env(JD_SDC_MODE) flow
set_thread_count 4

# LIBRARIES
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}

# DATABASE AND CONSTRAINTS
read_db $results/3_2_place_iop.odb
read_sdc $results/2_floorplan.sdc
source $::env(JD_SDC_FILE)
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
source $::env(FLOW_SCRIPTS)/padding.tcl
global_connect
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
buffer_ports

# GAIN BUFFERING
if {$::env(GAIN)} {
  repair_design -pre_placement -match_cell_footprint -verbose
}

# GLOBAL PLACEMENT
global_placement -density 0.6 -pad_left 0 -pad_right 0 -routability_driven \
  -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05
global_connect

# RESIZE
read_sdc $results/2_floorplan.sdc
source $::env(JD_SDC_FILE)
estimate_parasitics -placement
set margins [expr {$::env(MARGINS) ? {-slew_margin 60 -cap_margin 50} : {}}]
repair_design -verbose -match_cell_footprint {*}$margins
global_connect

# LEGALIZE
detailed_placement
global_connect
estimate_parasitics -placement
write_db $::env(TRIAL_DB)

# FIGURES
report_design_area
report_worst_slack -max
report_tns
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(fanout|wire|max_cap|load_slew|rebuffer|split|gain)[0-9]+$} [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
puts "repair buffers by master: [lsort -stride 2 -index 0 $masters]"
report_checks -path_delay max -through [get_pins {u_solver.write_symbol$_SDFF_PP0_/Q}] \
  -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
