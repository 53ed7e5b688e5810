# ============================================================================
# ideal_reference.sdc   Lane constraints whose budgets ignore the tree
# ============================================================================

# With the tree taken as unbuilt, every port budget counts from the clock
# port instead of a register, which the flat timing must refuse.
set ::clock_tree_built 0
source constraints/adcbe_lane.func.sdc
