# TRUNK WIRES TO A FILE (trials only, not part of the flow)
# Writes the trunks' wires of a global-route database (a run's
# 5_1_grt.odb) as the route step keeps them before the main route
# (results/.../trunk_saved.tcl), for a trial of the restore step
# (flow/trunk_restore_step.tcl) on a run made before the route step wrote
# that file:
#   openroad -exit -no_init scripts/trunk_save.tcl
# with DATABASE (the global-route database), OUT (the file written) and
# FLOW_SCRIPTS (the flow folder) set.
read_db $::env(DATABASE)
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl
trunk_save $::env(OUT)
