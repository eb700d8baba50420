# ECO ON THE ROUTED DATABASE
# Sourced by flow/eco_step.tcl (PRE_FILLCELL_TCL): the last violations are
# repaired in the fill step's session, on the route step's database, and
# each of the ECO's routes runs in a session of its own (eco_route_apart
# below), whose wires this session takes over for the nets that it routed
# or changed. Read from a stored database, the router loses the point
# after a path's first point of extension 0, which it writes at pins on
# the die and SRAM edges (run 012: clk_core's port net without its Metal4
# segment, an open); such a net keeps the wires that this session holds.
#
# Each round writes the routed database (results/eco_N/routed.odb, kept,
# since the router crashed in run 013's third round), extracts it in a
# session of its own as sign-off does (flow/eco_extract.tcl; an extraction
# in this session orders the wires and the router then stops on some of
# them, DRT-1010), repairs slew,
# capacitance, setup and hold on those parasitics with the trunks held,
# legalizes with the padding, removes the wires of every changed net and
# routes them again. Each round then repairs the antennas of its routed
# database in an incremental route of its own, a round with nothing to
# repair ends the ECO, what the last route breaks is repaired after it,
# every detailed route must leave each signal net with a wire
# (flow/eco_routed.tcl), and the figures of each extraction are in the
# fill step's log (5_3_fillcell.log) under "ECO ROUND".
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
source $::env(FLOW_SCRIPTS)/trunk_hold.tcl
source $::env(FLOW_SCRIPTS)/eco_routed.tcl
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl
# flow/eco_clock.tcl: the clock trim of the first round.
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
# flow/eco_repair.tcl: the timing repair on placement estimates.
source $::env(FLOW_SCRIPTS)/eco_repair.tcl

# Up to five rounds; a round whose extraction is clean ends the ECO. Run
# 014's second round left one endpoint at -0.087 ns (u_solver.level_0[10],
# behind a sg13g2_nand3_1 driving 141 fF of routed wire) that its repair
# had timed at +0.010 ns on placement estimates. Run 032's three rounds
# read -1.562, -0.754 and -0.826 ns, and its third repair, 23 cells timed
# at +0.106 ns, ended at -0.146 ns (u_solver.difference[0][0] to
# u_solver.compare_exceed, two endpoints) with no round left to repair it.
set ::eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 5}]
# Setup margin: trial r13f lost 0.054 ns of setup in the antenna rounds
# after the last repair (+0.076 to +0.022 ns), so the repair aims 0.10 ns
# above zero. Capacitance margin: the repair buffers a net on its Steiner
# estimate, which fell short of the routed load (u_sym.rdata[28] Q at
# 366 fF against a limit of 300 fF after three rounds that each found it),
# so it buffers to 70% of the limit.
set ::eco_setup_margin 0.10
set ::eco_hold_margin 0.05
set ::eco_cap_margin 30

