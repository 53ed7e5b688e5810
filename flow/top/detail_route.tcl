# ============================================================================
# detail_route.tcl      Second routing call where violations are left
# ============================================================================

# The router can stop with violations left at the pin edge of the west
# capture macro, which the outer macro column's wires cross. A second call
# goes on from the first call's wires, so it runs only while the report
# lists violations.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
  utl::info FLW 971 "$violations routing violations left, second routing call"
  detailed_route {*}$::all_args
}
