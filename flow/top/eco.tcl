# ============================================================================
# eco.tcl               Routed top ECO for hold and setup
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
read_spef $::env(RESULTS_DIR)/5_route.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Placement before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------
# ck_div2_out leaves the ck_div2 tree at a leaf, ahead of most of the
# lanes' registers. In shift mode the port counts as an output on scan_clk
# with no hold budget, and timed flat against the mean arrival, lanes
# included, it missed hold by 36 ps (SS) and 26 ps (FF) in run top-24.
# Three buffers ahead of the port buffer put the forwarded edge about
# 60 ps (SS) later, after the mean register arrival.
set port_net    [[$block findBTerm ck_div2_out] getNet]
set port_buffer [$port_net getFirstDriverInst]
set port_input  "[$port_buffer getName]/A"
lassign [$port_buffer getLocation] buffer_x buffer_y
set delay_location [list [expr {double($buffer_x) / $unit}] [expr {double($buffer_y) / $unit}]]
foreach index {0 1 2} {
  insert_buffer -load_pins $port_input -buffer_cell BUFx2_ASAP7_75t_R -location $delay_location \
    -buffer_name ck_div2_out_delay$index -net_name ck_div2_out_delay$index
}

# ----------------------------------------------------------------------------
# scan_mode at the ck_div4 gate
# ----------------------------------------------------------------------------
# scan_mode is held by case analysis in both modes, so no repair buffers
# it. The ck_div4 gate stands in the east shoulder by its estimator
# registers, and the net ran about 300 um from the north pin to its SE pin,
# 337 ps of slew at SS against the 320 ps limit (run top-40). One buffer in
# the band above lane 7 still had 387 ps at its input (run top-41), so a
# second one stands half way from the pin.
set lane7 [[$block findInst u_lane7] getBBox]
set far_x [expr {([$lane7 xMin] + [$lane7 xMax]) / 2.0 / $unit}]
set band_y [expr {[$lane7 yMax] / double($unit) + 3.0}]
set far_buffer [insert_buffer -load_pins u_clock_reset.u_divider.g_div4.u_gate_div4.u_icg/SE \
  -buffer_cell BUFx4_ASAP7_75t_R -location [list $far_x $band_y] -buffer_name scan_mode_div4 \
  -net_name scan_mode_div4]
set pin_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
set near_x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit + $far_x) / 2.0}]
insert_buffer -load_pins "[get_full_name $far_buffer]/A" -buffer_cell BUFx4_ASAP7_75t_R \
  -location [list $near_x $band_y] -buffer_name scan_mode_div4_near -net_name scan_mode_div4_near

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
# The flow repairs shift-mode hold on global routes. Run top-32 left 40 bus
# inputs up to 7 ps short at FF at sign-off, so the shift scenes are timed
# again on the extracted wires, after the forwarded clock's delay, which no
# hold repair can give. A margin of 15 ps put 989 buffers on 374 ends,
# which detailed routing could not wire again, so it is 8 ps.
# A second mode drops what the first one was given, so the functional
# constraints are read again for their own mode first. Without them the
# setup repair below found no path to repair (run top-40).
set ::clock_tree_built 1
read_sdc -mode func $::env(BLOCK_SDC_FILE)
set_mode shift
foreach {scene corner_files} [list shift_slow $::env(SLOW_LIB_FILES) shift_fast $::env(FAST_LIB_FILES)] {
  set libraries {}
  foreach library [get_libs *] {
    if {[get_property $library filename] in $corner_files} {
      lappend libraries [get_name $library]
    }
  }
  define_scene $scene -mode shift -liberty $libraries
}
set ::clock_tree_built 1
read_sdc -mode shift $::env(BLOCK_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_route.spef
repair_timing -hold -hold_margin 8 -verbose
set_mode func
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Sizes and swaps only, so that routing barely changes. The margin is the
# release's 20 ps of sign-off setup slack and the 8.1 ps by which the
# flow's extraction read a wrap path faster than sign-off's on run top-34.
repair_timing -setup -setup_margin 28 -sequence "size swap vt_swap" -skip_last_gasp \
  -skip_gate_cloning -skip_buffering -verbose

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells that kept their place and size are locked, so only the new and
# resized ones move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]
      && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
utl::info FLW 982 "[llength $changed] cells are new, resized or moved"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "[dict size $touched] nets are routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1]
detailed_route {*}$route_args

# Second call while violations are left, as in the flow's detailed route
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
  utl::info FLW 984 "$violations routing violations left, second routing call"
  detailed_route {*}$route_args
}
check_antennas

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# The rows under the lanes were held for the slice buffers (port_buffers.tcl)
# through every placement and repair; fill may use them.
foreach region [$block getRegions] {
  if {[string match slice_rows_* [$region getName]]} {
    utl::info FLW 985 "region [$region getName] taken off before fill"
    odb::dbRegion_destroy $region
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