proc eco_cell_state {inst} {
  return [list [$inst getId] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set ::eco_cells {}
  set ::eco_connections {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell_state $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set ::eco_connections [$net getName] [eco_net_pins $net]
  }
}

# Each net on a cell that is new, resized or moved loses its wires, and so
# does every net whose pins changed and every new net. A cell counts as new
# also when the repair made it again under its old name, as it does with
# tie cells: the net's wire still names the old cell's pin, and the router
# cannot read it (DRT-1010 on the tie nets of SRAM pins, run 010).
proc eco_unroute_changed {} {
  set nets {}
  set cells 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $::eco_connections $name] || [dict get $::eco_connections $name] ne [eco_net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq [eco_cell_state $inst]} {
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
  return [dict size $nets]
}

# THE ROUTES IN A SESSION OF THEIR OWN
# Each ECO route runs in a session of its own (flow/eco_route_session.tcl),
# on the database as this session leaves it, with the route step's
# arguments; this session then writes the wires of the nets that the route
# made or changed into its own database, and makes any block via that the
# router added. This session runs no detailed route, so that its global
# routes find no router design to update (flow/eco_step.tcl).
proc eco_route_apart {tag} {
  set folder $::env(RESULTS_DIR)/eco_route
  file mkdir $folder
  set database $folder/$tag.odb
  set wires $folder/$tag.wires
  file delete $wires
  write_db $database
  set ::env(ECO_ROUTE_DB) $database
  set ::env(ECO_ROUTE_ARGS) $::all_args
  set ::env(ECO_ROUTE_WIRES) $wires
  set log $::env(LOG_DIR)/5_2_eco_route_$tag.log
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                $::env(FLOW_SCRIPTS)/eco_route_session.tcl >& $log} message] || ![file exists $wires]} {
    utl::error FLW 1060 "ECO: route $tag in its own session failed, see $log: $message"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $wires]
  set count 0
  set made 0
  while {[gets $channel line] >= 0} {
    lassign $line kind name data
    if {$kind eq "via"} {
      if {[$block findVia $name] ne "NULL"} {
        continue
      }
      set via [odb::dbVia_create $block $name]
      foreach box $data {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
      incr made
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1061 "ECO: route $tag gave a wire for net $name, which this session does not have."
    }
    trunk_wire_write $net $data
    incr count
  }
  close $channel
  file delete $database
  utl::info FLW 1062 "ECO: route $tag in its own session: $count nets' wires and $made block vias taken over."
  eco_check_routed
}

# New and resized cells and antenna diodes are legalized with the padding.
# Nothing is locked (locked neighbours left four of run 008's diodes
# without a place): the legalizer moves only cells that are not legal, and
# every cell that moved has its nets routed again.
proc eco_legalize {} {
  source $::env(FLOW_SCRIPTS)/padding.tcl
  detailed_placement
  global_connect
}

# Antennas in an incremental route of their own, after the round's route:
# sharing the timing repair's incremental route, the antenna repair left
# the repair's new nets without wires (run 017).
proc eco_antenna_round {} {
  eco_snapshot
  repair_antennas -ratio_margin 20
  eco_legalize
  eco_unroute_changed
  eco_end_global_route
  eco_route_apart antenna_[incr ::eco_antenna_routes]
}
set ::eco_antenna_routes 0

# One extraction in a session of its own, read back for both corners.
proc eco_parasitics {round} {
  set folder $::env(RESULTS_DIR)/eco_$round
  file mkdir $folder
  set database $folder/routed.odb
  write_db $database
  set log $::env(LOG_DIR)/5_2_eco_extract_$round.log
  set ::env(ECO_DB) $database
  set ::env(ECO_SPEF_DIR) $folder
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                $::env(FLOW_SCRIPTS)/eco_extract.tcl >& $log} message]} {
    utl::error FLW 974 "ECO: extraction failed, see $log: $message"
  }
  # Changed nets get placement estimates from the repair, and the rest keep
  # the extracted figures. Without the estimates the repair timed its new
  # nets as bare pins: run 013's first round read +0.088 ns after its
  # repair and -1.744 ns once the changed nets were routed.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/${corner}_eco.spef
  }
  file delete $folder/nominal_eco.spef
  set ::eco_spef_folder $folder
  eco_port_budgets
}

# EXTRACTED PARASITICS KEPT THROUGH THE REPAIR
# The resizer estimates every net of a cell that it changes, resized cells
# too, on placement; those estimates fell far short of the routed nets on
# the worst paths. On trial tr19's second extraction, the nets on the 40
# worst setup paths read 6,725 fF routed and 5,526 fF estimated, and the
# heaviest 2 to 3 times their estimate (net12433 261 fF against 101,
# net14323 243 against 79): the worst slack read -0.63 ns extracted and
# -0.10 ns estimated. Run 031b's third round repaired to +0.122 ns on
# estimates and its fourth extraction read -0.388 ns (u_corr.column_place[8],
# behind an sg13g2_inv_1 driving 248 fF). A resized cell keeps its wires,
# so each net whose pins are the same as at the extraction gets its
# extracted parasitics back (flow/spef_drop.py leaves out the others), and
# the setup repair runs again on them, up to eco_setup_passes times.
set ::eco_setup_passes 3

