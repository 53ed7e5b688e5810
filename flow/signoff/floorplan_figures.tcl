# ============================================================================
# floorplan_figures.tcl Utilization, SLVT share and IR split of a level
# ============================================================================

# Environment: LEVEL (lane or top), DEF_FILE, LEF_FILES, LANE_REPORT and
# TOP_REPORT (sign-off report.json of each level), LANE_GDS and TOP_GDS.

package require json

set level $::env(LEVEL)
set misses 0

proc miss {key figure text} {
  global misses
  incr misses
  puts "MISS  $key $figure  $text"
}

proc pass {text} {
  puts "pass  $text"
}

if {![file exists $::env(DEF_FILE)]} {
  miss floorplan_${level}_layout none "no routed layout at $::env(DEF_FILE)"
  puts "floorplan_figures $level: $misses misses"
  exit 1
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc area {box} {
  upvar #0 unit unit
  return [expr {double([$box dx]) * [$box dy] / $unit / $unit}]
}

# ----------------------------------------------------------------------------
# Utilization over the level's own region
# ----------------------------------------------------------------------------
# The lane's region is its outline. The top's is the die less the lane
# outlines, and its macros count as cells. Filler and decap cells are left
# out, well taps are counted.

set limits [dict create lane 58.0 top 52.0]
set region_area [area [$block getDieArea]]
set cell_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set footprint [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {$name eq "adcbe_lane"} {
    set region_area [expr {$region_area - $footprint}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $footprint}]
  if {[$master isBlock] || [string match *TAPCELL* $name]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}

set utilization [expr {100.0 * $cell_area / $region_area}]
set limit [dict get $limits $level]
set text [format "%.1f %% utilization (%.1f um2 of cells in %.1f um2), limit %.0f %%" \
  $utilization $cell_area $region_area $limit]
if {$utilization > $limit} {
  miss utilization_$level [format %.1f $utilization] $text
} else {
  pass "utilization $level: $text"
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Taken over logic instances, without taps, fill and macros.

set share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
set text [format "%.1f %% SLVT (%d of %d instances), limit 25 %%" $share $slvt_cells $logic_cells]
if {$share > 25.0} {
  miss slvt_share_$level [format %.1f $share] $text
} else {
  pass "SLVT $level: $text"
}

# ----------------------------------------------------------------------------
# Static IR drop split
# ----------------------------------------------------------------------------
# The drops of the two levels add. Each level's own share (1 % lane, 2 %
# top) is judged by its sign-off run, and this check holds their sum to
# 3 %. A report made on another GDS than the current one does not count.

proc drop_of {name report gds} {
  if {![file exists $report]} {
    miss ir_split_$name none "no sign-off report at $report"
    return ""
  }
  set handle [open $report]
  set data [json::json2dict [read $handle]]
  close $handle
  set inputs [dict get $data inputs]
  set recorded ""
  dict for {path hash} $inputs {
    if {[file tail $path] eq [file tail $gds]} {
      set recorded $hash
    }
  }
  if {![file exists $gds]} {
    miss ir_split_$name none "no GDS at $gds"
    return ""
  }
  set current [lindex [exec sha256sum $gds] 0]
  if {$recorded ne $current} {
    miss ir_split_$name none "the sign-off report at $report was made on another GDS"
    return ""
  }
  set figures [dict get $data figures]
  if {![dict exists $figures ir_drop_pct]} {
    miss ir_split_$name none "the sign-off report at $report holds no IR drop"
    return ""
  }
  return [dict get $figures ir_drop_pct]
}

set lane_drop [drop_of lane $::env(LANE_REPORT) $::env(LANE_GDS)]
if {$lane_drop ne ""} {
  puts [format "note  IR lane: %.2f %% (share 1 %%, judged by the lane's sign-off run)" $lane_drop]
}
if {$level eq "top"} {
  set top_drop [drop_of top $::env(TOP_REPORT) $::env(TOP_GDS)]
  if {$top_drop ne ""} {
    puts [format "note  IR top: %.2f %% (share 2 %%, judged by the top's sign-off run)" $top_drop]
  }
  if {$lane_drop ne "" && $top_drop ne ""} {
    set total [expr {$lane_drop + $top_drop}]
    set text [format "%.2f %% static IR drop, lane and top together, limit 3 %%" $total]
    if {$total > 3.0} {
      miss ir_split_total [format %.2f $total] $text
    } else {
      pass "IR total: $text"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses > 0} {
  puts "floorplan_figures $level: $misses misses"
  exit 1
}
puts "floorplan_figures $level: all checks pass"
exit 0
