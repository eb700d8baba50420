# CORNER PARASITICS
# Sign-off extracts with the kit's nominal rules, takes 20 ohm a cut on
# Via1 to Via4 from the technology LEF, and scales capacitance by 1.12 at
# slow and 0.88 at fast. The platform's figures are nominal with 2 ohm
# vias, so every repair aimed short of sign-off (run 011). The platform's
# per-layer figures are kept and scaled here for each corner.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
