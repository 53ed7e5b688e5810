# ============================================================================
# outline.tcl           Lane die from the synthesized cell area
# ============================================================================

# The width is the slice pitch. The height is the fewest rows that hold the
# netlist at 58% once the flops are scan flops and repair has added 8%, so
# a build at another DIFF_TAPS gets its own outline.

source [file join [file dirname [info script]] .. common cell_area.tcl]
set block [ord::get_db_block]

# Grid and targets
set site_width     0.054
set row_height     0.270
set margin_sites   19
set margin_rows    4
set core_sites     851
set utilization    0.58
set repair_share   0.08

# Outline
set cell_area  [scan_cell_area $block]
set core_width [expr {$core_sites * $site_width}]
set rows [expr {int(ceil($cell_area * (1.0 + $repair_share) / $utilization / $core_width / $row_height))}]
set left   [expr {$margin_sites * $site_width}]
set bottom [expr {$margin_rows * $row_height}]
set right  [expr {$left + $core_width}]
set top    [expr {$bottom + $rows * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $left $bottom $right $top]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$right + $left}] [expr {$top + $bottom}]]
utl::info FLW 941 [format "lane outline: %.1f um2 of cells, %d rows, die %s" \
  $cell_area $rows $::env(DIE_AREA)]
