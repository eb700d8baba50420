source $::env(SCRIPTS_DIR)/util.tcl

proc give_up {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

foreach name {HANDOFF_STAGE HANDOFF_FOLDER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set database $::env(RESULTS_DIR)/$::env(HANDOFF_STAGE).odb
set folder $::env(HANDOFF_FOLDER)
if {![file exists $database]} {
  give_up "$database not found"
}
file mkdir $folder
read_db $database

# ABSTRACT
# Each layer that the block uses is blocked over the whole die, the
# reserved Metal5 tracks included, so the Metal5 obstruction is cut below.
write_abstract_lef -bloat_occupied_layers $folder/jd_top.raw.lef

# RESERVED METAL5 TRACKS
# Centre lines at y = 1.68 k um from the die's bottom edge, as
# flow/tracks.tcl makes them. The obstruction keeps half the minimum width
# plus the spacing of its own bands from each line, so that the chip can
# run a minimum-width wire on the line and nowhere else in the gap. The
# bands are 1.0 um high and count as wide metal (0.24 um, not 0.21 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set line_pitch [expr {round(1.68 * $dbu)}]
set half_width [expr {[$metal5 getWidth] / 2}]
set gap [expr {$half_width + [$metal5 getSpacing 0 0]}]
for {set round 0} {$round < 3} {incr round} {
  set band [expr {$line_pitch - 2 * $gap}]
  set gap [expr {$half_width + [$metal5 getSpacing $band [$die dx]]}]
}
set bands {}
for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $line_pitch} {
  set low [expr {$y + $gap}]
  set high [expr {min($y + $line_pitch - $gap, [$die yMax])}]
  if {$high > $low} {
    lappend bands [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {[$die xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

set stream [open $folder/jd_top.raw.lef]
set lines [split [read $stream] \n]
close $stream
set cut {}
set in_obstruction 0
set on_metal5 0
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set on_metal5 [expr {$layer eq "Metal5"}]
    lappend cut $line
    if {$on_metal5} {
      lappend cut {*}$bands
      incr replaced
    }
    continue
  }
  if {$in_obstruction && $on_metal5 && [regexp {^\s*RECT\s} $line]} {
    continue
  }
  lappend cut $line
}
if {$replaced != 1} {
  give_up "the abstract has $replaced Metal5 obstructions, not one"
}
set stream [open $folder/jd_top.lef w]
puts -nonewline $stream [join $cut \n]
close $stream
file delete $folder/jd_top.raw.lef
puts [format "info  Metal5 obstruction cut into %d bands, %.3f um clear of each reserved line" \
  [llength $bands] [expr {$gap / double($dbu)}]]

# NETLISTS
# Fill cells carry no signal pins and are left out of both netlists.
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $folder/jd_top.v
write_verilog -include_pwr_gnd -remove_cells $physical $folder/jd_top.pg.v

foreach file {jd_top.lef jd_top.v jd_top.pg.v} {
  if {![file exists $folder/$file] || [file size $folder/$file] == 0} {
    give_up "$folder/$file not written"
  }
}
puts "info  abstract and netlists of $database in $folder"
