# ============================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ============================================================================

# Environment: LEVEL (lane or top), DEF_FILE, CONFIG_FILE, LEF_FILES.
# Prints one line a finding and exits 1 on any failure.

set level $::env(LEVEL)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  upvar #0 failures failures
  incr failures
  puts "FAIL  $text"
}

proc pass {text} {
  puts "pass  $text"
}

proc microns {value} {
  upvar #0 unit unit
  return [expr {double($value) / $unit}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets [dict create \
  lane [dict create utilization 58.0 over 4.0 top_layer M5 supply_layer M5 chains 6 channel 0.0] \
  top  [dict create utilization 52.0 over 0.0 top_layer M7 supply_layer M9 chains 10 channel 10.0]]
set target [dict get $targets $level]
set utilization_low  [expr {[dict get $target utilization] - 6.0}]
set utilization_high [expr {[dict get $target utilization] + [dict get $target over]}]
set max_chain_length 1000

# Settings of the level's config.mk (plain assignments only)
set settings [dict create]
set handle [open $::env(CONFIG_FILE)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

foreach {name expected} [list MAX_ROUTING_LAYER [dict get $target top_layer] MIN_ROUTING_LAYER M2] {
  if {![dict exists $settings $name]} {
    fail "routing: $name is not set"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "routing: $name is [dict get $settings $name], expected $expected"
  } else {
    pass "routing: $name = $expected"
  }
}

set tech [[ord::get_db] getTech]
set top_level  [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_top [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fail "routing: $high_pins signal pin shapes above [dict get $target top_layer]"
} else {
  pass "routing: every signal pin at or below [dict get $target top_layer]"
}

set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
        incr high_supply
      }
    }
  }
}
if {$high_supply > 0} {
  fail "routing: $high_supply supply shapes above [dict get $target supply_layer]"
} else {
  pass "routing: supply grid at or below [dict get $target supply_layer]"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance must be on a net.

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail "supplies: $open_supplies supply pins on no net"
} else {
  pass "supplies: every supply pin connected"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells over the die less the lanes, macros counted in as cells
# at the top, as the specification counts its region. Counted over the
# core, the margin round it is left out and the top read 52.5% in run
# top-34 where the specification's figure is 49.7%.

set die_box [$block getDieArea]
set die_area [expr {[microns [$die_box dx]] * [microns [$die_box dy]]}]
set cell_area 0.0
set lane_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "adcbe_lane"} {
    set lane_area [expr {$lane_area + $area}]
    lappend blocks $inst
  } elseif {[$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    lappend blocks $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($die_area - $lane_area)}]