proc eco_reload_extracted {} {
  set folder $::eco_spef_folder
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $::eco_connections $name] || [dict get $::eco_connections $name] ne [eco_net_pins $net]} {
      dict set changed $name 1
    }
  }
  dict for {name pins} $::eco_connections {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      dict set changed $name 1
    }
  }
  set listing $folder/changed_nets.txt
  set channel [open $listing w]
  puts $channel [join [dict keys $changed] "\n"]
  close $channel
  estimate_parasitics -placement
  foreach corner {slow fast} {
    if {[catch {exec python3 $::env(FLOW_SCRIPTS)/spef_drop.py $folder/${corner}_eco.spef $listing \
                  $folder/${corner}_kept.spef} message]} {
      utl::error FLW 1052 "ECO: extracted parasitics not kept: $message"
    }
    read_spef -corner $corner $folder/${corner}_kept.spef
    file delete $folder/${corner}_kept.spef
  }
  utl::info FLW 1053 "ECO: extracted parasitics read back for the nets with unchanged pins, [dict size $changed] nets changed or removed estimated."
}

# PORT BUDGETS ON EXTRACTED CLOCKS
# A port's budget counts from the register of mean clock arrival
# (at_mean_arrival), which the constraints choose when they are read. The
# route step reads the constraints that the tree step wrote, with the
# register chosen on placement estimates (u_corr.cache[143] in trial r13f),
# while sign-off reads them after its extraction (u_solver.fact0_wdata[60]):
# on the same parasitics the path from sym_ready read +0.02 ns here and
# -0.02 ns at sign-off. The port delays are therefore removed and the
# constraints read again once the extracted parasitics are in.
proc eco_port_budgets {} {
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  set ::clock_tree_built 1
  source $::env(JD_SDC_FILE)
}

# DRIVERS OVER THEIR CAPACITANCE LIMIT
# repair_design buffers a net on its Steiner estimate and does not upsize
# the driver: in trial r13f two gates and two SRAM capture registers of
# u_fact1 (sg13g2_sdfrbpq_1, 300 fF) stayed over their limit through every
# round. Each driver that the extracted parasitics still show over its
# limit after repair_design takes the next drive strength of its kind
# (sg13g2_sdfrbpq_2 allows 600 fF), unless that cell is not to be used.
proc eco_upsize_capacitance_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized 0
  set seen {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set pin [lindex [split [string trim $line]] 0]
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$name eq "" || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::warn FLW 978 "ECO: capacitance driver $pin not found in the database."
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> kind size]} {
      continue
    }
    set bigger ""
    foreach step {2 4 8 16} {
      set candidate ${kind}_$step
      if {$step > $size && [$db findMaster $candidate] ne "NULL" && $candidate ni $::env(DONT_USE_CELLS)} {
        set bigger $candidate
        break
      }
    }
    if {$bigger eq ""} {
      utl::warn FLW 979 "ECO: $master of $name has no larger drive to take."
      continue
    }
    $inst swapMaster [$db findMaster $bigger]
    incr resized
    utl::info FLW 980 "ECO: $name from $master to $bigger for its capacitance limit."
  }
  return $resized
}

