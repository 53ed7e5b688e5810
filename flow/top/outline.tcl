# ============================================================================
# outline.tcl           Top die from the lanes and the top's cell area
# ============================================================================

# The width is eight lane widths and seven channels between two shoulders.
# The height is the south rows, the lane height and a band that brings the
# top's own region (the core less the lanes) to 52% utilization by its
# cells, at scan size and with the repair share below, and its macros. The
# band is never under 10 um, the room that the north pins and the lane
# gathers need.

source [file join [file dirname [info script]] dimensions.tcl]
source [file join [file dirname [info script]] .. common cell_area.tcl]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Targets
# The repair share is the growth of the top's cell area, taps included,
# from the scan netlist to the routed database. Release 1.0 measured 85%,
# when every filter unit read every lane. Run top-29 of release 1.1
# measured 55.5% (8,241 um2 routed from 5,299 um2 at scan size). The die
# stays within the specification's outline goal.
set utilization  0.52
set repair_share 0.555
set least_band   10.0
set die_goal     74000.0

# Lanes
set lane [[$block findInst u_lane0] getMaster]
set lane_width  [expr {double([$lane getWidth]) / $unit}]
set lane_height [expr {double([$lane getHeight]) / $unit}]
set lane_area   [expr {8 * $lane_width * $lane_height}]

# Width
set core_width [expr {8 * $lane_width + 7 * $channel + 2 * $shoulder}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Height
set region_area [expr {([scan_cell_area $block] * (1.0 + $repair_share) + \
  [macro_area $block adcbe_lane]) / $utilization}]
set core_height [expr {max(($region_area + $lane_area) / $core_width,
  $south_rows * $row_height + $lane_height + $least_band)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set die_width [expr {$core_width + 2 * $margin}]
set most_rows [expr {int(floor(($die_goal / $die_width - 2 * $margin) / $row_height))}]
if {$rows > $most_rows} {
  utl::warn FLW 943 [format "top outline: %d rows wanted, %d fit the outline goal" $rows $most_rows]
  set rows $most_rows
}

set right [expr {$margin + $core_width}]
set top   [expr {$margin + $rows * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $right $top]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$right + $margin}] [expr {$top + $margin}]]
utl::info FLW 942 [format "top outline: region %.0f um2, %d sites by %d rows, die %s" \
  $region_area $sites $rows $::env(DIE_AREA)]
