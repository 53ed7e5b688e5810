# ============================================================================
# taps.tcl              Well taps for every row segment
# ============================================================================

# The tap inserter staggers its taps 50 um apart in one row, and can leave
# short rows beside a hard block, such as the lane channels, with none. Here
# every row segment gets a tap within 20 um of each of its sites, so each
# cell is within the 30 um that sign-off allows along its own row alone.

set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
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
