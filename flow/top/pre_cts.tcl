# ============================================================================
# pre_cts.tcl           SRAM clock pins taken off the tree builder
# ============================================================================

source [file join [file dirname [info script]] .. common pre_cts.tcl]

# The tree builder puts SRAMs on the macro tree with the lanes, which clocks
# them well before the registers beside them. Their clock pins are taken
# off here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match *clk [[$iterm getMTerm] getName]] && $net ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 961 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Clock muxes
# The scan clock joins ck_core and ck_tx at their muxes. Copies of a mux
# at the leaves leave the scan clock a data net to every copy, strung with
# slew buffers, which clocked the bus flops 180 ps after the mean arrival
# in shift mode and cost the bus inputs 650 ps of hold buffers. The muxes
# are held whole at the roots of their trees.
foreach inst [$block getInsts] {
  if {[string match *clock_mux* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    utl::info FLW 964 "[$inst getName] held at the root of its tree"
  }
}

# Arbiter distance
# The farthest coefficient pin from the mean place of the link, registers
# and arbiter registers, against the 205 um of the floorplan.
set unit [$block getDbUnitsPerMicron]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] &&
      [regexp {^u_control\.(u_link|u_registers|u_coef_arbiter)\.} [string map {\\ {}} [$inst getName]]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adcbe_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match coef_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distance [expr {(abs($pin_x - $centre_x) + abs($pin_y - $centre_y)) / $unit}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}
utl::info FLW 967 [format "control registers centred at (%.1f, %.1f) um, farthest coefficient pin %.1f um" \
  [expr {$centre_x / $unit}] [expr {$centre_y / $unit}] $farthest]

# Placement regions
# The bus strips and the filter units' strips place their members, but a
# region keeps every cell that joins later out of its box, so the repair
# and hold buffers of those members were legalized outside it, up to tens
# of um away (run top-32). The members are placed by now, and the regions
# are taken off before the tree and the repairs. The rows under the lanes
# keep their regions, so that no tree or repair buffer joins the slice
# buffers there (port_buffers.tcl); the ECO takes them off before fill.
foreach region [$block getRegions] {
  if {[string match slice_rows_* [$region getName]]} {
    continue
  }
  utl::info FLW 965 "region [$region getName] taken off after placement"
  odb::dbRegion_destroy $region
}
