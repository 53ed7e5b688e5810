# ============================================================================
# repeaters.tcl         Channel repeaters for the through-bus and wrap
# ============================================================================

# The through-bus and the lane 7 to lane 0 wrap cross the lane row on M6
# and M7, where no cell can stand, so they are repeated in the channels
# between lanes. A run between repeaters stays under the 150 um at which
# an unrepeated M6 wire breaks the slew limit at SS. The repeaters are
# placed and marked dont_touch before global placement, because repair
# would otherwise string slew buffers along the band instead.

source [file join [file dirname [info script]] dimensions.tcl]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

set repeater_cell BUFx6f_ASAP7_75t_L
set longest_run   150.0

# Channels
# Centre of each channel between neighbouring lanes, west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adcbe_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
set channels {}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  lappend channels [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
}
set lane_box    [[lindex $lanes 0] getBBox]
set lane_bottom [$lane_box yMin]
set lane_top    [$lane_box yMax]

# Channels that split a run from x_from to x_to into pieces no longer
# than the longest run, taken greedily from the driver's end
proc channel_stops {channels x_from x_to reach} {
  set stops {}
  set step [expr {$x_to > $x_from ? 1 : -1}]
  set ordered [expr {$step > 0 ? $channels : [lreverse $channels]}]
  set here $x_from
  while {abs($x_to - $here) > $reach} {
    set best ""
    foreach channel $ordered {
      set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
      set ahead [expr {($centre - $here) * $step}]
      if {$ahead > 0 && $ahead <= $reach && ($centre - $x_to) * $step < 0} {
        set best $channel
      }
    }
    if {$best eq ""} {
      utl::error FLW 951 "no channel within [expr {$reach / 1000.0}] um of $here"
    }
    lappend stops $best
    set here [expr {([lindex $best 0] + [lindex $best 1]) / 2}]
  }
  return $stops
}

# Free slot in a channel row
# Rows in the channels are short, so each slot is checked against the
# taps and repeaters already standing there.
set ::repeater_slots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend ::repeater_slots [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_slot {channel y width} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y || [$box xMin] < [lindex $channel 0] || [$box xMax] > [lindex $channel 1]} {
      continue
    }
    set site [$row getSpacing]
    set occupied {}
    if {[dict exists $::repeater_slots $y]} {
      set occupied [dict get $::repeater_slots $y]
    }
    for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $site} {
      set clear 1
      foreach span $occupied {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend ::repeater_slots $y [list $x [expr {$x + $width}]]
        return [list $x [$row getOrient]]
      }
    }
  }
  return {}
}

# Rows tried for a repeater, nearest first: up to 12 rows (3.24 um) above
# or below its bit's height. A 3 um channel's rows are 1.92 um long
# between the lanes' row halos and hold three repeaters beside a tap,
# where about two bus bits and the wraps' bits ask for a slot a row.
set ::repeater_offsets {0}
for {set offset 1} {$offset <= 12} {incr offset} {
  lappend ::repeater_offsets $offset [expr {-$offset}]
}

# Chain of repeaters on one net, each in the row nearest the wanted height
set master [[ord::get_db] findMaster $repeater_cell]
set width  [$master getWidth]
set row_pitch [expr {round($row_height * $unit)}]
set row_origin [[lindex [$block getRows] 0] getBBox]
set row_origin [$row_origin yMin]

proc repeat_net {net x_from x_to y name} {
  upvar channels channels longest_run longest_run unit unit repeater_cell repeater_cell
  upvar width width row_pitch row_pitch row_origin row_origin
  set stops [channel_stops $channels $x_from $x_to [expr {round($longest_run * $unit)}]]
  set index 0
  set chain {}
  foreach channel $stops {
    set wanted [expr {$row_origin + round(double($y - $row_origin) / $row_pitch) * $row_pitch}]
    set slot {}
    foreach offset $::repeater_offsets {
      set slot [free_slot $channel [expr {$wanted + $offset * $row_pitch}] $width]
      if {$slot ne ""} {
        set row_y [expr {$wanted + $offset * $row_pitch}]
        break
      }
    }
    if {$slot eq ""} {
      utl::error FLW 952 "channel full near [expr {$y / double($unit)}] um for $name"
    }
    lassign $slot x orient
    set location [list [expr {double($x) / $unit}] [expr {double($row_y) / $unit}]]
    set repeater [insert_buffer -net [get_nets [$net getName]] -buffer_cell $repeater_cell \
      -location $location -buffer_name ${name}_$index -net_name ${name}_$index]
    set inst [[ord::get_db_block] findInst [get_full_name $repeater]]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
    incr index
  }

  # Held once the chain is whole, since a held net takes no buffer. The
  # driver's own net stays free, because scan stitching joins the next
  # chain link to a flop's output net.
  foreach inst $chain {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  return $index
}

# Through-bus
# Each bit of stage 1 runs east to its stage 2 gate at its own height,
# spread over the height of the stage strips, below the shoulder macros
# and clear of the lane link pins that the wrap uses.
set bus_flops {}
foreach inst [$block getInsts] {
  if {[string match *u_through_bus.*west*data_q* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend bus_flops $inst
  }
}
set bus_flops [lmap entry [lsort -dictionary -index 0 [lmap inst $bus_flops {
  list [$inst getName] $inst}]] {lindex $entry 1}]
set bus_low  [expr {$lane_bottom + round(2.0 * $unit)}]
set bus_high $lane_top
foreach name {bus_west bus_east} {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  set bus_high [expr {min($bus_high, [$box yMax] - round(1.0 * $unit))}]
}
set east_edge [[$block getCoreArea] xMax]
set west_edge [[$block getCoreArea] xMin]
set count 0
set bit 0
foreach flop $bus_flops {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [[$flop findITerm Q] getNet]
  }
  set y [expr {$bus_low + ($bus_high - $bus_low) * $bit / max(1, [llength $bus_flops] - 1)}]
  incr count [repeat_net $net $west_edge $east_edge $y bus_repeater_$bit]
  incr bit
}
utl::info FLW 953 "through-bus: $count repeaters on $bit bits"

# Lane wrap
# Lane 7's east link pins drive lane 0's west ones and the other way
# round. The runs keep the height of the pins.
set west_lane [lindex $lanes 0]
set east_lane [lindex $lanes end]
set count 0
set bit 0
foreach {lane pattern x_from x_to} [list \
    $east_lane nbr_east_out* [[$east_lane getBBox] xMax] [[$west_lane getBBox] xMin] \
    $west_lane nbr_west_out* [[$west_lane getBBox] xMin] [[$east_lane getBBox] xMax]] {
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match $pattern $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count [repeat_net [$iterm getNet] $x_from $x_to $y wrap_repeater_$bit]
    incr bit
  }
}
utl::info FLW 954 "lane wrap: $count repeaters on $bit links"
