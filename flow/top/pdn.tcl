# ============================================================================
# pdn.tcl               Top power grid, M1 rails to an M8 and M9 mesh
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 straps serve the top's own rows and stop at the lanes, whose M5 they
# would short. M6 crosses the lanes and picks up their M5 supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0

# The mesh pitches were halved after sign-off read 2.01% (VDD) and 2.14%
# (VSS) of static drop at the top, against its 2% share.
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 10.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 12.5 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between these straps break the kit's via spacing
# rules, so the cut pitch is set here.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes and SRAMs
# The halos match the row cut-outs round the macros, which they may not
# exceed.
set lane_masters  {adcbe_lane}
set sram_masters  {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
define_pdn_grid -macro -cells $lane_masters -name lanes -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M5 M6}
define_pdn_grid -macro -cells $sram_masters -name srams -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}
