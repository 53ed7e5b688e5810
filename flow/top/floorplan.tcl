# ============================================================================
# floorplan.tcl         Top lane row and shoulder macros
# ============================================================================

# The eight lanes stand along the south edge in slice order, at the slice
# pitch, with a channel of standard-cell rows between neighbours. Each
# shoulder holds two macro columns: the capture macro in the inner column,
# next to its four lanes, and two profile (west) or estimator (east) macros
# in the outer one. All macros stand upright with their pin edge towards the
# lanes.

source [file join [file dirname [info script]] dimensions.tcl]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $unit}]
set core_right  [expr {double([$core xMax]) / $unit}]
set core_bottom [expr {double([$core yMin]) / $unit}]
set core_top    [expr {double([$core yMax]) / $unit}]

# Grid
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Instances by master, in name order with any named east last
proc instances_of {block master_name} {
  set keyed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend keyed [list [string match -nocase *east* [$inst getName]] [$inst getName] $inst]
    }
  }
  set sorted [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Lane row
set lanes        [instances_of $block adcbe_lane]
set lane_width   [expr {double([[[lindex $lanes 0] getMaster] getWidth]) / $unit}]
set lane_pitch   [expr {$lane_width + $channel}]
set row_width    [expr {[llength $lanes] * $lane_pitch - $channel}]
set lane_left    [snap [expr {$core_left + $shoulder_west}] $core_left $site_width]
set lane_bottom  [expr {$core_bottom + $south_rows * $row_height}]

foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> index
  set x [snap [expr {$lane_left + $index * $lane_pitch}] $core_left $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $lane_bottom] -orientation R0
}
set lane_right [expr {$lane_left + $row_width}]

# Shoulder macros
# Each macro stands beside the logic that reads it: capture A (lanes 0 to
# 3) and both profile macros in the west shoulder, where the profile store
# sits, and capture B and both estimator macros in the east shoulder,
# beside the estimator. The capture macro takes the inner column and the
# other pair the outer one, stacked from the band down.
set captures  [instances_of $block fakeram_256x128]
set profiles  [instances_of $block fakeram_256x64]
set estimates [instances_of $block fakeregfile_64x64]

set pin_gap 5.0
set capture_width [expr {double([[[lindex $captures 0] getMaster] getWidth]) / $unit}]
set profile_width [expr {double([[[lindex $profiles 0] getMaster] getWidth]) / $unit}]

foreach side {west east} index {0 1} outer [list $profiles $estimates] {
  if {$side eq "west"} {
    set orient MY
    set inner_x [expr {$lane_left - $pin_gap - $capture_width}]
    set outer_x [expr {$inner_x - $pin_gap - $profile_width}]
  } else {
    set orient R0
    set inner_x [expr {$lane_right + $pin_gap}]
    set outer_x [expr {$inner_x + $capture_width + $pin_gap}]
  }
  set inner_x [snap $inner_x $core_left $site_width]
  set outer_x [snap $outer_x $core_left $site_width]

  # Columns hang from the band, 2 um below the core top
  set capture [lindex $captures $index]
  set capture_y [expr {$core_top - 2.0 - double([[$capture getMaster] getHeight]) / $unit}]
  place_macro -macro_name [$capture getName] \
    -location [list $inner_x [snap $capture_y $core_bottom $row_height]] -orientation $orient

  # A macro narrower than the column keeps to its pin side
  set top_y [expr {$core_top - 2.0}]
  foreach macro $outer {
    set width  [expr {double([[$macro getMaster] getWidth]) / $unit}]
    set height [expr {double([[$macro getMaster] getHeight]) / $unit}]
    set x $outer_x
    if {$side eq "west"} {
      set x [snap [expr {$outer_x + $profile_width - $width}] $core_left $site_width]
    }
    set y [snap [expr {$top_y - $height}] $core_bottom $row_height]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient
    set top_y [expr {$y - $pin_gap}]
  }
}

foreach inst [concat $lanes $captures $profiles $estimates] {
  $inst setPlacementStatus FIRM
}

# Through-bus stages
# Stage 1 is held in the west shoulder and stage 2 in the east one, each
# beside its own ports, so the bus crosses the die once, between the
# stages, on repeated M6 and M7 wires. The gates that drive the stage
# flops' D pins (the reset gating) join them, or the reset and the data
# both run to the middle of the die and back.
proc bus_stage {block pattern} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  foreach inst $members {
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$d_pin getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$driver getMaster] isSequential] &&
          [lsearch -exact $members $driver] < 0} {
        lappend members $driver
      }
    }
  }
  return $members
}

# A region fences out every other cell as well, so a stage gets a strip
# along its die edge sized to its own cells, below the shoulder macros.
# Full-height shoulder regions left the macro-side logic about half the
# free rows and failed legalization. Below the macros the bus also keeps
# clear of the capture macro's pin channel, where global routing ran out
# of M6 tracks.
set bus_utilization 0.40
set bus_gap         1.0
# The strips start 2 um above the lanes' bottom edge, the lowest height of
# the bus bits over the lanes (repeaters.tcl). From strips that reached the
# core's bottom edge, the lowest bits ran west to east in the south rows,
# which have no cell rows under the lanes, and overflowed there (run
# top-57a against top-56b).
set bus_bottom [snap [expr {$lane_bottom + 2.0}] $core_bottom $row_height]

