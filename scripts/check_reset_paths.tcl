source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(JD_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# ASYNCHRONOUS RESET PINS
# Every flop takes its reset through D, so each RESET_B must sit on a
# constant high net and never on a reset tree.
set live 0
set flops 0
foreach pin [get_pins -hierarchical */RESET_B] {
  incr flops
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set tied 0
  foreach driver $drivers {
    if {[get_property $driver lib_pin_name] eq "L_HI"} {
      set tied 1
    }
  }
  if {!$tied} {
    incr live
    if {$live <= 5} {
      puts "      [get_full_name $pin] is driven by [get_full_name $drivers]"
    }
  }
}
check [expr {$flops > 0 && $live == 0}] "RESET_B tied high on every flop ($flops flops, $live on a live net)"

# TIMED RESET ASSERTION
# The synchronized reset must reach the port flops and the flops that the
# other domain reads as timed data paths. It passes through a unit-stage
# flop, so each hop from one stage to the next must be a timed path.
proc reset_reaches {from_cells target_pins} {
  if {![llength $from_cells] || ![llength $target_pins]} {
    return ""
  }
  set paths [find_timing_paths -from [get_pins -of_objects $from_cells -filter "name == CLK"] -to $target_pins -path_delay max]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc data_pins {cells} {
  if {![llength $cells]} {
    return {}
  }
  return [get_pins -of_objects $cells -filter "direction == input && name == D"]
}

# The placer may clone a stage to share its fanout.
set core_sync [get_cells -quiet {u_rst_core.stage2*}]
set cfg_sync [get_cells -quiet {u_rst_cfg.stage2*}]
check [expr {[llength $core_sync] >= 1 && [llength $cfg_sync] >= 1}] "second synchronizer stage found in each domain"

# The synchronizers drive the unit stage and nothing else.
set unit_stage {
  u_rst_core {input_reset seq_reset gate_reset event_reset output_reset corr_reset solver_reset}
  u_rst_cfg {regs_reset status_reset}
}
foreach {sync units} $unit_stage {
  set sync_cells [get_cells -quiet "$sync.stage2*"]
  set expected {}
  foreach unit $units {
    set cells [get_cells -quiet "$unit*"]
    set slack [reset_reaches $sync_cells [data_pins $cells]]
    check [expr {[llength $cells] >= 1 && $slack ne "" && $slack < 1e20}] "reset from $sync reaches $unit as a timed path (slack $slack)"
    foreach cell $cells {
      lappend expected [get_full_name $cell]
    }
  }
  # Scan inputs of the chain are left out, since they are no reset load.
  set loads {}
  if {[llength $sync_cells]} {
    foreach pin [get_fanout -from [get_pins -of_objects $sync_cells -filter "name == Q"] -endpoints_only] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend loads [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set others {}
  foreach load $loads {
    if {$load ni $expected} {
      lappend others $load
    }
  }
  check [expr {[llength $loads] >= 1 && ![llength $others]}] "$sync drives only its unit stage ([llength $loads] flops, others: [lrange $others 0 4])"
}

# Each target with the unit-stage flop that serves it
foreach {sync unit port} {
  u_rst_core input_reset fe_ready
  u_rst_core output_reset sym_valid
  u_rst_cfg regs_reset s_axi_awready
  u_rst_cfg regs_reset s_axi_bvalid
  u_rst_cfg regs_reset s_axi_rvalid
} {
  set flop [get_fanin -to [get_ports $port] -startpoints_only -only_cells]
  set slack [reset_reaches [get_cells -quiet "$unit*"] [data_pins $flop]]
  check [expr {[llength $flop] >= 1 && $slack ne "" && $slack < 1e20}] "reset from $sync through $unit reaches the flop of $port as a timed path (slack $slack)"
}

foreach name {u_seq.u_event_slot.pulse u_seq.u_event_frame_error.pulse u_seq.u_event_pivot.pulse} {
  set flop [get_cells -quiet "$name*"]
  set slack [reset_reaches [get_cells -quiet "event_reset*"] [data_pins $flop]]
  check [expr {[llength $flop] >= 1 && $slack ne "" && $slack < 1e20}] "reset from u_rst_core through event_reset reaches $name, read by clk_cfg, as a timed path (slack $slack)"
}

if {$failures} {
  puts "RESET CHECK FAIL ($failures)"
  exit 1
}
puts "RESET CHECK PASS"
