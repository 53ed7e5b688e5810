# ============================================================================
# floorplan.tcl         Lane pin sides and pin groups
# ============================================================================

source [file join [file dirname [info script]] .. common pin_util.tcl]
lassign [die_size] width height
set centre [expr {$width / 2.0}]

# South: slice side
set south [concat [port_names ring_data*] [port_names ck_smp] [port_names smp_rst_n]]
set_io_pin_constraint -pin_names [port_names ck_smp] \
  -region bottom:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]
set_io_pin_constraint -pin_names [concat [port_names ring_data*] [port_names smp_rst_n]] \
  -region bottom:*

# West and east: neighbour links at the north end
# Each east pin sits at the height of the west pin of the next lane that
# it drives or reads, so the links cross the channel straight.
set link_low  [expr {$height - 16.0}]
set link_high [expr {$height - 2.0}]
set west [interleave [port_names nbr_west_in*] [port_names nbr_west_out*]]
set east [interleave [port_names nbr_east_out*] [port_names nbr_east_in*]]
set_io_pin_constraint -pin_names $west -region left:$link_low-$link_high -group -order
set_io_pin_constraint -pin_names $east -region right:$link_low-$link_high -group -order

# North: clock and reset at the centre, the rest across the edge
set core_pins [concat [port_names ck_core] [port_names core_rst] [port_names div_sync]]
set_io_pin_constraint -pin_names $core_pins \
  -region top:[expr {$centre - 1.5}]-[expr {$centre + 1.5}]
set north {}
foreach name [port_names *] {
  if {[lsearch -exact [concat $south $west $east $core_pins] $name] < 0} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