set text [format "utilization: %.1f%% (target %.0f%%, window %.0f to %.0f)" $utilization \
  [dict get $target utilization] $utilization_low $utilization_high]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail $text
} else {
  pass $text
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No standard cell may overlap a lane or a macro.

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach hard $blocks {
    set hard_box [$hard getBBox]
    if {[$box xMin] < [$hard_box xMax] && [$box xMax] > [$hard_box xMin] &&
        [$box yMin] < [$hard_box yMax] && [$box yMax] > [$hard_box yMin]} {
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  fail "keep-outs: $intruders cells overlap a lane or macro"
} else {
  pass "keep-outs: no cell overlaps a lane or macro"
}

# ----------------------------------------------------------------------------
# Lanes and macros (top)
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]

if {$level eq "top"} {
  set lanes {}
  foreach index {0 1 2 3 4 5 6 7} {
    set lane [$block findInst u_lane$index]
    if {$lane eq "NULL"} {
      fail "lanes: u_lane$index is missing"
      continue
    }
    lappend lanes $lane
    if {[$lane getOrient] ne "R0"} {
      fail "lanes: u_lane$index is [$lane getOrient], expected R0"
    }
  }
  set previous ""
  foreach lane $lanes {
    if {$previous ne ""} {
      set gap [microns [expr {[[$lane getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$gap <= 0.0 || $gap > [dict get $target channel]} {
        fail [format "lanes: channel %s to %s is %.2f um" [$previous getName] [$lane getName] $gap]
      }
      if {[[$lane getBBox] yMin] != [[$previous getBBox] yMin]} {
        fail "lanes: [$lane getName] is not level with [$previous getName]"
      }
    }
    set previous $lane
  }
  pass "lanes: [llength $lanes] lanes in slice order, channels checked"

  # The SRAM pins lie on the west edge in R0, so R0 faces east and MY west
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "adcbe_lane"} {
      continue
    }
    set box [$inst getBBox]
    set west_side [expr {[$box xMax] < $die_centre}]
    set expected [expr {$west_side ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "macros: [$inst getName] is [$inst getOrient], expected $expected (pins toward the lanes)"
    } else {
      pass "macros: [$inst getName] [$inst getOrient], pins toward the lanes"
    }

    # Each macro stands in the shoulder of the logic that reads it
    set name [$inst getName]
    if {[string match *u_profile_store* $name] || [string match *u_capture_west* $name]} {
      set home west
    } elseif {[string match *u_estimator* $name] || [string match *u_capture_east* $name]} {
      set home east
    } else {
      fail "macros: $name belongs to no shoulder"
      continue
    }
    set side [expr {$west_side ? "west" : "east"}]
    if {$side ne $home} {
      fail "macros: $name in the $side shoulder, expected $home"
    } else {
      pass "macros: $name in the $home shoulder"
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  upvar #0 die die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc expected_side {level name} {
  if {$level eq "lane"} {
    switch -glob -- $name {
      ring_data* - ck_smp - smp_rst_n { return south }
      nbr_west_* { return west }
      nbr_east_* { return east }
      default { return north }
    }
  }
  switch -glob -- $name {
    slice* - ck_smp* - rst_smp* - ck_core - frame_sync { return south }
    ck_tx - rst_tx_n - tx_in_data* { return west }
    tx_out_data* { return east }
    default { return north }
  }
}

set misplaced 0
set word_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set expected [expected_side $level $name]
  if {$side ne $expected} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pins: $name on the $side edge, expected $expected"
    }
    continue
  }
  set box [$bterm getBBox]
  if {$level eq "lane" && [string match nbr_* $name] &&
      [$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
    incr misplaced
    fail "pins: $name is in the south half"
  }
  if {$level eq "top" && [regexp {^(?:slice(\d)_data|ck_smp(\d)|rst_smp(\d)_n)} $name -> a b c]} {
    set index "$a$b$c"
    set lane_box [[$block findInst u_lane$index] getBBox]
    if {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} {
      incr misplaced
      fail "pins: $name is not below u_lane$index"
    }
  }

  # Filter unit L drives out_data word (L+2) mod 8 from above lane L
  if {$level eq "top" && [regexp {^out_data\[(\d+)\]$} $name -> bit]} {
    set index [expr {($bit / 32 + 6) % 8}]
    set lane_box [[$block findInst u_lane$index] getBBox]
    if {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} {
      incr misplaced
      if {$misplaced <= 10} {
        fail "pins: $name is not above u_lane$index"
      }
    }
    dict set word_pins [expr {$bit / 32}] [expr {$bit % 32}] [$box xMin]
  }
}

# Bits of each out_data word ascend from west to east
if {$level eq "top"} {
  dict for {word bits} $word_pins {
    set previous -1
    for {set bit 0} {$bit < 32} {incr bit} {
      if {![dict exists $bits $bit]} {
        incr misplaced
        fail "pins: out_data word $word has no bit $bit"
        break
      }
      if {[dict get $bits $bit] <= $previous} {
        incr misplaced
        fail "pins: out_data word $word is not in ascending order at bit $bit"
        break
      }
      set previous [dict get $bits $bit]
    }
  }
}
if {$misplaced == 0} {
  pass "pins: [llength [$block getBTerms]] ports on their edges"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each stitched chain runs from scan_in[i] through SI and QN to scan_out[i].

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Loads of a net, seen through the buffers and inverter pairs that layout added
proc loads_through_buffers {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  for {set hops 0} {[llength $queue] > 0 && $hops < 256} {incr hops} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

proc next_scan_flop {net} {
  lassign [loads_through_buffers $net] loads
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc reaches_port {net port_name} {
  lassign [loads_through_buffers $net] loads ports
  return [expr {[lsearch -exact $ports $port_name] >= 0}]
}

set chained 0
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set visited [dict create]
  while {$net ne "NULL"} {
    set next [next_scan_flop $net]
    if {$next eq "" || [dict exists $visited [$next getName]]} {
      break
    }
    dict set visited [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr stitched
  incr chained $length
  set out_ok [reaches_port $net "scan_out\[$index\]"]
  if {!$out_ok} {
    fail "chains: chain $index ($length flops) does not end on scan_out\[$index\]"
  }
  if {$length > $max_chain_length} {
    fail "chains: chain $index has $length flops, over $max_chain_length"
  }
  if {[string match *stage1_q* [$last getName]]} {
    fail "chains: chain $index ends on a synchronizer first stage"
  }
}
if {$stitched != [dict get $target chains]} {
  fail "chains: $stitched stitched, expected [dict get $target chains]"
}
if {$chained != $scan_flops} {
  fail "chains: $chained of $scan_flops scan flops are on a chain"
} else {
  pass "chains: $stitched chains hold all $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: all checks pass"
exit 0
