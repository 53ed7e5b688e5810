# ============================================================================
# check_rails.tcl       Every cell row's rails joined from M1 to M2 along it
# ============================================================================

# Sourced after the power grid is built. The cells' supply pins stand on
# the M1 rails, which reach the grid only through M1 to M2 vias; a rail
# without them is fed along its M1 from wherever it meets a rail that has
# them. Each rail of each row (its bottom and top edge) must lie within one
# run of M1 to M2 via arrays of a supply net from the row's west end to its
# east end, gaps up to the slack below allowed. The grid of run top-66s had
# 27 rails without them, in the south rows of the shoulders and channels,
# and the sign-off read 12.9% of static drop there.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set slack [expr {round(0.04 * $unit)}]

# Via arrays between the two lowest routing layers, by rail height
set low_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend low_layers [$layer getName]
  }
}
lassign $low_layers bottom_name top_name
set spans [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $bottom_name ||
          [[$via getTopLayer] getName] ne $top_name} {
        continue
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      dict lappend spans $y [list [$wire xMin] [$wire xMax]]
    }
  }
}

# Runs of arrays at each height, joined where they meet within the slack
set runs [dict create]
dict for {y list} $spans {
  set joined {}
  foreach span [lsort -integer -index 0 $list] {
    lassign $span left right
    if {[llength $joined] > 0 && $left <= [lindex $joined end 1] + $slack} {
      lset joined end 1 [expr {max([lindex $joined end 1], $right)}]
    } else {
      lappend joined [list $left $right]
    }
  }
  dict set runs $y $joined
}

set rails 0
set missing 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    incr rails
    set covered 0
    if {[dict exists $runs $y]} {
      foreach run [dict get $runs $y] {
        if {[lindex $run 0] <= [$box xMin] + $slack && [lindex $run 1] >= [$box xMax] - $slack} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      incr missing
      if {$missing <= 20} {
        utl::warn FLW 946 [format "rail at y = %.3f um of row %s (%.3f to %.3f um) has no %s to %s vias along it" \
          [expr {double($y) / $unit}] [$row getName] [expr {double([$box xMin]) / $unit}] \
          [expr {double([$box xMax]) / $unit}] $bottom_name $top_name]
      }
    }
  }
}
if {$missing > 0} {
  utl::error FLW 947 "$missing of $rails row rails are not joined from $bottom_name to $top_name along their length"
}
utl::info FLW 948 "rails: all $rails row rails joined from $bottom_name to $top_name"
