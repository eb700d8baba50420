proc give_up {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

# CORNER, MODE AND DATABASE
# One corner per session, so that every arc of a model, clock to output and
# hold included, comes from that corner alone.
set corner [setting HANDOFF_CORNER]
set mode [setting HANDOFF_MODE]
set database $::env(RESULTS_DIR)/[setting HANDOFF_STAGE].odb
set view [setting HANDOFF_VIEW]
set output [setting HANDOFF_OUTPUT]
if {$view ni {liberty sdc}} {
  give_up "unknown view $view"
}
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
set library_list "[string toupper [lindex [split $corner _] 0]]_LIB_FILES"
if {![info exists ::env($library_list)]} {
  give_up "corner $corner has no $library_list"
}
foreach file [list $database {*}$::env($library_list)] {
  if {![file exists $file]} {
    give_up "$file not found"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  give_up "parasitics $spef not found"
}
file mkdir [file dirname $output]

foreach library $::env($library_list) {
  read_liberty $library
}
read_db $database

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
}

# CONSTRAINTS
# The project's constraints in the given mode with the tree built, read as
# sign-off reads them. For the timing model the port drivers are left out,
# because write_timing_model adds the clock port's driver to every arc.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {$view eq "liberty"} {
  proc ::set_driving_cell {args} {}
}
read_sdc $::env(JD_SDC_FILE)

# VIEWS
if {$view eq "sdc"} {
  write_sdc -no_timestamp -digits 6 $output
} else {
  write_timing_model -library_name jd_top_$corner -cell_name jd_top $output
}
if {![file exists $output] || [file size $output] == 0} {
  give_up "$output not written"
}
puts "info  $view view, $mode mode at $corner: $output"
