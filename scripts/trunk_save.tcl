# TRUNK WIRES TO A FILE (trials only, not part of the flow)
# Writes the trunks' wires of a global-route database (a run's
# 5_1_grt.odb) as flow/trunk_restore.tcl keeps them before the main route,
# for a trial of the ECO on a stored routed database (scripts/eco_trial.tcl,
# TRUNK_SAVED):
#   openroad -exit -no_init scripts/trunk_save.tcl
# with DATABASE (the global-route database), OUT (the file written) and
# FLOW_SCRIPTS (the flow folder) set.
read_db $::env(DATABASE)
source $::env(FLOW_SCRIPTS)/trunk_route.tcl
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl
trunk_save
set file [open $::env(OUT) w]
puts $file "# Written by scripts/trunk_save.tcl from $::env(DATABASE)."
puts $file [list set ::trunk_saved $::trunk_saved]
close $file