foreach side {west east} pattern {*u_through_bus.*west* *u_through_bus.*east*} index {0 1} {
  set members [bus_stage $block $pattern]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }

  set lowest $core_top
  set shoulder_macros [concat [list [lindex $captures $index]] \
    [expr {$side eq "west" ? $profiles : $estimates}]]
  foreach macro $shoulder_macros {
    set lowest [expr {min($lowest, double([[$macro getBBox] yMin]) / $unit)}]
  }
  set top [expr {$lowest - $bus_gap}]
  set height [expr {$top - $bus_bottom}]
  set width [expr {ceil($area / $bus_utilization / $height / $site_width) * $site_width}]
  if {$side eq "west"} {
    set left  $core_left
    set right [expr {$core_left + $width}]
  } else {
    set left  [expr {$core_right - $width}]
    set right $core_right
  }

  foreach inst [concat $captures $profiles $estimates] {
    set box [$inst getBBox]
    if {[$box xMin] < round($right * $unit) && [$box xMax] > round($left * $unit) &&
        [$box yMin] < round($top * $unit)} {
      utl::error FLW 933 "bus_$side strip runs into [$inst getName]"
    }
  }

  set region [odb::dbRegion_create $block bus_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $unit)}] [expr {round($bus_bottom * $unit)}] \
    [expr {round($right * $unit)}] [expr {round($top * $unit)}]
  set group [odb::dbGroup_create $region bus_$side]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 931 [format "bus_%s: %d instances, %.0f um2, strip %.2f x %.2f um" \
    $side [llength $members] $area $width $height]
}

# Filter units
# Each filter unit reads the rings of two lanes either side of its own and
# drives the out_data word above it, so it is held in a strip at the top of
# the band above its lane, with its slice of the output stage. Left free in
# run top-28, the placer pulled units 0, 1 and 7 towards the middle of the
# band. A unit is its registers and their input cones down to other
# registers, ports and macros. The frame wraps end in the strips at either
# end, the tail registers in unit 0's and the head registers in unit 7's,
# so that the long hop is the flop-to-flop wrap itself. Left free in run
# top-31, the tail registers stood by lanes 6 and 7 and their path into
# unit 0's adders missed setup by 29 ps at sign-off.
proc input_cone {block seeds} {
  set members [dict create]
  foreach inst $seeds {
    dict set members [$inst getName] $inst
  }
  set frontier $seeds
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver_term [$net getITerms] {
          if {![$driver_term isOutputSignal]} {
            continue
          }
          set driver [$driver_term getInst]
          set master [$driver getMaster]
          if {[$master isSequential] || [$master isBlock] || [dict exists $members [$driver getName]]} {
            continue
          }
          dict set members [$driver getName] $driver
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return [dict values $members]
}

set unit_utilization 0.55
foreach lane_inst $lanes {
  regexp {(\d+)$} [$lane_inst getName] -> index
  set word [expr {($index + 2) % 8}]
  set seeds {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set prefix "u_decimator.g_unit\[$index\]."
    if {[string equal -length [string length $prefix] $prefix $name]} {
      lappend seeds $inst
    } elseif {($index == 0 && [string match u_decimator.tail_* $name]) ||
              ($index == 7 && [string match u_decimator.head_* $name])} {
      lappend seeds $inst
    } elseif {[regexp {^u_output_stage\.(low_q|out_data_q)\[(\d+)\]} $name -> bank bit]} {
      if {($bank eq "low_q" && $bit / 16 == $index) || ($bank eq "out_data_q" && $bit / 32 == $word)} {
        lappend seeds $inst
      }
    }
  }
  set members [input_cone $block $seeds]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }

  set box [$lane_inst getBBox]
  set left  [expr {double([$box xMin]) / $unit}]
  set right [expr {double([$box xMax]) / $unit}]
  set rows  [expr {int(ceil($area / $unit_utilization / ($right - $left) / $row_height))}]
  set bottom [expr {$core_top - $rows * $row_height}]
  set region [odb::dbRegion_create $block filter_unit$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $unit)}] [expr {round($bottom * $unit)}] \
    [expr {round($right * $unit)}] [expr {round($core_top * $unit)}]
  set group [odb::dbGroup_create $region filter_unit$index]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 935 [format "filter_unit%d: %d registers, %d instances, %.0f um2, strip %.2f x %.2f um" \
    $index [llength $seeds] [llength $members] $area [expr {$right - $left}] [expr {$rows * $row_height}]]
}

