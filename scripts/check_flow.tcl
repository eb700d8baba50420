source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set failures {}
proc fail {failures_name message} {
  upvar $failures_name failures
  lappend failures $message
  puts "FAIL $message"
}

# CONSTRAINTS
# Every STA message while the SDC is read counts, since an object that
# matches nothing only gives a warning.
utl::teeStringBegin
read_sdc $::env(JD_SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    fail failures "SDC: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
  fail failures "check_setup in mode $::env(JD_SDC_MODE):\n$setup_messages"
}

# The physical checks below do not depend on the mode, so they run with the
# flow mode only.
if {$::env(JD_SDC_MODE) eq "flow"} {
  # MACROS
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail failures "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail failures "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {![llength $macros]} {
    fail failures "no macro found"
  }

  # CELLS
  utl::teeStringBegin
  set placement_errors [catch {check_placement -verbose} placement_result]
  set placement_messages [utl::teeStringEnd]
  if {$placement_errors} {
    fail failures "check_placement: $placement_result"
  }

  # SUPPLIES
  # Logical: every supply pin of every instance is on VDD or VSS. Physical:
  # check_power_grid finds every instance on the grid.
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          fail failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected > 10} {
    fail failures "$unconnected supply pins unconnected in all"
  }
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      fail failures "check_power_grid $net_name: $message"
    }
  }
}

if {[llength $failures]} {
  puts "FLOW CHECK FAIL: [llength $failures] failures in mode $::env(JD_SDC_MODE)"
  exit 1
}
puts "FLOW CHECK PASS in mode $::env(JD_SDC_MODE)"
