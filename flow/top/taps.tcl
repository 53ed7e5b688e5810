# ============================================================================
# taps.tcl              South rows under the lanes, taps for every row segment
# ============================================================================

# South rows under the lanes
# The tap inserter cuts every south row under a lane. Each slice data bit
# needs one buffer between its port and the lane's pin (input or hold
# buffer), and with no row under the lane those buffers stood in the
# channels, so that the slice nets ran along the south rows to them and
# overflowed there (runs top-56 and top-57). Each south row that clears
# the lane by 0.27 um, the lanes' power-grid halo below them (pdn.tcl), is
# given back under the lane, joined to the row segments either side, so
# that the buffers stand under the lane's south pins (run top-58).
set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set south_halo [expr {round(0.27 * $unit)}]
set given  0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "adcbe_lane"} {
    continue
  }
  set lane_box [$lane getBBox]
  set by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$lane_box yMin] - $south_halo} {
      dict lappend by_y [$box yMin] $row
    }
  }
  dict for {y rows} $by_y {
    set west ""
    set east ""
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMax] <= [$lane_box xMin] && ($west eq "" || [$box xMax] > [[$west getBBox] xMax])} {
        set west $row
      }
      if {[$box xMin] >= [$lane_box xMax] && ($east eq "" || [$box xMin] < [[$east getBBox] xMin])} {
        set east $row
      }
    }
    if {$west eq "" || $east eq ""} {
      utl::error FLW 923 "south row at [expr {double($y) / $unit}] um has no segment beside [$lane getName]"
    }
    set pitch [$west getSpacing]
    set x0    [[$west getBBox] xMax]
    set count [expr {([[$east getBBox] xMin] - $x0) / $pitch}]
    odb::dbRow_create $block "ROW_south_[$lane getName]_$y" [$west getSite] $x0 $y \
      [$west getOrient] HORIZONTAL $count $pitch
    incr given
  }
}
if {$given == 0} {
  utl::error FLW 924 "no south row clears the lanes by [expr {double($south_halo) / $unit}] um"
}
utl::info FLW 922 "south rows: $given row segments given back under the lanes"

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