# Shoulder units
# The estimator's ck_div4 statistics and update logic stand beside its
# register files in the east shoulder and the profile store beside its
# macros in the west one, so that the band keeps the units that must stand
# above the lanes. With the two shoulders balanced, the link, registers and
# coefficient arbiter are drawn to the band centre by their north-centre
# pins. A region that held them there packed their pins into a wall across
# the band, and global routing of the placed top overflowed by 3,745
# tracks with it against 2,146 without it.
proc unit_region {block name boxes members} {
  set unit [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    lassign $box left bottom right top
    if {$right - $left < 1.0 || $top - $bottom < 1.0} {
      continue
    }
    odb::dbBox_create $region [expr {round($left * $unit)}] [expr {round($bottom * $unit)}] \
      [expr {round($right * $unit)}] [expr {round($top * $unit)}]
    set room [expr {$room + ($right - $left) * ($top - $bottom)}]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set members [lmap inst $members {expr {[$inst getGroup] eq "NULL" ? $inst : [continue]}}]
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  utl::info FLW 936 [format "%s: %d instances, %.0f um2 in %.0f um2 (%.0f%%), %d boxes" \
    $name [llength $members] $area $room [expr {100.0 * $area / $room}] [llength [$region getBoundaries]]]
  if {$area > 0.6 * $room} {
    utl::error FLW 937 "$name has too little room"
  }
}

proc register_seeds {block include exclude} {
  set seeds {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [regexp $include $name] &&
        ($exclude eq "" || ![regexp $exclude $name])} {
      lappend seeds $inst
    }
  }
  return $seeds
}

proc bbox_um {inst} {
  set unit [[$inst getBlock] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $unit}}]
}

# East shoulder: the register files' pin channel, the rows east of them,
# below them, and below the capture macro down to the core edge, clear of
# the bus strip
lassign [bbox_um [lindex $captures 1]] capture_left capture_bottom capture_right capture_top
set ram_left 1e9
set ram_right 0.0
set ram_bottom 1e9
foreach macro $estimates {
  lassign [bbox_um $macro] left bottom right top
  set ram_left   [expr {min($ram_left, $left)}]
  set ram_right  [expr {max($ram_right, $right)}]
  set ram_bottom [expr {min($ram_bottom, $bottom)}]
}
lassign [bbox_um [lindex $lanes end]] - - lane_east -
set bus_box [lindex [[$block findRegion bus_east] getBoundaries] 0]
set bus_left [expr {double([$bus_box xMin]) / $unit}]
set bus_top  [expr {double([$bus_box yMax]) / $unit}]
set estimator_boxes [list \
  [list [expr {$capture_right + 0.5}] $ram_bottom [expr {$ram_left - 0.5}] $core_top] \
  [list [expr {$ram_right + 0.5}] [expr {$ram_bottom - $bus_gap}] $core_right $core_top] \
  [list [expr {$capture_right + 0.5}] $bus_top $core_right [expr {$ram_bottom - $bus_gap}]] \
  [list [expr {$lane_east + 1.0}] $core_bottom [expr {$bus_left - 0.5}] $bus_top]]

# Only the estimator's ck_div4 registers go east. Its ck_core stages (the
# sample word and the ring select) stay in the band with the sampler, so
# that only the selected factors cross to the shoulder.
set div4_gate [$block findInst u_clock_reset.u_divider.g_div4.u_gate_div4.u_icg]
set div4_registers [dict create]
set nets [list [[$div4_gate findITerm GCLK] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[[$inst getMaster] isSequential]} {
        dict set div4_registers [$inst getName] 1
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
set estimator_seeds {}
foreach inst [register_seeds $block {^u_control\.u_estimator\.} ""] {
  if {[dict exists $div4_registers [$inst getName]]} {
    lappend estimator_seeds $inst
  }
}
utl::info FLW 939 [format "estimator: %d of %d ck_div4 registers go east" \
  [llength $estimator_seeds] [dict size $div4_registers]]
unit_region $block estimator_shoulder $estimator_boxes [input_cone $block $estimator_seeds]

# West shoulder: the profile macros' pin channel, and rows below them
lassign [bbox_um [lindex $captures 0]] capture_left capture_bottom capture_right capture_top
set profile_right 0.0
set profile_bottom 1e9
foreach macro $profiles {
  lassign [bbox_um $macro] left bottom right top
  set profile_right  [expr {max($profile_right, $right)}]
  set profile_bottom [expr {min($profile_bottom, $bottom)}]
}
set bus_box [lindex [[$block findRegion bus_west] getBoundaries] 0]
set bus_right [expr {double([$bus_box xMax]) / $unit}]
set profile_store [input_cone $block [register_seeds $block {^u_control\.u_profile_store\.} ""]]
set below_top [expr {$profile_bottom - $bus_gap}]
set profile_boxes [list \
  [list [expr {$profile_right + 0.5}] $profile_bottom [expr {$capture_left - 0.5}] $core_top] \
  [list [expr {$bus_right + 0.5}] [expr {$below_top - 12.0}] $capture_right $below_top]]
unit_region $block profile_shoulder $profile_boxes $profile_store
