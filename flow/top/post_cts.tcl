# ============================================================================
# post_cts.tcl          SRAM clock pins on the register tree, then repair
# ============================================================================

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
# Release 1.0 delayed the ck_tx tree at its root so that the through-bus
# registers met the mean scan_clk arrival in shift mode. In release 1.1 the
# functional tree is built for the two bus stages alone. Six buffers on the
# mux's scan_clk input clocked the bus registers 107 ps (FF) after the
# reference of the shift budgets in run top-32, and the bus inputs' hold
# then cost their functional setup at sign-off (run top-33). Without them
# the bus registers arrive 59 ps (SS) before the mean, and the bus outputs
# take the hold buffers instead (run top-34), so no delay is added.

# scan_mode tree
# scan_mode is held by case analysis in both modes, so the repair before
# the tree left its net to the clock muxes and the divider's clock gates
# unbuffered across the band (468 ps of slew at sign-off in run top-30).
repair_design -case_ports

source [file join [file dirname [info script]] .. common post_cts.tcl]

# Recovery
# Paths that end with slack (ck_div4 and ck_div2 within themselves, ck_core
# to ck_div4) give it back as smaller cells and fewer buffers, down to the
# setup margin that the repair keeps.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
