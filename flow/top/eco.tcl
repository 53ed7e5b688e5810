# ============================================================================
# eco.tcl               Routed top ECO for scan_mode slew and setup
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
# scan_mode tree
# ----------------------------------------------------------------------------
# scan_mode is held by case analysis in both modes, and repair never sees
# its slew. The SE pins of the divider's clock gates hung from a repeater
# chain that ends 250 um away at the west edge. They are moved to the
# branch that drives the core clock mux beside them, and the chain that
# fed only them is taken out.
proc pin_net {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 980 "no pin $name"
  }
  return [$iterm getNet]
}

set gate_pins {
  u_clock_reset.u_divider.u_gate_div2.u_icg/SE
  u_clock_reset.u_divider.g_div4.u_gate_div4.u_icg/SE
}
set gate_branch [pin_net u_core_clock_mux.u_select_inv/A]
set west_chain  [[pin_net [lindex $gate_pins 0]] getFirstDriverInst]
foreach name $gate_pins {
  set iterm [$block findITerm $name]
  $iterm disconnect
  $iterm connect $gate_branch
}

# Walk back from the chain's end while each repeater drives nothing else
while {$west_chain ne "NULL" && [regexp {^BUF} [[$west_chain getMaster] getName]]} {
  set output [[$west_chain findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    break
  }
  set input_term [$west_chain findITerm A]
  set input [$input_term getNet]
  utl::info FLW 981 "removing [$west_chain getName], which drives no load"
  odb::dbInst_destroy $west_chain
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  set west_chain [$input getFirstDriverInst]
}

# Lane 0 gets a repeater of its own at its pin, because the lane's input
# and 80 um of wire took the shared net to 357 ps.
set lane_pin [$block findITerm u_lane0/scan_mode]
set box [$lane_pin getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
insert_buffer -load_pins u_lane0/scan_mode -buffer_cell BUFx8_ASAP7_75t_R \
  -location [list $pin_x $pin_y] -buffer_name scan_mode_lane0 -net_name scan_mode_lane0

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
# Setup
# ----------------------------------------------------------------------------
# Sizes and swaps only, with a small margin, so that just the few
# decimator ends within reach of the miss change.
repair_timing -setup -setup_margin 10 -sequence "size swap vt_swap" -skip_last_gasp \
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
foreach name $gate_pins {
  set net [[$block findITerm $name] getNet]
  dict set touched [$net getName] $net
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
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
