# ============================================================================
# port_buffers.tcl      Port buffers of the through-bus and slice inputs
# ============================================================================

# Sourced before global placement, which then buffers every input port whose
# net is not held. Two groups of input ports are buffered here first, with
# the kit's usable cells, and their buffers join a group whose region fences
# out every cell that is not a member of it. Their port nets are then held,
# so that the flow's buffering passes them; port_buffers_free.tcl frees them
# after placement.
#
# tx_in_data: each bit drives one stage 1 register in the west strip. The
# flow's port buffers of these bits stood east of the strip, so each bit
# crossed it three times, and the strip's rows overflowed (47 tracks in run
# top-57a). Left unbuffered, the ports broke the sign-off's rule of a buffer
# between a port and its logic (run top-64s). Their buffers join the west
# strip's group.
#
# sliceN_data: each bit drives one pin on the south edge of its lane, and
# its buffer stands in the south row under that lane (taps.tcl).
# No power strap reaches those rows, whose rails are fed from the channels
# either side, about 24 um from the middle of a lane. Left open to every
# cell, the row under lane 1 also took a ck_core tree buffer and about 40
# slew repair buffers of nets that run along the die's south edge, and the
# static drop there read 3.79% at sign-off and 4.51% in the flat check (runs
# top-65s and top-65); in the rows of lanes 3 and 4, whose worst cell was
# a slice buffer, the flat check read at most 0.8%. So each lane's row is a
# region of its own, whose group is the buffers of that lane's slice bits,
# and it is kept through the tree and the repairs (pre_cts.tcl).
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

proc port_group {port} {
  return [expr {[string match tx_in_data* $port] || [regexp {^slice[0-9]+_data} $port]}]
}

# Every other input is held while these ports are buffered.
set others {}
foreach port [get_ports -filter "direction == input"] {
  if {![port_group [get_full_name $port]]} {
    set net [get_nets -quiet -of_objects $port]
    if {$net ne ""} {
      lappend others $net
    }
  }
}
set_dont_touch $others
buffer_ports -inputs
unset_dont_touch $others

# The buffer that a port's net drives
proc port_buffer {bterm} {
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$iterm isInputSignal]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 914 "[$bterm getName] drives [llength $found] core cells, not one port buffer"
  }
  return [lindex $found 0]
}

# The lane whose pin a buffer drives
proc driven_lane {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "adcbe_lane"} {
        return [$load getInst]
      }
    }
  }
  utl::error FLW 915 "[$inst getName] drives no lane pin"
}

# tx_in_data buffers join the west strip's group.
set group [$block findGroup bus_west]
if {$group eq "NULL"} {
  utl::error FLW 925 "no bus_west group for the tx_in_data buffers"
}
set tx_joined 0
set slice_buffers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match tx_in_data* $name]} {
    $group addInst [port_buffer $bterm]
    incr tx_joined
  } elseif {[port_group $name]} {
    set buffer [port_buffer $bterm]
    dict lappend slice_buffers [[driven_lane $buffer] getName] $buffer
  }
}
if {$tx_joined != [llength [get_ports tx_in_data*]]} {
  utl::error FLW 926 "$tx_joined tx_in_data buffers joined bus_west, not one a port"
}

# Slice buffers: one region a lane, the part of the south rows under it
set slice_joined 0
dict for {lane buffers} $slice_buffers {
  set lane_box [[$block findInst $lane] getBBox]
  set rows {}
  foreach row [$block getRows] {
    if {[string match "ROW_south_*" [$row getName]]} {
      lappend rows $row
    }
  }
  if {[llength $rows] == 0} {
    utl::error FLW 916 "no south row under $lane for its slice buffers"
  }
  set region [odb::dbRegion_create $block slice_rows_$lane]
  $region setRegionType INCLUSIVE
  foreach row $rows {
    set box [$row getBBox]
    odb::dbBox_create $region [$lane_box xMin] [$box yMin] [$lane_box xMax] [$box yMax]
  }
  set slice_group [odb::dbGroup_create $region slice_rows_$lane]
  foreach buffer $buffers {
    $slice_group addInst $buffer
    incr slice_joined
  }
}
if {$slice_joined != [llength [get_ports -regexp {slice[0-9]+_data.*}]]} {
  utl::error FLW 917 "$slice_joined slice buffers joined their lanes' rows, not one a port"
}

set_dont_touch [get_nets -of_objects [get_ports -filter "direction == input"]]
unset_dont_touch $others
utl::info FLW 927 "port buffers: $tx_joined tx_in_data in the west strip, $slice_joined slice bits\
  in the rows under [dict size $slice_buffers] lanes"
