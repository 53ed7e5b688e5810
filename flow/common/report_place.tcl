# ============================================================================
# report_place.tcl      Timing and size of a placed or routed database
# ============================================================================

# Setup at the slow corner and hold at the fast one. A placed database is
# timed with ideal clocks and placement parasitics, a routed one (SPEF_FILE
# set) with its tree and extracted parasitics. The summary goes into the
# run table.

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib] && ![string match *250407* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach lib [concat $::env(EXTRA_LIBS_[string toupper $corner])] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ODB_FILE)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef -corner slow $::env(SPEF_FILE)
  read_spef -corner fast $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Figures
set wns  [worst_slack -corner slow -max]
set tns  [total_negative_slack -corner slow -max]
set hold [worst_slack -corner fast -min]

set block [ord::get_db_block]
set cells 0
set area 0.0
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

# Reports
set report $::env(REPORT_FILE)
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $report.setup
report_checks -corner fast -path_delay min -group_path_count 5 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv

set handle [open $report w]
puts $handle [format "wns_ps %.1f" [expr {min($wns, 0.0)}]]
puts $handle [format "worst_setup_ps %.1f" $wns]
puts $handle [format "tns_ps %.1f" $tns]
puts $handle [format "worst_hold_ps %.1f" $hold]
puts $handle [format "cell_area_um2 %.1f" $area]
puts $handle [format "cells %d" $cells]
close $handle
puts [exec cat $report]
