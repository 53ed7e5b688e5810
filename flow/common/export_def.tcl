# ============================================================================
# export_def.tcl        Write a saved layout database as DEF
# ============================================================================

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