# SLEW ON LONG NETS ROUND A STRIP
# Run 020's ECO kept three nets over the slew limit through its last two
# rounds: each an sg13g2_o21ai_1 below u_sym driving one load above it,
# 180 to 196 fF of routed wire round the macro (slew 2.72 to 2.95 ns
# against 2.51 ns). repair_design found them and buffered none, since
# it buffers on the Steiner estimate, which crosses the macro, and the
# cell has no larger drive. Each driver of a net that the extracted
# parasitics still show over its slew limit after repair_design takes the
# next drive strength of its kind; where there is none, a sg13g2_buf_4 at
# the driver's output drives the net, which eco_legalize then places.
set ::eco_slew_count 0
proc eco_fix_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set db [ord::get_db]
  # The drivers first, each once: a buffer splits the net, and the
  # driver's own pin is then on a new net.
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex [split [string trim $line]] 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::warn FLW 998 "ECO: slew pin $name not found."
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} {
      utl::warn FLW 998 "ECO: slew driver [get_full_name $driver] not found in the database."
      continue
    }
    if {![[$inst getMaster] isBlock] && ![dict exists $drivers $inst]} {
      dict set drivers $inst [get_full_name $net]
    }
  }
  dict for {inst net} $drivers {
    set master [[$inst getMaster] getName]
    # Clock and held nets are the tree's and the trunks', not the ECO's.
    set clock 0
    foreach iterm [$inst getITerms] {
      set db_net [$iterm getNet]
      if {![$iterm isOutputSignal] || $db_net eq "NULL"} {
        continue
      }
      if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
        set clock 1
      }
      foreach load [$db_net getITerms] {
        if {[[$load getMTerm] getName] in {CLK GATE}} {
          set clock 1
        }
      }
    }
    if {$clock} {
      utl::warn FLW 998 "ECO: slew on $net, a clock or held net, is left to the tree."
      continue
    }
    set bigger ""
    if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> kind size]} {
      foreach step {2 4 8 16} {
        set candidate ${kind}_$step
        if {$step > $size && [$db findMaster $candidate] ne "NULL" && $candidate ni $::env(DONT_USE_CELLS)} {
          set bigger $candidate
          break
        }
      }
    }
    if {$bigger ne ""} {
      $inst swapMaster [$db findMaster $bigger]
      utl::info FLW 985 "ECO: [$inst getName] from $master to $bigger for the slew on $net."
    } else {
      set origin [$inst getLocation]
      set x [expr {[lindex $origin 0] / double([$block getDbUnitsPerMicron])}]
      set y [expr {[lindex $origin 1] / double([$block getDbUnitsPerMicron])}]
      # Named here: insert_buffer's own naming stopped with signal 11 on a
      # stored database of run 020 (odb::dbBlock::makeNewInstName).
      set buffer eco_slew_[incr ::eco_slew_count]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
        -buffer_name $buffer -net_name ${buffer}_net
      utl::info FLW 985 "ECO: sg13g2_buf_4 at the output of [$inst getName] ($master) for the slew on $net."
    }
  }
  return [dict size $drivers]
}

# SETUP IN MISSION MODE
# The route step reads the flow's constraints, where scan_en is free so
# that shift paths get hold repair. Sign-off times no path from scan_en
# (func holds it at 0, shift at 1), yet in the flow its buffer tree to the
# clock gates' test enables bound setup at -0.51 ns after the first round
# of a trial ECO. Setup is therefore judged and repaired with scan_en at 0,
# and hold with it free.
proc eco_mode {mode} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

proc eco_report {title} {
  puts "ECO ROUND $title"
  eco_mode func
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format end
  eco_mode flow
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc eco_clean {} {
  eco_mode func
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  eco_mode flow
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 975 [format "ECO: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations." \
    $setup $hold $slew $cap]
  return [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0}]
}

source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.55


# ROUNDS
# The router's own antenna repair places diodes without the padding (three
# short sides in run 012), so the first round legalizes even when its
# extraction shows nothing to repair. Each round then repairs the antennas
# that its routed database shows, in an incremental route of its own after
# the round's route. In run 014 they were repaired only after the last
# round: 52 nets were rerouted there, and a path that the last repair had
# left at +0.160 ns ended at -0.037 ns. Ahead of the timing repair, the
# diodes left the parasitics that the repair reads inconsistent (trial tg4
# and run 016: EST-0104 in repair_design); in the timing repair's own
# incremental route they left its new nets without wires (run 017).
# What the last round's route breaks is repaired after it, and a last
# extraction then gives the final figures.
set changed 0
# The route step's database holds no shape on a reserved line
# (flow/reserved_lines.tcl).
reserved_line_check "Route step"

