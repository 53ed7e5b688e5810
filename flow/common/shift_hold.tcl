# ============================================================================
# shift_hold.tcl        Hold repair of the scan chains in shift mode
# ============================================================================

# The functional constraints cut hold from the scan inputs, and in shift
# mode the scan inputs count from the mean clock arrival, so a chain head
# on a late leaf can miss hold with only its input buffer in the path.
# The shift constraints are read as a second mode and hold is repaired in
# both modes on global-route parasitics, where placement estimates had
# shown the heads 15 ps too safe.

set ::clock_tree_built 1
read_sdc -mode func $::env(BLOCK_SDC_FILE)

# Shift scenes on the libraries of each corner
set_mode shift
foreach {scene corner_files} [list shift_slow $::env(SLOW_LIB_FILES) shift_fast $::env(FAST_LIB_FILES)] {
  set libraries {}
  foreach library [get_libs *] {
    if {[get_property $library filename] in $corner_files} {
      lappend libraries [get_name $library]
    }
  }
  define_scene $scene -mode shift -liberty $libraries
}
read_sdc -mode shift $::env(BLOCK_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental

# The later stages and the written SDC are functional
set_mode func
