# ============================================================================
# handoff_bad.sdc       Hand-off SDC that sources a file and names paths
# ============================================================================

source /opt/signoff/sdc.tcl
create_clock -name ck_core -period 941.18 [get_ports {ck_core}]
read_sdc /work/main/constraints/adcbe_lane.func.sdc
set_case_analysis 0 [get_ports {scan_mode}]
