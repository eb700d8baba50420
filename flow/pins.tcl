# PIN SIDES
# Front end on the west edge between the north and south strips, symbol
# output on the east edge beside the solver band, and AXI4-Lite, clocks,
# resets and test on the south edge in the gap between u_fact0 and u_fact1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance 20.0

proc sram_box {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper?u_macro" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 930 "SRAM $wrapper not found for pin placement."
}

proc microns {value dbu} {
  return [format %.2f [expr {$value / double($dbu)}]]
}

set chip0 [sram_box $block u_chip0]
set fact0 [sram_box $block u_fact0]
set fact1 [sram_box $block u_fact1]
set sym [sram_box $block u_sym]

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    fe_* { lappend west $name }
    sym_* { lappend east $name }
    s_axi_* - clk_* - rst_* - scan_* { lappend south $name }
    default { utl::error FLW 931 "Port $name has no side." }
  }
}

set west_low [expr {[microns [$fact0 yMax] $dbu] + $clearance}]
set west_high [expr {[microns [$chip0 yMin] $dbu] - $clearance}]
set east_low [expr {[microns [$fact1 yMax] $dbu] + $clearance}]
set east_high [expr {[microns [$sym yMin] $dbu] - $clearance}]
set south_low [expr {[microns [$fact0 xMax] $dbu] + $clearance}]
set south_high [expr {[microns [$fact1 xMin] $dbu] - $clearance}]

# CLOCK PORTS
# The clock ports sit on Metal4 in the middle of the south gap, 40 um
# apart, so that their trunks start on a trunk layer.
set track [expr {0.48}]
set middle [expr {round(($south_low + $south_high) / 2.0 / $track) * $track}]
foreach port {clk_core clk_cfg} offset {-20.16 20.16} {
  place_pin -pin_name $port -layer Metal4 -location [list [expr {$middle + $offset}] 0.5] \
    -pin_size {0.40 1.00} -force_to_die_boundary
  set south [lsearch -all -inline -not -exact $south $port]
}

set_io_pin_constraint -pin_names $west -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $east -region right:$east_low-$east_high
set_io_pin_constraint -pin_names $south -region bottom:$south_low-$south_high
utl::info FLW 932 "Pins: [llength $west] west $west_low-$west_high, [llength $east] east $east_low-$east_high,\
 [llength $south] south $south_low-$south_high."
