# ============================================================================
# vt_report.tcl         Count instances by threshold voltage
# ============================================================================

# Physical-only cells (taps, fill, decap) and macros are left out of the
# count, so the SLVT share is taken over logic cells as the limit defines it.

set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {*TAPCELL*} [$master getName]] ||
      [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}

set report [open $::env(REPORTS_DIR)/vt_count.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-6s %8s %7s" vt cells share]
  foreach vt {L R SL} {
    set count [dict get $counts $vt]
    puts $channel [format "%-6s %8d %6.1f%%" ${vt}VT $count \
      [expr {$total ? 100.0 * $count / $total : 0.0}]]
  }
  puts $channel [format "%-6s %8d" total $total]
}
close $report
