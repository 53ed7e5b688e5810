# ============================================================================
# config.mk             Lane partition layout settings
# ============================================================================

# Design
export DESIGN_NAME     = adcbe_lane
export DESIGN_NICKNAME = adcbe_lane
export PLATFORM        = asap7

# Netlist and constraints come from the root Makefile
export SYNTH_NETLIST_FILES ?= $(LANE_NETLIST)
export SDC_FILE            ?= $(LANE_SDC)

# Libraries
# LVT first, so flops and clock buffers are LVT.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# The outline follows the netlist (outline.tcl).
export PRE_FLOORPLAN_TCL    = $(DESIGN_DIR)/outline.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/../common/scan_swap.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# Placement
export PLACE_DENSITY                 = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(DESIGN_DIR)/../common/vt_report.tcl
export SKIP_REPORT_METRICS           = 1

# Clock tree
# The tree builder balances the ck_div2 branch behind the divider gate with
# ck_core's own sinks. Clock wires are estimated on M5 (19 ohm/um) instead
# of the platform's 51 ohm/um, which overstated the insertion delay.
export PRE_CTS_TCL            = $(DESIGN_DIR)/../common/pre_cts.tcl
export CTS_ARGS               = -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/../common/post_cts.tcl
export BLOCK_SDC_FILE         = $(SDC_FILE)

# Repair
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Global route
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/shift_hold.tcl
export BLOCK_SHIFT_SDC_FILE  = $(SDC_FILE:.func.sdc=.shift.sdc)

# Finishing
# Filler cells close the rows after detailed routing. The platform has no
# metal density rules, so no metal fill is drawn.
export USE_FILL = 0
