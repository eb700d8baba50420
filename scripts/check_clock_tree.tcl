set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc give_up {message} {
  check 0 $message
  puts "CHECK FAIL: $::failures"
  exit 1
}

# CORNER AND DATABASE
# Only one corner's libraries are read. Several corners in one session mix
# their clock latencies, so the make target runs a session per corner.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set stage [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : ""}]
set library_list "[string toupper $corner]_LIB_FILES"
if {$corner eq "" || ![info exists ::env($library_list)]} {
  give_up "corner '$corner' has no $library_list"
}
set database $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "" || ![file exists $database]} {
  give_up "database $database"
}
puts "info  corner $corner, database $database"

foreach library $::env($library_list) {
  read_liberty $library
}
read_db $database

# CONSTRAINTS AND PARASITICS
# The project's constraints give the clocks, the port drivers and the
# mission-mode case analysis. Derates are taken out, so that the figures are
# the nominal tree at this corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    give_up "parasitics $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  puts "info  parasitics from $::env(CLOCK_SPEF)"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # The extraction reaches the timer only through a SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "info  parasitics extracted from the routed wires"
  } else {
    # The clock nets at Metal4's figures, scaled for capacitance as
    # flow/corner_rc.tcl scales them (1.12 at slow, 0.88 at fast), which is
    # the model that flow/tree_balance.tcl builds the trees on: the trunks
    # and the long tree wires run on Metal4 and Metal5. The platform's one
    # clock wire model (2.49 ohm/um) took run 025's tree database for
    # 3.155 ns of insertion and 1.028 ns of skew at slow, against 2.399 and
    # 0.612 ns on its final database; Metal4's figures read 2.722 and
    # 0.676 ns there.
    set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
    set_wire_rc -clock -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
    estimate_parasitics -placement
    puts "info  parasitics estimated from placement, clock nets at Metal4's figures"
  }
}

# ARRIVALS
# Rising arrival at each register clock pin, late, from the clock's port.
# Flops and SRAM clock pins are kept apart, since the SRAMs may be clocked
# early by a listed advance.
set sums {}
set left_out {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend left_out "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "sram" : "flop"}]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    give_up "no arrival at [get_full_name $pin]"
  }
  dict lappend sums $clock,$kind [list $arrival [get_full_name $pin]]
}

if {[llength $left_out]} {
  puts "info  [llength $left_out] register clock pins reached by no clock or by two, left out: [lrange $left_out 0 4]"
}

proc summary {key} {
  if {![dict exists $::sums $key]} {
    return {}
  }
  set sorted [lsort -real -index 0 [dict get $::sums $key]]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  return [dict create count [llength $sorted] min [lindex $first 0] max [lindex $last 0] \
    mean [expr {$total / [llength $sorted]}] skew [expr {[lindex $last 0] - [lindex $first 0]}] \
    earliest [lindex $first 1] latest [lindex $last 1]]
}

proc show {label figures} {
  puts [format "info  %-16s %5d pins, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
    $label [dict get $figures count] [dict get $figures min] [dict get $figures mean] [dict get $figures max] \
    [dict get $figures skew] [dict get $figures earliest] [dict get $figures latest]]
}

set core_flops [summary clk_core,flop]
set core_srams [summary clk_core,sram]
set cfg_flops [summary clk_cfg,flop]
if {$core_flops eq "" || $core_srams eq "" || $cfg_flops eq ""} {
  give_up "registers found on clk_core flops, clk_core SRAMs and clk_cfg flops ([dict keys $sums])"
}
show "clk_core flops" $core_flops
show "clk_core SRAMs" $core_srams
show "clk_cfg flops" $cfg_flops
if {[dict exists $sums clk_cfg,sram]} {
  show "clk_cfg SRAMs" [summary clk_cfg,sram]
}

# LIMITS
set insertion_limit 2.7
set skew_limit 0.6
set advance_limit 0.4
set advance [expr {[info exists ::env(SRAM_CLOCK_ADVANCE)] ? $::env(SRAM_CLOCK_ADVANCE) : 0.0}]
check [expr {[dict get $core_srams count] == 8}] "clk_core reaches the clock pins of 8 SRAMs ([dict get $core_srams count])"
check [expr {$advance >= 0.0 && $advance <= $advance_limit}] \
  [format "listed SRAM clock advance %.3f ns (at most %.1f)" $advance $advance_limit]

set insertion [expr {max([dict get $core_flops max], [dict get $core_srams max])}]
check [expr {$insertion <= $insertion_limit}] \
  [format "$corner: clk_core insertion delay %.3f ns (at most %.1f)" $insertion $insertion_limit]
check [expr {[dict get $core_flops skew] <= $skew_limit}] \
  [format "$corner: clk_core skew over flops %.3f ns (at most %.1f)" [dict get $core_flops skew] $skew_limit]

# An SRAM counts as arriving later by the listed advance.
set latest [expr {max([dict get $core_flops max], [dict get $core_srams max] + $advance)}]
set earliest [expr {min([dict get $core_flops min], [dict get $core_srams min] + $advance)}]
check [expr {$latest - $earliest <= $skew_limit}] \
  [format "$corner: clk_core skew over flops and SRAMs %.3f ns with the SRAMs advanced %.3f ns (at most %.1f)" \
    [expr {$latest - $earliest}] $advance $skew_limit]
puts [format "info  SRAMs ahead of the mean flop by %.3f to %.3f ns" \
  [expr {[dict get $core_flops mean] - [dict get $core_srams max]}] \
  [expr {[dict get $core_flops mean] - [dict get $core_srams min]}]]

# The two trees are balanced against each other, since the clock domains
# exchange data on timed paths.
puts [format "info  $corner: clk_core flop mean minus clk_cfg flop mean %+.3f ns" \
  [expr {[dict get $core_flops mean] - [dict get $cfg_flops mean]}]]

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
