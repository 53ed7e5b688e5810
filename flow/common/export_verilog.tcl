# ============================================================================
# export_verilog.tcl    Write a saved layout database as a netlist
# ============================================================================

# Taps carry no logic and have no model for the equivalence check
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)
