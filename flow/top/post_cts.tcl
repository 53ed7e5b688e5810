# ============================================================================
# post_cts.tcl          SRAM clock pins on the register tree, then repair
# ============================================================================

# Layout steps that use the router's own options, from the team tools
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
  utl::error FLW 919 "LAYOUT_HOOKS names no file of layout steps"
}
source $::env(LAYOUT_HOOKS)

# Register clock pins reached from a net through buffers and inverters
# alone, so that a clock gate ends the search
proc register_clock_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Each SRAM gets a copy of the leaf buffer that clocks the nearest register
# on its own clock, which is a register that stands beside the macro, so
# the macro is clocked with its registers. Joined to the leaf net itself,
# the two register file clock pins took its slew to 557 ps.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set pins_by_macro [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend pins_by_macro [[$iterm getInst] getName] $entry
}

dict for {macro entries} $pins_by_macro {
  lassign [lindex $entries 0] first root_name
  set box [$first getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach clock_pin [register_clock_pins [$block findNet $root_name]] {
    lassign [[$clock_pin getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock_pin
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "no register on $root_name for $macro"
  }

  # Leaf buffer of that register and its input net
  set leaf ""
  foreach iterm [[$best getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set leaf_input ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set leaf_input [$iterm getNet]
    }
  }

  set copy [odb::dbInst_create $block [$leaf getMaster] "${macro}_clock_leaf"]
  set net  [odb::dbNet_create $block "${macro}_clock"]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $leaf_input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  utl::info FLW 963 [format "%s clocked by a copy of %s, whose register is %.1f um away" \
    $macro [$leaf getName] [expr {double($best_distance) / $unit}]]
}
global_connect

# Shift-mode delay of the ck_tx tree
# In shift mode scan_clk reaches the through-bus registers over the ck_tx
# tree, whose functional branch is built for the two bus stages alone, so
# they are clocked before the mean scan_clk arrival that the shift budgets
# count from (59 ps at SS in run top-34), and the bus outputs take hold
# buffers for it. Buffers on the mux's scan_clk input delay shift mode
# alone. Their count is chosen on the final outline and tree, because a
# count does not carry between trees (six were 9 ps late at FF in run
# top-27x and 107 ps late in run top-32).
set tx_mux [$block findInst u_tx_clock_mux.u_mux]
lassign [$tx_mux getLocation] mux_x mux_y
set tx_location [list [expr {double($mux_x) / $unit}] [expr {double($mux_y) / $unit}]]
unset_dont_touch [get_cells u_tx_clock_mux.u_mux]
for {set index 0} {$index < $::env(TX_SHIFT_DELAY_BUFFERS)} {incr index} {
  set buffer [insert_buffer -load_pins [list u_tx_clock_mux.u_mux/A2] -buffer_cell BUFx2_ASAP7_75t_R \
    -location $tx_location -buffer_name tx_shift_delay$index -net_name tx_shift_delay$index]
  set_dont_touch $buffer
}
set_dont_touch [get_cells u_tx_clock_mux.u_mux]
utl::info FLW 966 "$::env(TX_SHIFT_DELAY_BUFFERS) buffers on the ck_tx mux's scan_clk input"

# scan_mode tree
# scan_mode is held by case analysis in both modes, so the repair before
# the tree left its net to the clock muxes and the divider's clock gates
# unbuffered across the band (468 ps of slew at sign-off in run top-30).
# The repair of this stage takes in the nets of such ports too
# (repair_case_port_nets, from the team tools' layout hooks).
#
# Its branches end at the lanes' scan_mode pins, each of 21.5 fF with a
# limit of 251.8 ps at SS. Repaired with every other net to the limit
# itself, the branch to lane 3 read 254.5 ps at the sign-off's extraction
# (run top-65s), so the scan_mode nets are repaired first on their own,
# every other net held, with a tenth of each limit in hand.
proc buffer_tree_nets {net} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
          lappend found [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}
set scan_mode_nets [dict create]
foreach net [buffer_tree_nets [[$block findBTerm scan_mode] getNet]] {
  dict set scan_mode_nets [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $scan_mode_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
utl::info FLW 918 "scan_mode: [dict size $scan_mode_nets] nets repaired with a 10% slew margin"
repair_case_port_nets -slew_margin 10
foreach net $held {
  $net setDoNotTouch 0
}
repair_case_port_nets

source [file join [file dirname [info script]] .. common post_cts.tcl]

# Recovery
# Paths that end with slack (ck_div4 and ck_div2 within themselves, ck_core
# to ck_div4) give it back as smaller cells and fewer buffers, down to the
# setup margin that the repair keeps.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
