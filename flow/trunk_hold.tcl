# TRUNKS HELD
# Repair puts no buffer on a trunk or on a clock port's net. One that
# repair_design put in the 60 um channel left a 2.7 um Metal3 piece beside
# u_gram (run 010), and each root drives its trunk alone within the slew
# limit. The hold is lifted before antenna repair, which must join diodes
# to these nets.
proc hold_trunks {hold} {
  set block [ord::get_db_block]
  foreach port {clk_core clk_cfg} {
    foreach name [list $port ${port}_trunk] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 955 "Clock net $name not found."
      }
      $net setDoNotTouch $hold
    }
  }
}
