# ============================================================================
# pins.tcl              Top pin sides by interface
# ============================================================================

source [file join [file dirname [info script]] .. common pin_util.tcl]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# South: each slice below its own lane
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adcbe_lane"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set box  [$inst getBBox]
  set low  [expr {double([$box xMin]) / $unit + 1.0}]
  set high [expr {double([$box xMax]) / $unit - 1.0}]
  set slice_pins [concat [port_names slice${index}_data*] [port_names ck_smp$index] \
    [port_names rst_smp${index}_n]]
  set_io_pin_constraint -pin_names $slice_pins -region bottom:$low-$high
  lappend south {*}$slice_pins
}

# South centre: ck_core and frame_sync in the channel between lanes 3 and 4
set lane3 [[$block findInst u_lane3] getBBox]
set lane4 [[$block findInst u_lane4] getBBox]
set channel_centre [expr {([$lane3 xMax] + [$lane4 xMin]) / 2.0 / $unit}]
set centre_pins [concat [port_names ck_core] [port_names frame_sync]]
set_io_pin_constraint -pin_names $centre_pins \
  -region bottom:[expr {$channel_centre - 1.0}]-[expr {$channel_centre + 1.0}]
lappend south {*}$centre_pins

# West and east: through-bus, beside the strip of its stage
set west [concat [port_names ck_tx] [port_names rst_tx_n] [port_names tx_in_data*]]
set east [port_names tx_out_data*]
foreach edge {left right} region {bus_west bus_east} names [list $west $east] {
  set box [lindex [[$block findRegion $region] getBoundaries] 0]
  set low  [expr {double([$box yMin]) / $unit}]
  set high [expr {double([$box yMax]) / $unit}]
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}

# North: each filter unit's out_data word above its lane
# Unit L carries word (L+2) mod 8 of the output frame.
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adcbe_lane"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set box  [$inst getBBox]
  set low  [expr {double([$box xMin]) / $unit + 1.0}]
  set high [expr {double([$box xMax]) / $unit - 1.0}]
  set word [expr {($index + 2) % 8}]
  set word_pins {}
  for {set bit [expr {32 * $word}]} {$bit < 32 * $word + 32} {incr bit} {
    lappend word_pins "out_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $word_pins -region top:$low-$high
  set_io_pin_constraint -pin_names $word_pins -group -order
  lappend north {*}$word_pins
}

# North centre: link, forwarded clock, resets and scan controls
set control [concat [port_names cfg_*] [port_names ck_div2_out] [port_names out_valid] \
  [port_names rst_core_n] [port_names scan_clk] [port_names scan_mode] [port_names scan_en]]
set_io_pin_constraint -pin_names $control \
  -region top:[expr {$channel_centre - 30.0}]-[expr {$channel_centre + 30.0}]
lappend north {*}$control

# North: the scan chain ends, near their chains
set rest {}
foreach name [port_names *] {
  if {[lsearch -exact [concat $south $west $east $north] $name] < 0} {
    lappend rest $name
  }
}
set_io_pin_constraint -pin_names $rest -region top:*
