# Trial tr42: repair_timing on a fully wired database, by parasitics source
# and by the session's global routes. Run on the flow's own example of the
# platform (designs/ihp-sg13g2/gcd, taken through `make route`), from its
# route database, with the clock at 45% of its period so that the setup
# repair has work:
#   make -C $FLOW_HOME DESIGN_CONFIG=designs/ihp-sg13g2/gcd/config.mk \
#     WORK_HOME=W NUM_CORES=4 route
#   PROBE_CASE=none|fresh|stale [PROBE_FIX=1] JD_ROOT=<checkout> \
#     make -C $FLOW_HOME DESIGN_CONFIG=designs/ihp-sg13g2/gcd/config.mk \
#     WORK_HOME=W NUM_CORES=4 run RUN_SCRIPT=<this file>
# none:  no global route in the session;
# fresh: a whole global route first;
# stale: a whole global route, then 20 sg13g2_buf_1 resized to
#        sg13g2_buf_4 and moved 20 um in the database.
# PROBE_FIX=1 repairs through eco_repair_timing (flow/eco_repair.tcl).
# Results (OpenROAD 26Q2, 4 threads; the route database has a wire on
# every net, so design_is_routed answers 1 in each case):
#   none,  repair_timing:      signal 11 in the setup repair
#   fresh, repair_timing:      RSZ-0074 ('_165_/_190_/Y', net '_165_/_081_':
#                              found route to 1 pins, expected 3)
#   none and fresh, PROBE_FIX: 83 buffers inserted, worst setup from
#                              -1.095 to -0.854 ns, no error
#   stale, either way:         EST-0104 (inconsistent parasitics state),
#                              since the trial's own edits bypass the
#                              resizer; this case says nothing of the
#                              global routes.
# With a call of grt::have_routes between the global route and the repair,
# the fresh case ran without PROBE_FIX to the end (27 buffers, -0.969 ns);
# why that call changes the repair was not read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set case $::env(PROBE_CASE)
puts "PROBE case $case routed [design_is_routed]"
estimate_parasitics -placement
set period [expr {[get_property [get_clocks core_clock] period] * 0.45}]
create_clock -name core_clock -period $period [get_ports clk]
set_propagated_clock [all_clocks]
puts "PROBE worst [sta::worst_slack_cmd max]"
if {$case in {fresh stale}} {
  global_route -congestion_iterations 30 -allow_congestion
}
if {$case eq "stale"} {
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1" && $n < 20} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      set loc [$inst getLocation]
      $inst setLocation [expr {[lindex $loc 0] + 20000}] [lindex $loc 1]
      incr n
    }
  }
  puts "PROBE changed $n, routed [design_is_routed]"
}
if {[info exists ::env(PROBE_FIX)]} {
  source $::env(JD_ROOT)/flow/eco_repair.tcl
  eco_repair_timing -setup -setup_margin 0.1 -verbose
  eco_repair_timing -hold -hold_margin 0.05 -verbose
} else {
  repair_timing -setup -setup_margin 0.1 -verbose
}
puts "PROBE after worst [sta::worst_slack_cmd max]"
