# ============================================================================
# config.mk             Top level layout settings
# ============================================================================

# Design
export DESIGN_NAME     = adcbe
export DESIGN_NICKNAME = adcbe
export PLATFORM        = asap7

# Netlist and constraints come from the root Makefile
export SYNTH_NETLIST_FILES ?= $(TOP_NETLIST)
export SDC_FILE            ?= $(TOP_SDC)

# Macros and the lane abstract
# The SRAM models have one timing view, used at both corners.
SRAM_NAMES  = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
SRAM_LEFS   = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS   = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_ABSTRACT)/adcbe_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.slow.lib
export ADDITIONAL_GDS  = $(LANE_ABSTRACT)/../final/adcbe_lane.gds
export GDS_ALLOW_EMPTY = fake.*

# Libraries
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.fast.lib

# Floorplan
# The outline follows the lane abstract (outline.tcl, dimensions.tcl).
export PRE_FLOORPLAN_TCL    = $(DESIGN_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/../common/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_TAPCELL_TCL     = $(DESIGN_DIR)/taps.tcl
export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL         = $(DESIGN_DIR)/../common/check_rails.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 0.54
export MACRO_ROWS_HALO_Y    = 0.54
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
# The through-bus and wrap repeaters are set in the channels first. With
# the power grid of pdn.tcl, the first global route's last overflow stood
# one track over at single gcells among the band's densest cells; a target
# density of 0.55 in place of 0.60 took it from 21 to 7 tracks and, on the
# earlier grid, from 24 to 15 (runs top-61, top-61c, top-62 and top-62a).
export PLACE_DENSITY                 = 0.55
# Placement repairs in estimate only and keeps none of its buffers, so that
# only the repair after the tree, on the built clocks, adds them.
export GPL_KEEP_OVERFLOW             = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(DESIGN_DIR)/repeaters.tcl
# Ports are buffered in global placement, the tx_in_data and slice bits
# before it, with their buffers in the west strip and under their lanes.
export PRE_GLOBAL_PLACE_TCL          = $(DESIGN_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL         = $(DESIGN_DIR)/port_buffers_free.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl

# Scan chains
# Each clock of the ck_core family gets chains of its own. Links across
# the divider's gate branches took 3,079 hold buffers in run top-22 for a
# median clock difference of 4 ps, because each branch is derated apart
# below its gate.
export SCAN_CHAIN_CLOCKS = ck_smp* ck_tx ck_div2 ck_div4
export POST_DETAIL_PLACE_TCL         = $(DESIGN_DIR)/../common/vt_report.tcl
export SKIP_REPORT_METRICS           = 1

# Clock tree
# One ck_core tree reaches the lanes' clock pins, which count with their
# insertion delay from the lane view, and the top's registers, with the
# ck_div2 and ck_div4 gates as branches. The SRAM clock pins join the
# register tree after it is built (pre_cts.tcl, post_cts.tcl).
export PRE_CTS_TCL            = $(DESIGN_DIR)/pre_cts.tcl
export CTS_ARGS               = -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl
export BLOCK_SDC_FILE         = $(SDC_FILE)
# Shift-mode delay on the ck_tx mux's scan_clk input (post_cts.tcl). Of 0
# to 6 buffers on the final outline and tree (make top-delay-trial, run
# top-63), 4 gave the fewest bus hold buffers (1,998), the best bus setup
# slack at SS (+78.6 ps) and a scan_clk spread of 34 ps at SS and 28 ps at
# FF, with the bus within 11 ps of the other registers' mean arrival.
export TX_SHIFT_DELAY_BUFFERS ?= 4

# Repair
# The margins cover the largest optimism of the global-route timing against
# sign-off's on run top-34's layout, endpoint by endpoint: 25.4 ps of setup
# and 18.0 ps of hold (correlation study of release 1.2). The ECO on the
# routed top adds the setup margin of the release.
export HOLD_SLACK_MARGIN  = 18
export SETUP_SLACK_MARGIN = 26

# Global route
# The router's own repair after global routing cut 10,587 long top nets
# with 28,586 buffers, which no limit asks for, so it is skipped. Setup
# and then hold in both modes are repaired on the global routes by the
# hook instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/global_route.tcl
export BLOCK_SHIFT_SDC_FILE   = $(SDC_FILE:.func.sdc=.shift.sdc)

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/detail_route.tcl

# Finishing
export USE_FILL              = 0
export PRE_FINAL_REPORT_TCL  = $(DESIGN_DIR)/final_report.tcl
