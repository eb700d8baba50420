# CELL PADDING
# Combinational cells with five or more signal pins get one free site on
# each side. The list comes from Liberty, so new drive strengths are caught.
set padded {}
foreach cell [get_lib_cells */*] {
  set signal_pins 0
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    if {![[$ports next] is_pwr_gnd]} {
      incr signal_pins
    }
  }
  $ports finish
  set combinational 1
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] ni {combinational "tristate enable" "tristate disable"}} {
      set combinational 0
    }
  }
  if {$combinational && $signal_pins >= 5 && [[ord::get_db] findMaster [get_name $cell]] ne "NULL"} {
    lappend padded [get_name $cell]
  }
}
set padded [lsort -unique $padded]
if {![llength $padded]} {
  utl::error FLW 920 "No cell qualifies for padding."
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 921 "Padding one site each side: $padded"
