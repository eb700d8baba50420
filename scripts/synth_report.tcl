read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(FLOW_RESULTS)/1_2_yosys.v
link_design jd_top

# COUNT
# Buffers from ABC are removed at the floorplan, so they are left out of the
# logic count and area.
set logic 0
set logic_area 0.0
set buffers 0
set flops 0
set macros 0
set macro_area 0.0
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet */[get_property $inst ref_name]]
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {$cell ne "" && [get_property $cell is_buffer]} {
    incr buffers
  } else {
    incr logic
    set logic_area [expr {$logic_area + $area}]
    if {[string match *dfrbp* [$master getName]]} {
      incr flops
    }
  }
}

# CORE AT 52 PERCENT
# Rows are 3.78 um and sites 0.48 um. The core starts three rows and 21
# sites inside the die, and the die is 1.5:1 to within half a site.
set core_area [expr {($logic_area + $macro_area) / 0.52}]
set margin_x 10.08
set margin_y 11.34
set rows [expr {round(sqrt($core_area / 1.5) / 3.78)}]
set best ""
foreach count [list [expr {$rows - 1}] $rows [expr {$rows + 1}]] {
  set core_height [expr {$count * 3.78}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die_width [expr {0.96 * round(1.5 * $die_height / 0.96)}]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set error [expr {abs($core_width * $core_height - $core_area)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $die_width $die_height $core_width $core_height]
  }
}
lassign $best error die_width die_height core_width core_height
set die_area [format "0 0 %.2f %.2f" $die_width $die_height]
set core_area_box [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set utilization [expr {($logic_area + $macro_area) / ($core_width * $core_height)}]

# RESET DISTRIBUTION
# Each stage must survive synthesis as its own flop. A flop is served by the
# stage that reaches its D input through logic alone.
set distribution {
  u_rst_core.stage2 u_rst_cfg.stage2
  input_reset seq_reset gate_reset event_reset output_reset corr_reset solver_reset regs_reset status_reset
  u_corr.reset_control u_corr.reset_stage u_solver.reset_control u_solver.reset_pipe
}
set served {}
foreach name $distribution {
  set cells [get_cells -quiet "$name\$*"]
  if {[llength $cells] != 1} {
    puts stderr "synth_report: [llength $cells] flops for the reset stage $name, expected 1"
    exit 1
  }
  set count 0
  foreach pin [get_fanout -from [get_pins -of_objects $cells -filter "name == Q"] -endpoints_only] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      incr count
    }
  }
  lappend served $name $count
}

set report [open $::env(FLOW_REPORTS)/synth_cells.txt w]
puts $report [format "%-28s %s" "LANES" $::env(LANES)]
puts $report [format "%-28s %d" "logic cells" $logic]
puts $report [format "%-28s %d" "flip-flops" $flops]
puts $report [format "%-28s %d" "ABC buffers (removed)" $buffers]
puts $report [format "%-28s %.0f" "logic cell area um2" $logic_area]
puts $report [format "%-28s %d" "macros" $macros]
puts $report [format "%-28s %.0f" "macro area um2" $macro_area]
puts $report [format "%-28s %.2f x %.2f" "core um" $core_width $core_height]
puts $report [format "%-28s %.3f" "utilization" $utilization]
puts $report [format "%-28s %s" "DIE_AREA" $die_area]
puts $report [format "%-28s %s" "CORE_AREA" $core_area_box]
puts $report [format "%-28s %d" "reset distribution flops" [expr {[llength $served] / 2 - 2}]]
foreach {name count} $served {
  puts $report [format "  %-26s %d flops" $name $count]
}
close $report
