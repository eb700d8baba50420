# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS
# pdngen draws only the Metal1 rails. power_grid.tcl adds the TopMetal1
# straps with the supply pins, the stepped rail stacks that keep off the
# reserved Metal5 tracks, and the Metal5 straps over the SRAMs. Nothing is
# drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