for {set round 1} {$round <= $::eco_rounds + 1} {incr round} {
  eco_parasitics $round
  eco_report $round
  set changed 0
  set clean [eco_clean]
  if {($clean && $round > 1) || $round > $::eco_rounds} {
    break
  }
  eco_snapshot
  # The trim changes the netlist outside the repair, so the parasitics
  # are set up again as eco_parasitics sets them (without that, trial
  # tr1's repair_design stopped with EST-0104).
  if {$round == 1 && [eco_trim_clock]} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/eco_$round/${corner}_eco.spef
    }
    eco_port_budgets
  }
  if {!$clean} {
    source $::env(FLOW_SCRIPTS)/padding.tcl
    hold_trunks 1
    repair_design -cap_margin $::eco_cap_margin -verbose
    eco_upsize_capacitance_drivers
    eco_fix_slew_drivers
    for {set pass 1} {$pass <= $::eco_setup_passes} {incr pass} {
      eco_reload_extracted
      eco_mode func
      set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
      utl::info FLW 1054 [format "ECO: setup pass %d from %.3f ns on extracted and estimated parasitics." $pass $worst]
      if {$pass > 1 && $worst >= $::eco_setup_margin} {
        break
      }
      eco_repair_timing -setup -setup_margin $::eco_setup_margin -verbose
      if {$pass == $::eco_setup_passes} {
        eco_reload_extracted
      }
    }
    eco_mode flow
    eco_repair_timing -hold -hold_margin $::eco_hold_margin -verbose
    hold_trunks 0
  }
  eco_legalize
  set changed [eco_unroute_changed]
  eco_end_global_route
  if {$changed} {
    eco_route_apart round_$round
  }
  if {[check_antennas]} {
    eco_antenna_round
    set changed 1
  }
  if {$clean} {
    break
  }
}

# ANTENNAS
# Rerouted nets can break the antenna rule again: repair and route until
# the check is clean, three rounds at most, with the diodes legalized like
# the repair's cells.
# The diodes go on every net within 20% of the limit: in run 014 each
# reroute broke the rule again on a few nets (52, 3, 2, then 1 left, which
# sign-off read at a ratio of 282 against 200 on u_input.pair).
for {set antenna 0} {$antenna < 3 && [check_antennas]} {incr antenna} {
  eco_antenna_round
  set changed 1
}
# A trunk that the router took off its layers is restored after the route
# step, in a session of its own (flow/trunk_restore_step.tcl): restored in
# this session, the trunk came out of the router's next route with the
# same pieces as before (run 029).
set left {}
dict for {name net} [trunk_route_nets] {
  if {[$net getWire] ne "NULL" && [llength [trunk_breaks $net]]} {
    lappend left "$name: [lindex [trunk_breaks $net] 0]"
  }
}
if {[llength $left]} {
  utl::info FLW 1048 "Trunks off their layers after the ECO, for the restore step: $left"
} else {
  utl::info FLW 1049 "Every trunk on its layers after the ECO."
}
# An antenna diode on a trunk is taken off in the restore step too: the
# trunk feeds clock gates and taps only (specification, Clock trees).
# The router's antenna round of run 031 put ANTENNA_6 on net16139, a
# clk_core trunk net, which read no antenna violation without it on that
# round's routed database.
dict for {name diodes} $::trunk_diodes {
  utl::info FLW 1050 "Antenna diodes on trunk $name, for the restore step: [lmap inst $diodes { $inst getName }]"
}
if {$changed} {
  eco_parasitics final
  eco_report final
  eco_clean
}
