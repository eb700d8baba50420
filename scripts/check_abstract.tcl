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
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {box} {
  lassign $box x1 y1 x2 y2
  return "([um $x1] [um $y1])-([um $x2] [um $y2])"
}

# Edge of the die that a pin shape touches.
proc side {x1 y1 x2 y2} {
  set sides {}
  if {$x1 <= [$::die xMin]} { lappend sides west }
  if {$x2 >= [$::die xMax]} { lappend sides east }
  if {$y1 <= [$::die yMin]} { lappend sides south }
  if {$y2 >= [$::die yMax]} { lappend sides north }
  return [expr {[llength $sides] ? [join $sides +] : "inside"}]
}

# INPUTS
set stage [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "6_final"}]
set database $::env(RESULTS_DIR)/$stage.odb
set abstract [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : ""}]
foreach file [list $database $abstract] {
  if {$file eq "" || ![file exists $file]} {
    give_up "input '$file'"
  }
}
read_db $database
read_lef -library $abstract
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  give_up "macro [$block getName] in $abstract"
}
puts "info  $abstract against $database"

# SIZE
check [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
check [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "size [um [$master getWidth]] x [um [$master getHeight]] um, die [box_text [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"

# PINS
# Every pin of the database, with the same layers and the same shapes, each
# inside the die and on the same edge.
set missing {}
set differing {}
set outside {}
set sides {}
set supply_layers {}
set signal_count 0
set supply_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set expected {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set found {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      lappend found [list [expr {$layer eq "NULL" ? "none" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found]} {
    lappend differing "$name (database [llength $expected] shapes on [lsort -unique [lmap shape $expected { lindex $shape 0 }]],\
 abstract [llength $found] on [lsort -unique [lmap shape $found { lindex $shape 0 }]])"
  }
  foreach shape $found {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
      lappend outside "$name $layer [box_text [lrange $shape 1 4]]"
    }
    if {$supply} {
      dict incr supply_layers $layer
    } else {
      dict incr sides "[side $x1 $y1 $x2 $y2] $layer"
    }
  }
  if {$supply} {
    incr supply_count
  } else {
    incr signal_count
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
set side_text [join [lmap {key count} $sides { expr {"$count on $key"} }] ", "]
set supply_text [join [lmap {key count} $supply_layers { expr {"$count on $key"} }] ", "]
puts "info  $signal_count signal pins: $side_text"
puts "info  $supply_count supply pins: $supply_text"
check [expr {![llength $missing]}] "every pin of the database in the abstract ([llength $missing] missing: [lrange $missing 0 4])"
check [expr {![llength $extra]}] "no pin that the database lacks ([llength $extra]: [lrange $extra 0 4])"
check [expr {![llength $differing]}] "pin shapes and layers as in the database ([llength $differing] differ: [lrange $differing 0 2])"
check [expr {![llength $outside]}] "pin shapes inside the die ([llength $outside] outside: [lrange $outside 0 2])"
check [expr {$supply_count >= 2 && [dict keys $supply_layers] eq "TopMetal1"}] "supply pins on TopMetal1 only ($supply_text)"
check [expr {$signal_count > 0 && ![dict exists $sides inside] && ![string match *inside* $side_text]}] "every signal pin shape on an edge of the die"

# OBSTRUCTIONS
set areas {}
set metal5_boxes {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  dict set areas [$layer getName] [expr {[dict exists $areas [$layer getName]] ? [dict get $areas [$layer getName]] + $area : $area}]
  if {[$layer getName] eq "Metal5"} {
    lappend metal5_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die_area [expr {double([$die dx]) * [$die dy]}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set share [expr {[dict exists $areas $name] ? [dict get $areas $name] / $die_area : 0.0}]
  check [expr {$share > 0}] [format "obstruction on %s, %.1f%% of the die" $name [expr {100 * $share}]]
}
check [expr {![dict exists $areas TopMetal2]}] "no obstruction on TopMetal2"

# RESERVED METAL5 TRACKS
# Centre lines at y = 1.68 k um from the die's bottom edge. An obstruction
# keeps half the minimum width plus its own spacing from every line, as a
# shape of the layout does.
set metal5 [$tech findLayer Metal5]
set line_pitch [expr {round(1.68 * $dbu)}]
set half_width [expr {[$metal5 getWidth] / 2}]
set line_count [expr {[$die dy] / $line_pitch + 1}]
set crossing 0
set worst ""
foreach box $metal5_boxes {
  lassign $box x1 y1 x2 y2
  set needed [expr {$half_width + [$metal5 getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {$x2 - $x1}]]}]
  set k [expr {max(0, ($y1 - [$die yMin]) / $line_pitch)}]
  set clearance ""
  for {set j [expr {$k - 1}]} {$j <= $k + 1 + ($y2 - $y1) / $line_pitch} {incr j} {
    if {$j < 0 || $j >= $line_count} {
      continue
    }
    set line [expr {[$die yMin] + $j * $line_pitch}]
    set gap [expr {$line >= $y1 && $line <= $y2 ? -min($line - $y1, $y2 - $line) : min(abs($y1 - $line), abs($y2 - $line))}]
    set clearance [expr {$clearance eq "" ? $gap : min($clearance, $gap)}]
  }
  set margin [expr {$clearance - $needed}]
  if {$margin < 0} {
    incr crossing
  }
  if {$worst eq "" || $margin < [lindex $worst 0]} {
    set worst [list $margin $clearance $needed [box_text $box]]
  }
}
# The cut may leave open no more than the widest clearance that a layout
# shape can need: half the width plus the layer's largest spacing.
set widest [expr {$half_width + [$metal5 getSpacing [$die dx] [$die dx]]}]
set least [expr {$die_area - [$die dx] * double($line_count) * 2 * $widest}]
set metal5_area [expr {[dict exists $areas Metal5] ? [dict get $areas Metal5] : 0.0}]
if {$worst eq ""} {
  check 0 "Metal5 obstruction present"
} else {
  lassign $worst margin clearance needed where
  check [expr {$crossing == 0}] [format "%d Metal5 obstructions clear of the %d reserved lines: %d closer, worst %s um from a line where %s is needed (%s)" \
    [llength $metal5_boxes] $line_count $crossing [um $clearance] [um $needed] $where]
}
check [expr {$metal5_area >= $least}] [format "Metal5 obstruction covers %.1f%% of the die, at least %.1f%% with %s um open each side of a line" \
  [expr {100 * $metal5_area / $die_area}] [expr {100 * $least / $die_area}] [um $widest]]

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
