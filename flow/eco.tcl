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

extracted
puts "ECO BEFORE"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# CELLS BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/padding.tcl
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
global_connect

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that the
# router routes it again from its new guides.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
# Nets on SRAM pins and ports also lose their wires. The router reads back
# their pin access as non-orthogonal wires (DRT-1010) and stops.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set edge [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr edge
    }
  }
  if {$edge} {
    dict set changed [$net getName] $net
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 970 "ECO: [dict size $changed] nets to route again."

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

extracted
puts "ECO AFTER"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
