# CLOCK ARRIVAL BY TREE (diagnostic, not a check)
# Late rising arrival at every register clock pin at the slow corner,
# the latest of the two corners read,
# derates taken out as in scripts/check_clock_tree.tcl, summed up by the
# gate or tap whose tree the register hangs on, and over all clk_core
# flops. Parasitics: a SPEF (TREE_SPEF), or the placement or global-route
# estimate (TREE_ESTIMATE = placement or global_routing) with the flow's
# slow-corner wire models (flow/corner_rc.tcl).
#   make clock-trees TREE_DATABASE=path.odb [TREE_SPEF=path.spef | TREE_ESTIMATE=...]
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
if {![file exists $::env(TREE_DATABASE)]} {
  error "database $::env(TREE_DATABASE) not found"
}
read_db $::env(TREE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(JD_SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef -corner slow $::env(TREE_SPEF)
  puts "info  parasitics from $::env(TREE_SPEF)"
} else {
  source $::env(FLOW_SCRIPTS)/corner_rc.tcl
  set estimate [expr {[info exists ::env(TREE_ESTIMATE)] ? $::env(TREE_ESTIMATE) : "placement"}]
  if {$estimate ni {placement global_routing}} {
    error "TREE_ESTIMATE must be placement or global_routing, not $estimate"
  }
  estimate_parasitics -$estimate
  puts "info  parasitics estimated ($estimate)"
}

# The gate or tap above a register's clock net.
proc tree_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [string match *_tap [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}

set trees {}
set core {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no arrival at [get_full_name $pin]"
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  dict lappend trees [tree_root [$iterm getNet]] [list $arrival [get_full_name $pin]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk_core"} {
    lappend core [list $arrival [get_full_name $pin]]
  }
}
proc summary {label entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  puts [format "tree  %-36s %5d flops, mean %.3f, min %.3f (%s), max %.3f (%s), spread %.3f ns" \
    $label [llength $sorted] [expr {$total / [llength $sorted]}] \
    [lindex $sorted 0 0] [lindex $sorted 0 1] [lindex $sorted end 0] [lindex $sorted end 1] \
    [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]]
}
foreach root [lsort [dict keys $trees]] {
  summary $root [dict get $trees $root]
}
summary "all clk_core flops" $core
