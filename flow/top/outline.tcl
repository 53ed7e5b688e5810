# ============================================================================
# outline.tcl           Top die from the lanes and a row count
# ============================================================================

# The width is eight lane widths and seven channels between two shoulders.
# The height is a row count taken from a trial of global routes at several
# heights (dimensions.tcl), and a trial outline sets TOP_ROWS. The band
# above the lanes is never under 10 um, the room that the north pins and
# the lane gathers need, and the die stays within the outline goal.

source [file join [file dirname [info script]] dimensions.tcl]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

set least_band 10.0
set die_goal   74000.0
if {[info exists ::env(TOP_ROWS)] && $::env(TOP_ROWS) ne ""} {
  if {![string is integer -strict $::env(TOP_ROWS)]} {
    utl::error FLW 945 "TOP_ROWS is not a row count: $::env(TOP_ROWS)"
  }
  set top_rows $::env(TOP_ROWS)
}

# Lanes
set lane [[$block findInst u_lane0] getMaster]
set lane_width  [expr {double([$lane getWidth]) / $unit}]
set lane_height [expr {double([$lane getHeight]) / $unit}]

# Width
set core_width [expr {8 * $lane_width + 7 * $channel + $shoulder_west + $shoulder_east}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Height
set rows $top_rows
set band [expr {$rows * $row_height - $south_rows * $row_height - $lane_height}]
if {$band < $least_band} {
  utl::error FLW 944 [format "top outline: %d rows leave a band of %.2f um" $rows $band]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_area  [expr {$die_width * ($rows * $row_height + 2 * $margin)}]
if {$die_area > $die_goal} {
  utl::error FLW 943 [format "top outline: %d rows make %.0f um2, over the outline goal" $rows $die_area]
}

set right [expr {$margin + $core_width}]
set top   [expr {$margin + $rows * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $right $top]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$right + $margin}] [expr {$top + $margin}]]
utl::info FLW 942 [format "top outline: %d sites by %d rows, band %.2f um, die %s (%.0f um2)" \
  $sites $rows $band $::env(DIE_AREA) $die_area]
