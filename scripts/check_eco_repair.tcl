# Check of flow/eco_repair.tcl (eco_repair_timing), without a design:
#   openroad -exit -no_init scripts/check_eco_repair.tcl
# ECO_REPAIR_TCL names the file under test (default flow/eco_repair.tcl).
# It passes when
#  1. the tool's repair_timing still chooses its parasitics source through
#     design_is_routed (else the ECO stops with FLW-1070);
#  2. inside eco_repair_timing design_is_routed answers 0, and afterwards
#     the tool's own procedure is back, after a repair that returns and
#     after one that fails, whose error is passed on;
#  3. eco_repair_timing stops with FLW-1070 on a repair_timing that does
#     not call design_is_routed.
set file [expr {[info exists ::env(ECO_REPAIR_TCL)] ? $::env(ECO_REPAIR_TCL) : "flow/eco_repair.tcl"}]
source $file
set failures {}
proc check {name ok} {
  puts [format "%-62s %s" $name [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    lappend ::failures $name
  }
}

check "tool's repair_timing calls design_is_routed" \
  [expr {[string first {[design_is_routed]} [info body repair_timing]] >= 0}]
set original [info body ::design_is_routed]
rename ::repair_timing ::check_tool_repair_timing

proc ::repair_timing {args} {
  set ::seen [design_is_routed]
  return "repaired $args"
}
set ::seen ""
set code [catch {eco_repair_timing -setup} result]
check "repair returns its result" [expr {$code == 0 && $result eq "repaired -setup"}]
check "design_is_routed answers 0 inside the repair" [expr {$::seen eq "0"}]
check "design_is_routed restored after the repair" \
  [expr {[info body ::design_is_routed] eq $original && [info procs ::eco_design_is_routed] eq ""}]

proc ::repair_timing {args} {
  set ::seen [design_is_routed]
  error "repair stopped"
}
set ::seen ""
set code [catch {eco_repair_timing -hold} result]
check "a failing repair's error is passed on" [expr {$code == 1 && $result eq "repair stopped"}]
check "design_is_routed answers 0 inside the failing repair" [expr {$::seen eq "0"}]
check "design_is_routed restored after the failing repair" \
  [expr {[info body ::design_is_routed] eq $original && [info procs ::eco_design_is_routed] eq ""}]

proc ::repair_timing {args} {
  return "repaired"
}
set code [catch {eco_repair_timing -setup} result]
check "FLW-1070 on a repair_timing without design_is_routed" \
  [expr {$code == 1 && [string match "*FLW-1070*" $result]}]
check "design_is_routed untouched after FLW-1070" \
  [expr {[info body ::design_is_routed] eq $original}]

if {[llength $failures]} {
  puts "ECO REPAIR CHECK FAIL: [llength $failures] of 9 checks"
  exit 1
}
puts "ECO REPAIR CHECK PASS: 9 checks"
exit 0
