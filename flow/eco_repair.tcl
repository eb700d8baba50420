# TIMING REPAIR ON PLACEMENT ESTIMATES
# The repair times each unchanged net on its extracted parasitics and each
# net that it changes on a placement (Steiner) estimate. The tool's
# repair_timing command takes the detailed route's parasitics source
# instead whenever design_is_routed finds a wire on every signal net, as
# it does in a round whose trim and repair_design added no net. With that
# source the repair builds buffer trees and estimates changed nets from
# this session's global routes, which do not follow the repair's edits:
# on a fully wired database it stops with RSZ-0074 after a whole global
# route and with signal 11 without one (trial tr42). eco_repair_timing
# therefore runs repair_timing with design_is_routed answering 0, and
# fails if the command no longer makes its choice through that procedure.
proc eco_repair_timing {args} {
  if {[string first {[design_is_routed]} [info body repair_timing]] < 0} {
    utl::error FLW 1070 "ECO: repair_timing no longer chooses its parasitics source through design_is_routed; eco_repair_timing must be revised."
  }
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  set status [catch {repair_timing {*}$args} result options]
  rename ::design_is_routed {}
  rename ::eco_design_is_routed ::design_is_routed
  return -options $options $result
}
