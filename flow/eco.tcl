# ECO ON THE ROUTED DATABASE
# Reads the flow's final database, repairs slew, capacitance, setup and
# hold on extracted parasitics, reroutes only the nets whose pins changed,
# and writes the result as the filled database of the ECO variant, from
# which the stock final report and GDS steps continue.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(JD_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X

proc extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
}

proc report_state {title} {
  puts "ECO $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}

# The repair reads sign-off's parasitics of the database, one SPEF for each
# corner, when ECO_SPEF names their folder: sign-off scales the kit's
# nominal extraction rules by corner, which the flow's own extraction does
# not. Without it, the database is extracted here.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    set files [glob -nocomplain $::env(ECO_SPEF)/${corner}_*.spef]
    if {[llength $files] != 1} {
      utl::error FLW 971 "ECO: no single $corner SPEF in $::env(ECO_SPEF)."
    }
    read_spef -corner $corner [lindex $files 0]
  }
} else {
  extracted
}
report_state BEFORE

# CELLS BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Repair buffers and resized cells are placed in the room that the fill
# cells leave. Every cell that the repair did not touch is locked while the
# new ones are legalized, so that only their nets need new wires.
# The flow's routing layers and capacity adjustments, with the trunks held
# to the clock layers (flow/fastroute.tcl, flow/pre_global_route.tcl); the
# trunks' rule and clock type are kept in the database.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.55
remove_fillers
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/padding.tcl
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# CHANGED CELLS
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr cells
}

# WIRES
# Every signal net loses its wires, and the router routes the whole level
# again from the new guides. With only the changed nets' wires removed, the
# router read the kept pin access at the SRAM edges as non-orthogonal wires
# (DRT-1010) and stopped; with the nets on SRAM pins and ports removed as
# well (2,180 nets), its first iteration stood at 318,871 violations at 60%
# (run 009). That attempt also routed without the flow's routing layers
# and adjustments, which are now set first; which of the two caused the
# violations was not isolated. A whole detailed route takes about 30
# minutes on 8 threads.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr nets
}
utl::info FLW 970 "ECO: $cells new, resized or moved cells; $nets nets to route again."

global_route -end_incremental -allow_congestion
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args

# ANTENNAS
# Rerouted nets can break the antenna rule again: repair and route until
# the check is clean, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

extracted
report_state AFTER
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
