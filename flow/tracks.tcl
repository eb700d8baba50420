# ROUTING TRACKS
# Cell pins sit on 0.48 um columns and 0.42 um rows, so Metal1 to Metal4
# follow the cell grid instead of the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# METAL5 AND RESERVED TRACKS
# Metal5 tracks lie every 0.42 um from the die's bottom edge. Each fourth one
# (y = 1.68 k) belongs to the modem, so only the other three phases get
# tracks, and each reserved centre line also gets a minimum-width routing
# obstruction across the die.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal5 [$tech findLayer Metal5]

set track_pitch [expr {round(0.42 * $dbu)}]
set reserved_pitch [expr {4 * $track_pitch}]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

set grid [odb::dbTrackGrid_create $block $metal5]
set column_pitch [expr {round(0.48 * $dbu)}]
$grid addGridPatternX [$die xMin] [expr {$die_width / $column_pitch + 1}] $column_pitch
foreach phase {1 2 3} {
  set origin [expr {[$die yMin] + $phase * $track_pitch}]
  set count [expr {($die_height - $phase * $track_pitch) / $reserved_pitch + 1}]
  $grid addGridPatternY $origin $count $reserved_pitch
}

set half_width [expr {[$metal5 getWidth] / 2}]
set reserved_count 0
for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $reserved_pitch} {
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {max($y - $half_width, [$die yMin])}] \
    [$die xMax] [expr {min($y + $half_width, [$die yMax])}]
  incr reserved_count
}
utl::info FLW 901 "Metal5: $reserved_count reserved tracks blocked."
