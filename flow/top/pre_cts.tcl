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

# Placement regions
# The bus strips and the filter units' strips place their members, but a
# region keeps every cell that joins later out of its box, so the repair
# and hold buffers of those members were legalized outside it, up to tens
# of um away (run top-32). The members are placed by now, and the regions
# are taken off before the tree and the repairs.
foreach region [$block getRegions] {
  utl::info FLW 965 "region [$region getName] taken off after placement"
  odb::dbRegion_destroy $region
}
