# Check of the flow's route rule code, on a small database built here
# from the platform's and the kit's LEFs, without a layout:
#   make check-route-rules
# FLOW_TCL_DIR names the folder of the files under test (default flow).
# It passes when
#  1. trunk_breaks (flow/trunk_restore.tcl) and trunk_jogs
#     (flow/trunk_route.tcl) measure a trunk piece off Metal4 and Metal5
#     by its box with the segment's extensions, as make check-rules does:
#     a Metal3 piece at a pin with a 1.92 um centre line (2.12 um box) is a
#     break and a jog, one with a 1.70 um centre line (1.90 um box) is
#     neither;
#  2. reserved_line_misses (flow/reserved_lines.tcl) finds a Metal5 shape
#     across a reserved line and one on a line, and no shape on a track,
#     with the clearance that make check-rules reads; reserved_line_check
#     stops with FLW-1071 on them;
#  3. no_metal5_over_macros (flow/reserved_lines.tcl) covers, over six
#     SRAMs at different heights, every Metal5 track from which Metal4 is
#     reached only across a reserved line (a track takes a Via4 0.5 um or
#     more from an SRAM's outline), and no other track.
set flow [expr {[info exists ::env(FLOW_TCL_DIR)] ? $::env(FLOW_TCL_DIR) : "flow"}]
set ::env(FLOW_SCRIPTS) $flow
foreach name {PLATFORM_LEF_DIR SRAM_LEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name not set"
    exit 1
  }
}
source $flow/trunk_route.tcl
source $flow/trunk_restore.tcl
source $flow/reserved_lines.tcl

set failures {}
proc check {name ok} {
  puts [format "%-66s %s" $name [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    lappend ::failures $name
  }
}

read_lef $::env(PLATFORM_LEF_DIR)/sg13g2_tech.lef
read_lef $::env(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] check_route_rules]
$block setDieArea [odb::new_Rect 0 0 800000 1600000]
set metal3 [$tech findLayer Metal3]
set metal5 [$tech findLayer Metal5]

proc wire {net layer points} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  foreach {x y} $points {
    $encoder addPoint $x $y
  }
  $encoder end
}

# 1. TRUNK PIECES
set pieces {}
foreach {port x length} {clk_core 10080 1920 clk_cfg 40320 1700} {
  set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${port}_tap]
  $tap setLocation $x 10080
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block $port]
  [odb::dbBTerm_create $net $port] setIoType INPUT
  set pin [$tap findITerm A]
  $pin connect $net
  set box [$pin getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  wire $net $metal3 [list $cx $cy [expr {$cx + $length}] $cy]
  dict set pieces $port $net
}
set core_breaks [trunk_breaks [dict get $pieces clk_core]]
set cfg_breaks [trunk_breaks [dict get $pieces clk_cfg]]
check "trunk_breaks: 2.12 um box at a pin is a break" \
  [expr {[llength $core_breaks] == 1 && [string match "Metal3 2.120 um*" [lindex $core_breaks 0]]}]
check "trunk_breaks: 1.90 um box at a pin is no break" [expr {[llength $cfg_breaks] == 0}]
set jogs [trunk_jogs 2000]
check "trunk_jogs: the 2.12 um box is a jog to clk_core_tap, the other none" \
  [expr {[llength $jogs] == 1 && [lindex $jogs 0 0] eq "clk_core_tap"}]

# 2. SHAPES NEAR THE RESERVED LINES
# Lines at y = 1.68 k um; 202.44 and 202.86 um are tracks, 203.28 um a line.
set signal [odb::dbNet_create $block signal]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $signal]
foreach path {{100000 202440 110000 202440} {150000 202440 150000 204540}
              {200000 203280 210000 203280} {250000 202860 260000 202860}} {
  $encoder newPath $metal5 ROUTED
  lassign $path x1 y1 x2 y2
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
}
$encoder end
set misses [reserved_line_misses [list $signal]]
check "reserved_line_misses: the crossing and the shape on the line, only" \
  [expr {[llength $misses] == 2 && [string match "*(149.900 202.340)-(150.100 204.640) -0.940 um*0.310 um needed" [lindex $misses 0]]
         && [string match "*(199.900 203.180)-(210.100 203.380)*" [lindex $misses 1]]}]
