export DESIGN_NAME = dtc_antenna
export PLATFORM = ihp-sg13g2
export NUM_CORES = $(FLOW_THREADS)
export WORK_HOME = $(FLOW_LEVEL_BUILD)/orfs

FLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# INPUTS
# Synthesis runs ahead of the flow, whose first stage reads its netlist
export VERILOG_FILES = $(FLOW_LEVEL_BUILD)/synth.v
export SDC_FILE = $(FLOW_SDC)
export ADDITIONAL_LEFS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/gds/$(macro).gds)
export CORNERS = slow fast

# FLOORPLAN
# The outline follows from the synthesized area by flow/dtc_antenna/outline.tcl
include $(FLOW_LEVEL_BUILD)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export FLOW_SCAN_EXCLUDE =
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/dtc_antenna/macros.tcl
# The registers beside the RAM pins stand as close as the cut rows allow
export MACRO_PLACE_HALO = 2.88 3.78
export TAPCELL_TCL = $(FLOW_ROOT)/flow/dtc_antenna/rows.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/dtc_antenna/tracks.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/dtc_antenna/power.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export FLOW_SCAN_LIMIT = 560
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/dtc_antenna/pins.tcl
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too. Repair waits for
# flow/post_cts.tcl, which times the ports from the built tree. Hold into the
# RAMs' inputs needs a margin at the fast corner.
export CTS_CLUSTER_SIZE = 8
# Only the strong buffers, whose rising and falling delays stay within 10 ps
# of each other at the tree's slews and loads at the slow corner, where the
# kit's sg13g2_buf_4 and sg13g2_buf_1 give the falling edge 20 to 80 ps
# less and so narrow the high phase behind every clock gate
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
# Crowded Metal2 slows the detailed router most, so it keeps the largest share free
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route.tcl
export FLOW_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/antenna.tcl

# DETAILED ROUTE
# Decap cells break the kit's rule M1.b, so the rows are filled with fill cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISH
export USE_FILL = 0
