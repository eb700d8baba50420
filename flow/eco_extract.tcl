# PARASITICS FOR THE ECO
# Extraction orders the wires of every net it reads, and the router then
# cannot read some of them back (DRT-1010 on 30 to 33 tie and port nets of
# runs 010 and 012). The ECO therefore reads parasitics that a session of
# their own extracted, the same way as sign-off: the kit's nominal rules
# with the LEF's via resistance, capacitance scaled by 1.12 at slow and
# 0.88 at fast through the SPEF's unit.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_nominal.spef

set source [open $::env(RESULTS_DIR)/eco_nominal.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set target [open $::env(RESULTS_DIR)/${corner}_eco.spef w]
  puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $target
}
