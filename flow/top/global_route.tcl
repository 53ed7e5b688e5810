# ============================================================================
# global_route.tcl      Setup repair on global routes, then shift hold
# ============================================================================

# The flow's own repair after global routing also cuts long nets that no
# limit names, so only setup is repaired here, within incremental routing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental

source [file join [file dirname [info script]] .. common shift_hold.tcl]
