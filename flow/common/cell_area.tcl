# ============================================================================
# cell_area.tcl         Netlist area with flops at scan size
# ============================================================================

# Standard-cell area of the block in um2, each plain flop counted at the
# size of the scan twin that replaces it after the floorplan. Hard blocks
# and macros are left out.
proc scan_cell_area {block} {
  set db   [ord::get_db]
  set unit [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} {
      set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  return $area
}

# Footprint of the macros other than the named master, in um2
proc macro_area {block except} {
  set unit [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $except} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
  }
  return $area
}
