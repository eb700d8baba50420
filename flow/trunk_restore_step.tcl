# TRUNK RESTORE STEP (flow/eco_step.tcl, after the ECO)
# After the ECO, in the fill step's session, whose router has not run
# before (the ECO's routes run in sessions of their own), the trunks that
# the router took off their layers get their wires back as the trunk route
# left them, and the nets in the way are routed again
# (flow/trunk_restore.tcl). In the route step's own session the router's
# next route left a restored trunk with the same pieces as before (run
# 029; the router keeps its design between routes in one session); read
# from the stored database, the router keeps the restored wires (trial
# tr9 on run 027's last routed database, trial tr11 on run 029's route
# step database: the trunk rule passed).
#
# Read from a stored database, the router also loses the point after a
# path's first point of extension 0, which it writes at pins on the die
# and SRAM edges (specification, ECO), and writes every net back as it
# read it. So the wires of every signal net are kept before the route, and
# every net that the restore did not route again gets its kept wires back
# after it; a restored trunk gets its saved wires back too, unless the
# route took it up again.
#
# The same route takes out what the ECO's session left in place: an
# antenna diode on a trunk, whose trunk is then restored, and a buffer of
# the ECO's clock trim, whose input net is routed again.
#
# Antennas of the nets routed again are checked, not repaired, here: a
# miss is reported (FLW-1045) and left to sign-off's antenna check.
source $::env(FLOW_SCRIPTS)/eco_routed.tcl
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl

proc trunk_restore_step {} {
  set file $::env(RESULTS_DIR)/trunk_saved.tcl
  if {![file exists $file]} {
    utl::error FLW 1042 "Trunk restore step: $file, the trunks' wires from before the main route, not found."
  }
  source $file
  set block [ord::get_db_block]
  set breaking {}
  dict for {name net} [trunk_route_nets] {
    if {[$net getWire] ne "NULL" && [llength [trunk_breaks $net]]} {
      lappend breaking $name
    }
  }
  # Cells that the ECO's session left in place: antenna
  # diodes on trunks and buffers whose output drives nothing (the ECO's
  # clock trim, flow/eco_clock.tcl).
  set remove {}
  dict for {name diodes} $::trunk_diodes {
    lappend remove {*}$diodes
  }
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      continue
    }
    # The clock trim leaves its buffers' outputs unconnected and marks
    # them (eco_trimmed); the tree's dummy loads have unconnected outputs
    # too, and balance the tree.
    set net [$output getNet]
    if {$net eq "NULL"} {
      if {[odb::dbBoolProperty_find $inst eco_trimmed] ne "NULL"} {
        lappend remove $inst
      }
      continue
    }
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      lappend remove $inst
    }
  }
  if {![llength $breaking] && ![llength $remove]} {
    utl::info FLW 1043 "Trunk restore step: every trunk on its layers, nothing to restore or take out."
    return
  }

  # The wires of every signal net as the route step left them.
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    dict set kept [$net getName] [trunk_wire_ops [$net getWire]]
  }

  # The route step's router arguments (flow scripts' detail_route.tcl).
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_3_trunk_restore_drc.rpt -verbose 1] $arguments]
  source $::env(FASTROUTE_TCL)
  set_routing_layers -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.55

  if {![trunk_restore $remove]} {
    utl::info FLW 1043 "Trunk restore step: no trunk could be restored ($breaking)."
    return
  }

  # Every net that was not routed again gets its kept wires back.
  set cleared {}
  foreach name $::trunk_cleared {
    dict set cleared $name 1
  }
  set rewritten {}
  set taken_up {}
  dict for {name ops} $kept {
    if {[dict exists $cleared $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1046 "Trunk restore step: net $name is gone after the route."
    }
    if {$name in $::trunk_chosen} {
      if {[llength [trunk_breaks $net]]} {
        lappend taken_up $name
        continue
      }
      set ops [dict get $::trunk_written $name]
    }
    if {[$net getWire] eq "NULL" || [trunk_wire_ops [$net getWire]] ne $ops} {
      trunk_wire_write $net $ops
      lappend rewritten $name
    }
  }
  utl::info FLW 1044 "Trunk restore step: [llength $::trunk_chosen] trunks restored ($::trunk_chosen), [llength $::trunk_cleared] nets routed again, [llength $rewritten] other nets' wires written back as the route step left them (first [lrange $rewritten 0 9])."
  if {[llength $taken_up]} {
    utl::warn FLW 1047 "Trunk restore step: the route took restored trunks up again: $taken_up"
  }
  set antennas [check_antennas]
  if {$antennas} {
    utl::warn FLW 1045 "Trunk restore step: $antennas nets over the antenna rule after the restore's route; left to sign-off."
  }
}

trunk_restore_step
