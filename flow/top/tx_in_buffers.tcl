# ============================================================================
# tx_in_buffers.tcl     Port buffers of the through-bus inputs in their strip
# ============================================================================

# Sourced before global placement, which then buffers every input port whose
# net is not held. Each tx_in_data bit drives one stage 1 register in the
# west strip, whose region fences out every cell that is not a member of
# its group. The flow's port buffers of these bits stood east of the strip,
# so each bit crossed it three times, and the strip's rows overflowed (47
# tracks in run top-57a). Left unbuffered, the ports broke the sign-off's
# rule of a buffer between a port and its logic (run top-64s). Here the
# tx_in_data ports are buffered first, with the kit's usable cells, their
# buffers join the strip's group, and their port nets are held so that the
# flow's buffering passes them; tx_in_free.tcl frees them after placement.
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Every other input is held while the tx_in_data ports are buffered.
set others {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {![string match tx_in_data* $name]} {
    set net [get_nets -quiet -of_objects $port]
    if {$net ne ""} {
      lappend others $net
    }
  }
}
set_dont_touch $others
buffer_ports -inputs
unset_dont_touch $others

# The buffers join the west strip's group.
set group [$block findGroup bus_west]
if {$group eq "NULL"} {
  utl::error FLW 925 "no bus_west group for the tx_in_data buffers"
}
set joined 0
foreach bterm [$block getBTerms] {
  if {![string match tx_in_data* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$iterm isInputSignal]} {
      $group addInst $inst
      incr joined
    }
  }
}
if {$joined != [llength [get_ports tx_in_data*]]} {
  utl::error FLW 926 "$joined tx_in_data buffers joined bus_west, not one a port"
}
set_dont_touch [get_nets tx_in_data*]
utl::info FLW 927 "tx_in_data: $joined port buffers in the west strip"
