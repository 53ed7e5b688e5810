# ============================================================================
# floorplan.tcl         Top lane row and shoulder macros
# ============================================================================

# The eight lanes stand along the south edge in slice order, at the slice
# pitch, with a channel of standard-cell rows between neighbours. Each
# shoulder holds two macro columns: the capture macro in the inner column,
# next to its four lanes, and a profile and an estimator macro in the outer
# one. All macros stand upright with their pin edge towards the lanes.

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
set lane_left    [snap [expr {($core_left + $core_right - $row_width) / 2.0}] $core_left $site_width]
set lane_bottom  [expr {$core_bottom + $south_rows * $row_height}]

foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> index
  set x [snap [expr {$lane_left + $index * $lane_pitch}] $core_left $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $lane_bottom] -orientation R0
}
set lane_right [expr {$lane_left + $row_width}]

# Shoulder macros
# The west capture macro serves lanes 0 to 3.
set captures  [instances_of $block fakeram_256x128]
set profiles  [instances_of $block fakeram_256x64]
set estimates [instances_of $block fakeregfile_64x64]

set pin_gap 5.0
set capture_width [expr {double([[[lindex $captures 0] getMaster] getWidth]) / $unit}]
set profile_width [expr {double([[[lindex $profiles 0] getMaster] getWidth]) / $unit}]

foreach side {west east} index {0 1} {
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
  set profile [lindex $profiles $index]
  set estimate [lindex $estimates $index]
  set capture_y [expr {$core_top - 2.0 - double([[$capture getMaster] getHeight]) / $unit}]
  set profile_y [expr {$core_top - 2.0 - double([[$profile getMaster] getHeight]) / $unit}]
  set estimate_y [expr {$profile_y - $pin_gap - double([[$estimate getMaster] getHeight]) / $unit}]

  place_macro -macro_name [$capture getName] \
    -location [list $inner_x [snap $capture_y $core_bottom $row_height]] -orientation $orient
  place_macro -macro_name [$profile getName] \
    -location [list $outer_x [snap $profile_y $core_bottom $row_height]] -orientation $orient

  # The estimator is half as wide, so it keeps to the pin side of the column
  set estimate_width [expr {double([[$estimate getMaster] getWidth]) / $unit}]
  set estimate_x $outer_x
  if {$side eq "west"} {
    set estimate_x [snap [expr {$outer_x + $profile_width - $estimate_width}] $core_left $site_width]
  }
  place_macro -macro_name [$estimate getName] \
    -location [list $estimate_x [snap $estimate_y $core_bottom $row_height]] -orientation $orient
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
proc shoulder_group {block name pattern left right bottom top} {
  set unit [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $unit)}] [expr {round($bottom * $unit)}] \
    [expr {round($right * $unit)}] [expr {round($top * $unit)}]
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  foreach inst $members {
    $group addInst $inst
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$d_pin getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$driver getMaster] isSequential] &&
          [$driver getGroup] eq "NULL"} {
        $group addInst $driver
      }
    }
  }
  utl::info FLW 931 "$name: [llength [$group getInsts]] instances"
}

set lane_gap 1.0
shoulder_group $block bus_west *u_through_bus.*west* $core_left [expr {$lane_left - $lane_gap}] \
  $core_bottom $core_top
shoulder_group $block bus_east *u_through_bus.*east* [expr {$lane_right + $lane_gap}] $core_right \
  $core_bottom $core_top
