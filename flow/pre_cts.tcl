source $::env(FLOW_SCRIPTS)/stage.tcl

# SRAM REGISTERS RELEASED
# flow/sram_registers.tcl fixed them for placement only, so that the tree
# and the repairs may resize and legalize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
