# PARASITICS FOR THE ECO
# Extraction orders the wires of every net it reads, and the router then
# cannot read some of them back (DRT-1010 on 30 to 33 tie and port nets of
# runs 010 and 012). flow/route_eco.tcl therefore reads parasitics that a
# session of their own extracted from ECO_DB, the same way as sign-off:
# the kit's nominal rules with the LEF's via resistance, capacitance scaled
# by 1.12 at slow and 0.88 at fast through the SPEF's unit. The SPEFs go
# to ECO_SPEF_DIR as slow_eco.spef and fast_eco.spef.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(ECO_SPEF_DIR)/nominal_eco.spef
write_spef $nominal

set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set target [open $::env(ECO_SPEF_DIR)/${corner}_eco.spef w]
  puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $target
}
