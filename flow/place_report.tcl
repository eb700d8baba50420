source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(JD_SDC_FILE)
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
estimate_parasitics -placement

# TIMING AFTER PLACEMENT
# Ideal clocks, placement parasitics, 5% derates and the clock
# uncertainty from the constraints. Setup at slow, hold at fast.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
utl::redirectFileBegin $report
puts "MODE $::env(JD_SDC_MODE)"
puts "\nSETUP, WORST OF BOTH CORNERS"
report_wns -max
report_tns -max
puts "\nHOLD, WORST OF BOTH CORNERS"
report_wns -min
report_tns -min

puts "\nWORST SETUP PATHS BY GROUP, SLOW"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
puts "\nWORST HOLD PATHS, FAST"
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 3

puts "\nELECTRICAL"
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts [exec head -20 $report]

# PLACEMENT PICTURE
if {[ord::openroad_gui_compiled]} {
  gui::show "source $::env(FLOW_SCRIPTS)/place_image.tcl" false
}

# TIMING AFTER REPAIR
# The same placement after setup repair of the worst path only, in memory.
# Its worst slack is what the RTL is judged by before the tree; its total
# negative slack is not the flow's, since the other endpoints stay as placed.
source $::env(FLOW_SCRIPTS)/padding.tcl
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0 -repair_tns 0
set report $::env(REPORTS_DIR)/3_place_repaired_timing.rpt
utl::redirectFileBegin $report
puts "MODE $::env(JD_SDC_MODE)"
puts "\nSETUP AFTER REPAIR, WORST OF BOTH CORNERS"
report_wns -max
report_tns -max
puts "\nWORST SETUP PATHS BY GROUP, SLOW"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
puts "\nAREA"
report_design_area
utl::redirectFileEnd
puts [exec head -8 $report]
