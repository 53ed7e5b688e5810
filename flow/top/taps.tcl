# ============================================================================
# taps.tcl              South rows under the lanes, taps for every row segment
# ============================================================================

# South rows under the lanes
# The tap inserter cuts every south row under a lane. Each slice data bit
# needs one buffer between its port and the lane's pin (input or hold
# buffer), and with no row under the lane those buffers stood in the
# channels, so that the slice nets ran along the south rows to them and
# overflowed there (runs top-56 and top-57). Each south row that clears
# the lanes by 0.27 um, the lanes' power-grid halo below them (pdn.tcl), is
# made one row across the core again, so that the buffers stand under the
# lane's south pins (run top-58) and port_buffers.tcl can hold those parts
# of it for them.
#
# The row is one row, not the cut segments with a segment under each lane
# joined to them: the grid generator gave the rails of such abutting
# segments M1 to M2 vias on the segments under the lanes alone, so the
# rails of the shoulders' and channels' south rows were fed along M1 from
# the nearest lane, and the sign-off read 12.9% of static drop at the
# through-bus output buffers in the south-east corner (run top-66s).
# check_rails.tcl now fails a grid with such a rail.
set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set south_halo [expr {round(0.27 * $unit)}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adcbe_lane"} {
    lappend lanes $inst
  }
}
set lane_bottom [lindex [lsort -integer [lmap lane $lanes {[$lane getBBox] yMin}]] 0]
set by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lane_bottom - $south_halo} {
    dict lappend by_y [$box yMin] $row
  }
}
set merged 0
dict for {y rows} $by_y {
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rows]
  # Every gap between two segments is the cut under one lane.
  for {set index 1} {$index < [llength $rows]} {incr index} {
    set gap_left  [[[lindex $rows [expr {$index - 1}]] getBBox] xMax]
    set gap_right [[[lindex $rows $index] getBBox] xMin]
    set under {}
    foreach lane $lanes {
      set lane_box [$lane getBBox]
      if {[$lane_box xMin] >= $gap_left && [$lane_box xMax] <= $gap_right} {
        lappend under $lane
      }
    }
    if {[llength $under] != 1} {
      utl::error FLW 923 "south row gap [expr {double($gap_left) / $unit}] to\
        [expr {double($gap_right) / $unit}] um lies under [llength $under] lanes, not one"
    }
  }
  set first  [lindex $rows 0]
  set x0     [[$first getBBox] xMin]
  set x1     [[[lindex $rows end] getBBox] xMax]
  set pitch  [$first getSpacing]
  set site   [$first getSite]
  set orient [$first getOrient]
  foreach row $rows {
    odb::dbRow_destroy $row
  }
  odb::dbRow_create $block "ROW_south_$y" $site $x0 $y $orient HORIZONTAL \
    [expr {($x1 - $x0) / $pitch}] $pitch
  incr merged
}
if {$merged == 0} {
  utl::error FLW 924 "no south row clears the lanes by [expr {double($south_halo) / $unit}] um"
}
utl::info FLW 922 "south rows: $merged made one row across the core, under the lanes too"

# The tap inserter staggers its taps 50 um apart in one row, and can leave
# short rows beside a hard block, such as the lane channels, with none. Here
# every row segment gets a tap within 20 um of each of its sites, so each
# cell is within the 30 um that sign-off allows along its own row alone.

set master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set reach  [expr {round(20.0 * $unit)}]
set tap_width [$master getWidth]

# Taps already placed, by row origin
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  set existing {}
  if {[dict exists $taps $y]} {
    foreach x [dict get $taps $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend existing $x
      }
    }
  }

  # Walk the row and fill every gap wider than twice the reach
  set covered [$box xMin]
  foreach x [concat [lsort -integer $existing] [list [expr {[$box xMax] + $reach}]]] {
    while {$x - $covered > $reach} {
      set site [$row getSpacing]
      set tap_x [expr {min($covered + $reach - $tap_width, [$box xMax] - $tap_width)}]
      set tap_x [expr {[$box xMin] + (($tap_x - [$box xMin]) / $site) * $site}]
      set inst [odb::dbInst_create $block $master "TAP_channel_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $tap_x $y
      $inst setPlacementStatus LOCKED
      incr added
      set covered [expr {$tap_x + $tap_width + $reach}]
      if {$covered >= [$box xMax]} {
        break
      }
    }
    set covered [expr {max($covered, $x + $tap_width + $reach)}]
  }
}
utl::info FLW 921 "channel taps: $added added"
