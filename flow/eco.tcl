source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(JD_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X

# EXTRACTION AS AT SIGN-OFF
# The kit's nominal rules with the LEF's via resistances, and capacitance
# scaled by 1.12 at slow and 0.88 at fast through the SPEF's unit, as
# sign-off does (flow/corner_rc.tcl).
proc extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  set source [open $::env(RESULTS_DIR)/eco.spef]
  set text [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set target [open $::env(RESULTS_DIR)/eco_$corner.spef w]
    puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $target
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}

proc report_state {title} {
  puts "ECO $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}

# The repair reads one SPEF for each corner from ECO_SPEF: sign-off's, or
# flow/eco_extract.tcl's, which extracts the database in a session of its
# own.
foreach corner $::env(CORNERS) {
  set files [glob -nocomplain $::env(ECO_SPEF)/${corner}_*.spef]
  if {[llength $files] != 1} {
    utl::error FLW 971 "ECO: no single $corner SPEF in $::env(ECO_SPEF)."
  }
  read_spef -corner $corner [lindex $files 0]
}
report_state BEFORE

# CELLS BEFORE
proc cell_state {inst} {
  return [list [$inst getId] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# The repair's new and resized cells are legalized with the padding, and so
# are the antenna diodes. Locked neighbours left four of run 008's diodes
# without a place, so nothing is locked: the legalizer moves only cells
# that are not legal, and every cell that moved is found below.
proc legalize_changed {} {
  source $::env(FLOW_SCRIPTS)/padding.tcl
  detailed_placement
  global_connect
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Read from a stored database, a path that starts with a point of
# extension 0, as the router writes one at a pin on a die or SRAM edge,
# kept only that point: a plain route of run 012's final database left
# clk_core's port net without its Metal4 segment, an open, and after an
# extraction (which orders the wires) the router stopped on such nets as
# non-orthogonal (DRT-1010). Before the first route every signal net
# therefore loses its wires and the whole level is routed again from the
# flow's guides, as the flow routed it. In the antenna rounds the router
# works in the same session, and only changed nets are routed again.
#
# Each net on a cell that is new, resized or moved loses its wires, and so
# does every net whose pins changed and every new net. A cell counts as new
# also when the repair made it again under its old name, as it does with
# tie cells: the net's wire still names the old cell's pin, and the router
# cannot read it (DRT-1010 on the tie nets of SRAM pins, run 010's
# database). The rest keep their wires, and the router fits the new wires
# round them.
proc unroute_changed {{everything 0}} {
  set nets {}
  set cells 0
  if {$everything} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [cell_state $inst]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 970 "ECO: $cells new, resized or moved cells, [dict size $nets] nets changed or on them, $destroyed wires removed."
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::before [$inst getName] [cell_state $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set ::connections [$net getName] [net_pins $net]
  }
}

# NETS BEFORE
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# REPAIR
# Repair buffers and resized cells are placed in the room that the fill
# cells leave. The flow's routing layers and capacity adjustments hold,
# with the trunks on the clock layers (flow/fastroute.tcl,
# flow/pre_global_route.tcl); the trunks' rule and clock type are kept in
# the database.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.55
remove_fillers
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/trunk_hold.tcl
hold_trunks 1
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
hold_trunks 0
legalize_changed
unroute_changed 1
global_route -end_incremental -allow_congestion

# ROUTING
# Should the router still find a wire that it cannot read (DRT-1010), the
# nets that it names lose their wires and the route starts again.
proc route {} {
  set arguments [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set nets $name 1
      }
    }
    if {![dict size $nets]} {
      error $message
    }
    utl::warn FLW 972 "ECO: the router could not read [dict size $nets] nets' wires. They are routed again."
  }
  utl::error FLW 973 "ECO: detailed routing failed four times."
}
route

# ANTENNAS
# Rerouted nets can break the antenna rule again: repair and route until
# the check is clean, three rounds at most. The diodes are legalized like
# the repair's cells, so that they keep out of the padding.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  global_route -start_incremental
  repair_antennas
  legalize_changed
  unroute_changed
  global_route -end_incremental -allow_congestion
  route
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

extracted
report_state AFTER
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
