# TRIAL: CLOCK ARRIVALS BY TREE (not part of the flow)
# Prints, for each gate's and tap's tree, its register count, the root's
# arrival, the earliest, mean and latest register clock arrival (late,
# rising, derates out) and the delay chain of the balance at its root; then
# the ten earliest and twenty latest pins, and the path up from the three
# latest pins and from each pin listed in TRIAL_PINS_FILE (one name a line,
# escaped as in the database): each buffer's input and output arrival and
# slew, fanout, place and the load of the net that it drives.
#   make -C $FLOW_HOME DESIGN_CONFIG=<checkout>/flow/config.mk \
#     WORK_HOME=<run>/build/flow NUM_CORES=3 run \
#     RUN_SCRIPT=<checkout>/runs/trials/clock_arrivals.tcl \
#     RUN_LOG_NAME_STEM=trial_ctree CLOCK_CORNER=slow JD_SDC_MODE=func \
#     TRIAL_DB=<odb> TRIAL_SPEF=<spef or empty> TRIAL_EST=<grt or empty> \
#     TRIAL_FLOW=<checkout>/flow TRIAL_PINS_FILE=<file>
# With no SPEF the parasitics are estimated from placement with the clock
# nets at Metal4's figures, as make check-clock-tree reads a tree
# database; TRIAL_EST=grt estimates them from the database's global route
# with flow/corner_rc.tcl's layer figures for the corner.
# Used for the figures of trials tr29 and tr30 and for run 032's clock
# diagnosis (runs/032_tap_distance.rst).
set corner $::env(CLOCK_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TRIAL_EST)] && $::env(TRIAL_EST) eq "grt"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } { set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] }
  foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance 20.0E-3 }
  estimate_parasitics -global_routing
  puts "EST global routing"
} elseif {$::env(TRIAL_SPEF) ne ""} { read_spef $::env(TRIAL_SPEF) } else {
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  set_wire_rc -clock -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
  estimate_parasitics -placement
}
source $::env(TRIAL_FLOW)/tree_balance.tcl
source $::env(TRIAL_FLOW)/eco_clock.tcl
lassign [tree_roots] roots macro_roots
set all {}
foreach root $roots {
  set name [[$root getInst] getName]
  set regs [tree_registers [$root getNet]]
  if {![llength $regs]} continue
  set arr {}
  foreach p $regs { lappend arr [list [get_property [get_pins $p] arrival_max_rise] $p] }
  set arr [lsort -real -index 0 $arr]
  set sum 0; foreach a $arr { set sum [expr {$sum + [lindex $a 0]}] }
  set rootarr [get_property [get_pins $name/[[$root getMTerm] getName]] arrival_max_rise]
  puts [format "TREE %-28s n %5d root %.3f min %.3f mean %.3f max %.3f spread %.3f  early %s late %s" $name [llength $arr] $rootarr [lindex $arr 0 0] [expr {$sum/[llength $arr]}] [lindex $arr end 0] [expr {[lindex $arr end 0]-[lindex $arr 0 0]}] [lindex $arr 0 1] [lindex $arr end 1]]
  # chain from root
  foreach inst [eco_trim_chain $root] { puts "   chain [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {[eco_trim_arrival $inst X]-[eco_trim_arrival $inst A]}]]" }
  foreach a $arr { lappend all [list {*}$a $name] }
}
set all [lsort -real -index 0 $all]
puts "EARLIEST"; foreach a [lrange $all 0 9] { puts "  $a" }
puts "LATEST"; foreach a [lrange $all end-19 end] { puts "  $a" }
# walk up from the 5 latest flops
proc walk {pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  set it [$inst findITerm [file tail $pin]]
  set net [$it getNet]
  lassign [$inst getLocation] fx fy
  puts [format "    flop at (%.0f %.0f) net %s wire %s" [expr {$fx/1000.0}] [expr {$fy/1000.0}] [$net getName] [expr {[$net getWire] ne "NULL" ? [[$net getWire] getLength] : "-"}]]
  while {$net ne "NULL"} {
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} break
    set di [$drv getInst]
    set dn [$di getName]
    set nm [[$di getMaster] getName]
    set mt [[$drv getMTerm] getName]
    set a [get_property [get_pins $dn/$mt] arrival_max_rise]
    set s [get_property [get_pins $dn/$mt] slew_max_rise]
    lassign [$di getLocation] x y
    set ain [expr {[$di findITerm A] ne "NULL" ? [get_property [get_pins $dn/A] arrival_max_rise] : 0}]
    set sin [expr {[$di findITerm A] ne "NULL" ? [get_property [get_pins $dn/A] slew_max_rise] : 0}]
    set cap [[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max]
    puts [format "    %-40s %-18s in %.3f/%.3f out %.3f slew %.3f fanout %3d at (%.0f %.0f)  loadnet %s %.1f fF" $dn $nm $ain $sin $a $s [expr {[llength [$net getITerms]]-1}] [expr {$x/1000.0}] [expr {$y/1000.0}] [$net getName] [expr {$cap*1e15}]]
    if {[string match sg13g2_slgcp* $nm] || [string match *_tap $dn]} break
    set in [$di findITerm A]
    if {$in eq "NULL"} break
    set net [$in getNet]
  }
}
foreach a [lrange $all end-2 end] { puts "WALK [lindex $a 1]"; walk [lindex $a 1] }
set fh [open $::env(TRIAL_PINS_FILE)]; set plist [split [string trim [read $fh]] "\n"]; close $fh; foreach p $plist { puts "WALK $p"; walk $p }
foreach a [lrange $all 0 1] { puts "WALK [lindex $a 1]"; walk [lindex $a 1] }
