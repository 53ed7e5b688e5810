# ============================================================================
# dimensions.tcl        Top outline figures shared by the floorplan
# ============================================================================

# Lane row
set channel     4.0
set south_rows  4

# Shoulders beside the lanes, margin round the core
set shoulder    44.0
set margin      1.08

# Grid
set site_width  0.054
set row_height  0.270

# Top height
set top_rows 537