set code [catch {reserved_line_check "check" [list $signal]} result]
check "reserved_line_check: FLW-1071 on them" [expr {$code == 1 && [string match "*FLW-1071*" $result]}]
odb::dbWire_destroy [$signal getWire]
wire $signal $metal5 {100000 202440 110000 202440}
check "reserved_line_check: passes a shape on a track" \
  [expr {![catch {reserved_line_check "check" [list $signal]}]}]
odb::dbNet_destroy $signal

# 3. METAL5 OVER THE SRAMS
set master [$db findMaster [file rootname [file tail $::env(SRAM_LEF)]]]
set bottoms {11340 250000 500050 762120 1000210 1381140}
set srams {}
foreach y $bottoms {
  set inst [odb::dbInst_create $block $master sram_$y]
  $inst setOrient MX
  $inst setLocation 10080 $y
  $inst setPlacementStatus FIRM
  lappend srams $inst
}
set before [llength [$block getObstructions]]
set made [no_metal5_over_macros]
set covers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5} {
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
check "no_metal5_over_macros: one obstruction for each SRAM" \
  [expr {$made == [llength $srams] && [llength $covers] == [llength $srams]}]

# A track's shape (0.20 um wide) is covered when it lies wholly inside an
# obstruction at the SRAM's middle.
proc covered {x y} {
  foreach cover $::covers {
    lassign $cover x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y - 100 >= $y1 && $y + 100 <= $y2} {
      return 1
    }
  }
  return 0
}
proc is_line {y} {
  return [expr {$y % 1680 == 0}]
}
set wrong {}
set trapped_count 0
foreach inst $srams {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set low [expr {[$box yMin] - 500}]
  set high [expr {[$box yMax] + 500}]
  set tracks {}
  for {set y [expr {(([$box yMin] - 6000) / 420) * 420}]} {$y <= [$box yMax] + 6000} {incr y 420} {
    if {![is_line $y]} {
      lappend tracks $y
    }
  }
  foreach y $tracks {
    if {$y <= $low || $y >= $high} {
      set trapped 0
    } else {
      # The nearest via-taking tracks below and above, and whether a line
      # lies between this track and each of them.
      set below [lindex [lmap t $tracks { expr {$t <= $low && $t < $y ? $t : [continue]} }] end]
      set above [lindex [lmap t $tracks { expr {$t >= $high && $t > $y ? $t : [continue]} }] 0]
      set down 0
      set up 0
      for {set t [expr {$below + 420}]} {$t < $y} {incr t 420} {
        if {[is_line $t]} { set down 1 }
      }
      for {set t [expr {$y + 420}]} {$t < $above} {incr t 420} {
        if {[is_line $t]} { set up 1 }
      }
      set trapped [expr {$down && $up}]
    }
    incr trapped_count $trapped
    if {$trapped != [covered $x $y]} {
      lappend wrong "[$inst getName] y [expr {$y / 1000.0}] um [expr {$trapped ? "not covered" : "covered"}]"
    }
  }
}
check "no_metal5_over_macros: every track without a way to Metal4 covered ($trapped_count)" \
  [expr {$trapped_count > 0 && ![llength [lsearch -all -inline $wrong "*not covered"]]}]
check "no_metal5_over_macros: no other track covered" \
  [expr {[llength [lsearch -all -inline -not $wrong "*not covered"]] == 0}]
foreach item [lrange $wrong 0 9] {
  puts "      $item"
}

if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures]"
  exit 1
}
puts "CHECK PASS"
