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

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_file {name} {
  if {![file readable $name]} {
    give_up "cannot read $name"
  }
  set stream [open $name]
  set text [read $stream]
  close $stream
  return $text
}

set stage [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "6_final"}]
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
  give_up "database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
puts [format "info  die (%.2f %.2f) to (%.2f %.2f), %.2f x %.2f um" \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] $die_width $die_height]
puts [format "info  core (%.2f %.2f) to (%.2f %.2f), %.2f x %.2f um, %.0f um2" \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $core_width $core_height $core_area]

# The die snaps to the 0.48 um columns and 0.42 um rows, which moves the
# ratio by up to about 0.0003, so 0.002 is allowed.
set aspect [expr {$die_width / $die_height}]
check [expr {abs($aspect - 1.5) <= 0.002}] [format "die aspect %.4f, wider than tall (1.5 within 0.002)" $aspect]

# The fixed outline of flow/config.mk, to the database unit.
set config [read_file $::env(DESIGN_CONFIG)]
foreach name {DIE_AREA CORE_AREA} shape [list $die $core] {
  if {![regexp -line "^export $name \\??= *(\[0-9. \]+)$" $config -> numbers] || [llength $numbers] != 4} {
    check 0 "$name read from $::env(DESIGN_CONFIG)"
    continue
  }
  set fixed [lmap value $numbers { expr {round($value * $dbu)} }]
  set found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  check [expr {$fixed eq $found}] "$name equals flow/config.mk ([string trim $numbers])"
}

# UTILIZATION AT FIRST SYNTHESIS
# The specification gives the cell and macro areas of the first synthesis,
# from which the core was sized. The macro area is checked against the
# database, since the same eight SRAMs must still be in it.
set specification [read_file $::env(SPECIFICATION)]
if {![regexp {cells take ([0-9,]+) um2 and the macros\s+([0-9,]+) um2} $specification -> synth_cells synth_macros]} {
  give_up "first-synthesis areas read from $::env(SPECIFICATION)"
}
set synth_cells [string map {, {}} $synth_cells]
set synth_macros [string map {, {}} $synth_macros]

set macro_area 0.0
set macros 0
set cell_area 0.0
set cells 0
set fill_area 0.0
set fill_masters [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) : {}}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getName] in $fill_masters || [string match CORE_SPACER [$master getType]]} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set first [expr {($synth_cells + $synth_macros) / $core_area}]
check [expr {abs($first - 0.52) <= 0.005}] \
  [format "utilization at first synthesis %.2f%% (%s um2 cells and %s um2 macros, 52%% within 0.5)" \
    [expr {100 * $first}] $synth_cells $synth_macros]
check [expr {$macros == 8 && abs($macro_area - $synth_macros) < 1.0}] \
  [format "%d macros, %.0f um2 (8, %s um2)" $macros $macro_area $synth_macros]

# UTILIZATION OF THE FINAL DATABASE
# Filler and decap cells are left out of the cell area.
puts [format "info  %s: %d cells, %.0f um2; fill and decap %.0f um2" $stage $cells $cell_area $fill_area]
puts [format "info  %s: cells and macros over the core %.2f%%" $stage [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set free_area [expr {$core_area - $macro_area}]
set cell_utilization [expr {$cell_area / $free_area}]
check [expr {$cells > 0 && $cell_utilization < 1.0}] \
  [format "%s: standard-cell utilization %.2f%% of the %.0f um2 of core outside the macros" \
    $stage [expr {100 * $cell_utilization}] $free_area]

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
