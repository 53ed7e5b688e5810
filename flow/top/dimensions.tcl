# ============================================================================
# dimensions.tcl        Top outline figures shared by the floorplan
# ============================================================================

# Lane row
# At 4 um the channels held 3 to 92 um2 of cells each in 484 um2 (run
# top-44), mostly the bus and wrap repeaters, which need about two slots
# a row. At 3 um a channel row between the lanes' row halos holds three,
# and the band gets the width given up. At 2 um it holds one, and the bus
# repeaters found no slot (run top-52x), and at 2.5 um the wrap's
# repeaters found none (run top-59x).
#
# Two south rows: with the bus strips above the lanes' bottom edge and a
# row under each lane for the slice buffers (floorplan.tcl, taps.tcl), the
# south rows carry no west to east traffic, and the band gets the 0.54 um
# that two more rows would take (runs top-58a and top-58d).
set channel     3.0
set south_rows  2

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
# width (73,877 um2). Release 1.2 ended its first global route 225 tracks
# over the adjusted capacity here (run top-53); with the power grid of
# pdn.tcl, two south rows and the strips raised it ends with none (run
# top-61).
set top_rows 554
