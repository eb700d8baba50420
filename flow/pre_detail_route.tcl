# Before the main route: the stage's checks (flow/stage.tcl), and the
# trunks' wires as the trunk route left them, written to the results
# folder for their restore after the route step (flow/trunk_restore.tcl,
# flow/trunk_restore_step.tcl).
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl
trunk_save $::env(RESULTS_DIR)/trunk_saved.tcl
# Each trunk segment of the trunk's width across its layer then gets its
# patch (trunk_patch_wrong_way), so that the main route reads the trunk as
# drawn. Trial tr27 (the main route and its antenna round on run 032's
# global-route database): without the patches net16138 left its layers at
# clk_core_r5_tap's pin and the antenna round put a diode on net16139;
# with them net16138 stayed on its layers, no diode went on a trunk, and
# net16139 left them only near its driver (Metal2 up to 22.68 um at
# x 1071.84 um), which the restore step puts back.
dict for {name net} [trunk_route_nets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set patched [trunk_patch_wrong_way $net [trunk_wire_ops [$net getWire]]]
  if {$::trunk_patches} {
    trunk_wire_write $net $patched
    utl::info FLW 1055 "Trunks: $name gets $::trunk_patches patches on its segments across their layers before the main route."
  }
}
