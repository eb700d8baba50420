source /opt/signoff/sdc.tcl

# Modes: func and shift for sign-off, flow for the implementation runs. The
# flow mode times the functional clocks with scan_en left free, so that the
# shift paths through the scan flops also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(JD_SDC_MODE)]} {
  set mode $::env(JD_SDC_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "jd_top.sdc: unknown mode $mode"
}

# CLOCKS
# clk_cfg is clk_core divided by two outside the block, rising edges
# aligned, so its period is exactly twice that of clk_core.
if {$mode eq "shift"} {
  set core_period 40.0
  set cfg_period 40.0
} else {
  set core_period 8.333
  set cfg_period [expr {2 * $core_period}]
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
if {$mode eq "shift"} {
  # Shift: test mode on, which bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift: scan flops take their scan inputs.
  set_case_analysis 1 [get_ports scan_en]
  # Shift: the tester holds both resets released, since with scan_mode set
  # they reach every flop of their domain directly.
  set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]
} elseif {$mode eq "func"} {
  # Mission mode: test mode off.
  set_case_analysis 0 [get_ports scan_mode]
  # Mission mode: scan flops take their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow: test mode off, and scan_en left free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# RESETS
# rst_core_n and rst_cfg_n are asynchronous and reach only the first stage
# of their jd_reset_sync. A zero input delay on the port's own clock makes
# that stage a timed endpoint.
if {$mode ne "shift"} {
  set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
  set_input_delay 0.0 -clock clk_cfg [get_ports rst_cfg_n]
  # Asynchronous reset inputs: bound the wire to the first synchronizer stage
  # instead of giving them a port budget.
  set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
  # Asynchronous reset inputs: no hold check, because the second stage
  # absorbs a capture one cycle early or late.
  set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
}

# FRONT-END STREAM, clk_core
set fe_inputs [get_ports {fe_data[*] fe_valid}]
set fe_outputs [get_ports fe_ready]
set fe_delay [expr {0.65 * $core_period}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $fe_delay $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max $fe_delay $fe_outputs
set_output_delay {*}$outside -min 0.0 $fe_outputs

# SYMBOL STREAM, clk_core
set sym_inputs [get_ports sym_ready]
set sym_outputs [get_ports {sym_data[*] sym_valid sym_last}]
set sym_delay [expr {0.45 * $core_period}]
set_input_delay {*}$outside -max $sym_delay $sym_inputs
set_input_delay {*}$outside -min 0.0 $sym_inputs
set_output_delay {*}$outside -max $sym_delay $sym_outputs
set_output_delay {*}$outside -min 0.0 $sym_outputs

# AXI4-LITE, clk_cfg
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set axi_delay [expr {0.50 * $cfg_period}]
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max $axi_delay $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max $axi_delay $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# TEST PORTS
# Chain 7 runs on clk_cfg, chains 0 to 6 on clk_core. Each scan port has
# half the period of its chain's clock in every mode: 20 ns in shift,
# 4.17 ns (clk_core) and 8.33 ns (clk_cfg) in func.
set scan_delay [expr {0.50 * $core_period}]
set scan_cfg_delay [expr {0.50 * $cfg_period}]
set outside [at_mean_arrival clk_core]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $scan_delay $scan_core_inputs
set_input_delay {*}$outside -min 0.0 $scan_core_inputs
set_output_delay {*}$outside -max $scan_delay $scan_core_outputs
set_output_delay {*}$outside -min 0.0 $scan_core_outputs
# The tester sets scan_mode and scan_en with the clocks idle, so in the
# flow they only need a tree that is fast enough and holds.
if {$mode ne "shift"} {
  set_input_delay {*}$outside -max 0.0 [get_ports {scan_mode scan_en}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_mode scan_en}]
}

set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max $scan_cfg_delay [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $scan_cfg_delay [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
