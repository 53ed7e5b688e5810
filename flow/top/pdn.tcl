# ============================================================================
# pdn.tcl               Top power grid, M1 rails to an M8 and M9 mesh
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails join M3 straps, which join M6 where they cross it. The M3
# straps serve the top's own rows and stop at the lanes, whose M3 they
# would short. M6 crosses the lanes and picks up their M5 supply pins. M5
# straps stand only over the SRAMs, in their own grid below.
#
# In release 1.2 the rails joined M5 straps across the whole core, through
# a via stack on every rail in each strap's column, and the band's first
# global route overflowed in those columns (runs top-55 and top-56b).
# Through M3, a rail's via blocks no horizontal layer, and a stack to M6
# stands only where an M3 strap crosses an M6 strap (run top-60). The VDD
# and VSS straps of M3 stand half a pitch apart, so that no column carries
# the vias of both. M5 straps over the band, which then joined only M6,
# still cost the band's global route about two thirds of its overflow
# (run top-62).
#
# The M3 straps are 0.162 um wide: at 0.090 um, or with the M6 pairs 10.8
# um apart over the band (run top-64), the rails' path to M6 raised the
# static drop of the top's cells from 3.6% to 8.9% in the layout tool's
# analysis and the sign-off read 8.39% (run top-64s); at 0.162 um with the
# pairs at 5.4 um it reads 3.0% (release 1.2's grid: 3.6%), section 3 of
# runs/top_62.rst.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.162 -spacing 2.538 -pitch 5.4  -offset 1.65
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0

# The mesh pitches were halved after sign-off read 2.01% (VDD) and 2.14%
# (VSS) of static drop at the top, against its 2% share.
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 10.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 12.5 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}

# The default via arrays between these straps break the kit's via spacing
# rules, so the cut pitch is set here.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes and SRAMs
# The halos match the row cut-outs round the macros, which they may not
# exceed. Below the lanes the halo is 0.27 um, the clearance of the south
# row under them (taps.tcl).
set lane_masters  {adcbe_lane}
set sram_masters  {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
define_pdn_grid -macro -cells $lane_masters -name lanes -voltage_domains CORE \
  -halo {0.5 0.27 0.5 0.5}
add_pdn_connect -grid lanes -layers {M5 M6}
# Each SRAM's M4 supply pins join M5 straps over it, which join M6. The
# default cut pitch of those vias (58 nm) gives them the name of the lane's
# own M4 to M5 via, VIA45_1_2_58_58, with a wider M4 pad, and the merged GDS
# then drew every lane with the top's via (lvs, run top-64s). At 64 nm the
# top's via has a name of its own.
define_pdn_grid -macro -cells $sram_masters -name srams -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5} -cut_pitch {0.064 0.064}
add_pdn_connect -grid srams -layers {M5 M6}
