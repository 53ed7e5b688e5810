# ============================================================================
# abstract.tcl          One abstract view of a placed partition
# ============================================================================

# One view a session: with several corners loaded, the fast view picks up
# the slow clock-to-output and hides hold at the top.

set view   $::env(VIEW)
set design $::env(DESIGN_NAME)
set out    $::env(OUT_DIR)
set corner_tags [dict create slow SS fast FF typical TT]

# Libraries of the view's corner
if {$view ne "lef"} {
  set tag [dict get $corner_tags $view]
  foreach vt {L R SL} {
    foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib] && ![string match *250407* $lib]} {
        read_liberty $lib
      }
    }
  }
}

read_db $::env(ODB_FILE)

# Physical view
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# Timing view
# A routed lane has its tree, so the port budgets count from the mean
# register arrival and the clock arcs carry the insertion delay.
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $out/$design.$view.lib
