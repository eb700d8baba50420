source $::env(FLOW_SCRIPTS)/stage.tcl

# SRAM REGISTERS AT THE PINS
# The read path leaves about 0.9 ns for wire and setup after the macro's
# clock-to-output, and the write inputs need the macro's 0.94 ns hold at
# slow. Both hold only with the registers beside the pins, which the placer
# did not keep (run 010: SRAM outputs at 68.6 fF, u_sym.rdata[20] at
# 401.9 fF). Each wrapper's read-data registers and every register that
# drives a macro input directly are fixed here in the rows facing the pin
# edge, in pin order, and released after detailed placement
# (flow/pre_cts.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set reach [expr {round(40.0 * $dbu)}]

proc is_register {inst} {
  return [string match sg13g2_*dfrbp* [[$inst getMaster] getName]]
}

set fixed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_south [expr {[$macro getOrient] eq "R0"}]

  # REGISTERS BY PIN
  set targets {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_x [lindex [$iterm getAvgXY] 1]
    if {[$iterm isOutputSignal]} {
      set ends [$net getITerms]
    } else {
      set ends {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend ends $other
        }
      }
    }
    foreach other $ends {
      set inst [$other getInst]
      if {$inst eq $macro || ![is_register $inst] || [dict exists $targets $inst]} {
        continue
      }
      dict set targets $inst $pin_x
    }
  }

  # ROWS FACING THE PIN EDGE
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_south && [$row_box yMax] <= [$box yMin] && [$row_box yMax] > [$box yMin] - $reach} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$pins_south && [$row_box yMin] >= [$box yMax] && [$row_box yMin] < [$box yMax] + $reach} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

  # PLACEMENT IN PIN ORDER
  # Registers in pin order are dealt to the nearest rows in turn, so that
  # each row holds every few pins' registers. In a row each register goes
  # to its pin, pushed right past its neighbour and then back left from the
  # row's end where the row runs out.
  set queue [lsort -integer -index 1 [lmap {inst x} $targets {list $inst $x}]]
  set left [$box xMin]
  set right [$box xMax]
  set total 0
  foreach entry $queue {
    incr total [expr {[[[lindex $entry 0] getMaster] getWidth] + $site_width}]
  }
  set dealt [expr {int(ceil($total / (0.7 * ($right - $left))))}]
  if {$dealt > [llength $rows]} {
    utl::error FLW 960 "[$macro getName] needs $dealt rows for its registers, and [llength $rows] lie within 40 um of its pins."
  }
  for {set index 0} {$index < $dealt} {incr index} {
    set row [lindex $rows $index]
    set origin [[$row getBBox] xMin]
    set left [expr {max($origin, [$box xMin])}]
    set right [expr {min([[$row getBBox] xMax], [$box xMax])}]
    set hand {}
    for {set entry $index} {$entry < [llength $queue]} {incr entry $dealt} {
      lappend hand [lindex $queue $entry]
    }
    set places {}
    set cursor $left
    foreach entry $hand {
      lassign $entry inst target
      set width [[$inst getMaster] getWidth]
      set x [expr {max($cursor, $target - $width / 2)}]
      set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
      lappend places $x
      set cursor [expr {$x + $width + $site_width}]
    }
    # One free site after each register and at the row's end, since repair
    # may upsize a register by a site.
    set limit [expr {$origin + (($right - $origin) / $site_width - 1) * $site_width}]
    for {set entry [expr {[llength $hand] - 1}]} {$entry >= 0} {incr entry -1} {
      set inst [lindex $hand $entry 0]
      set x [expr {min([lindex $places $entry], $limit - [[$inst getMaster] getWidth])}]
      if {$x < $left} {
        utl::error FLW 963 "Registers of [$macro getName] overflow a row."
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set limit [expr {$x - $site_width}]
      incr fixed
    }
  }
  utl::info FLW 961 [format "%-24s %3d registers at the pin edge" [$macro getName] [dict size $targets]]
}
if {!$fixed} {
  utl::error FLW 962 "No SRAM register was found."
}

source $::env(FLOW_SCRIPTS)/output_registers.tcl
