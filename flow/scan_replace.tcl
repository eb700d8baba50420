# SCAN FLOPS
# Every flop becomes its sg13g2_sdfrbp twin here, because scan_replace
# crashes once the power grid exists.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# SCAN ENABLE AND DATA
# Until the chains are stitched by location after placement, each scan input
# takes its own flop's output, which keeps the shift paths real for hold
# repair and leaves no input floating.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 903 "Scan flop [$inst getName] has no output net."
  }
  [$inst findITerm SCE] connect $scan_enable
  $scan_data connect $output
  incr scan_flops
}
utl::info FLW 902 "Scan flops: $scan_flops, enable on [$scan_enable getName]."
