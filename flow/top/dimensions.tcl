# ============================================================================
# dimensions.tcl        Top outline figures shared by the floorplan
# ============================================================================

# Lane row
# At 4 um the channels held 3 to 92 um2 of cells each in 484 um2 (run
# top-44), mostly the bus and wrap repeaters, which need about two slots
# a row. At 3 um a channel row between the lanes' row halos holds three,
# and the band gets the width given up. At 2 um it holds one, and the bus
# repeaters found no slot (run top-52x).
set channel     3.0
set south_rows  4

# Shoulders beside the lanes, margin round the core
# Each shoulder holds a capture macro and a column of two macros, each
# column with a 5 um pin channel. The east column holds the estimator's
# register files, half as wide as the west column's profile macros, so
# the east shoulder is narrower by the difference (8.36 um).
set shoulder_west 44.0
set shoulder_east 35.64
set margin      1.08

# Grid
set site_width  0.054
set row_height  0.270

# Top height
# 554 rows are the most that the outline goal of 74,000 um2 allows at this
# width (73,877 um2). No height within the goal has routed without
# overflow; this one ended its first global route 225 tracks over the
# adjusted capacity (run top-53).
set top_rows 554
