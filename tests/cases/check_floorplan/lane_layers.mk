# ============================================================================
# lane_layers.mk        Lane settings with routing above M5
# ============================================================================

# The floorplan check must fail on these settings: the lane routes on M1 to
# M5 only, because the top routes over the lanes on M6 and M7.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
