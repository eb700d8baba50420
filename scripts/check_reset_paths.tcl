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
# other domain reads as a timed data path.
proc reset_reaches {sync_cells target_pins} {
  if {![llength $target_pins]} {
    return ""
  }
  set paths [find_timing_paths -from [get_pins -of_objects $sync_cells -filter "name == CLK"] -to $target_pins -path_delay max]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The placer may clone the second stage to share its fanout.
set core_sync [get_cells {u_rst_core.stage2*}]
set cfg_sync [get_cells {u_rst_cfg.stage2*}]
check [expr {[llength $core_sync] >= 1 && [llength $cfg_sync] >= 1}] "second synchronizer stage found in each domain"

foreach {sync port} {
  u_rst_core fe_ready
  u_rst_core sym_valid
  u_rst_cfg s_axi_awready
  u_rst_cfg s_axi_bvalid
  u_rst_cfg s_axi_rvalid
} {
  set sync_cell [get_cells "$sync.stage2*"]
  set flop [get_fanin -to [get_ports $port] -startpoints_only -only_cells]
  set data [get_pins -of_objects $flop -filter "direction == input && name == D"]
  set slack [reset_reaches $sync_cell $data]
  check [expr {$slack ne "" && $slack < 1e20}] "reset from $sync reaches the flop of $port as a timed path (slack $slack)"
}

foreach name {u_seq.u_event_slot.pulse u_seq.u_event_frame_error.pulse u_seq.u_event_pivot.pulse} {
  set flop [get_cells "$name*"]
  set data [get_pins -of_objects $flop -filter "direction == input && name == D"]
  set slack [reset_reaches $core_sync $data]
  check [expr {[llength $flop] >= 1 && $slack ne "" && $slack < 1e20}] "reset reaches $name, read by clk_cfg, as a timed path (slack $slack)"
}

if {$failures} {
  puts "RESET CHECK FAIL ($failures)"
  exit 1
}
puts "RESET CHECK PASS"
