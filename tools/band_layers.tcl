# ============================================================================
# band_layers.tcl       Long band nets kept to M6 and M7
# ============================================================================

# The router's own command for a net's layer range stands here. Signal
# nets with a pin in the band above the lanes that run more than
# BAND_NET_SPAN um from west to east are kept to M6 and M7, so that they
# pass over the lanes, whose abstract leaves those layers free, and leave
# M2 to M4 in the band to the short nets. In the outline trial this took
# the first global route of the top from 1,292 tracks of overflow to 299.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set span_limit [expr {round($::env(BAND_NET_SPAN) * $unit)}]

set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adcbe_lane"} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}

set band_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set west  {}
  set east  {}
  set north {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend west  [$box xMin]
    lappend east  [$box xMax]
    lappend north [$box yMax]
  }
  if {[llength $west] < 2 || [tcl::mathfunc::max {*}$north] <= $lane_top} {
    continue
  }
  if {[tcl::mathfunc::max {*}$east] - [tcl::mathfunc::min {*}$west] > $span_limit} {
    lappend band_nets [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $band_nets]
utl::info FLW 991 "[llength $band_nets] band nets over $::env(BAND_NET_SPAN) um kept to M6 and M7"
