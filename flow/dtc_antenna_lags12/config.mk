export DESIGN_NAME = dtc_antenna_lags12
export PLATFORM = ihp-sg13g2
export NUM_CORES = $(FLOW_THREADS)
export WORK_HOME = $(FLOW_LEVEL_BUILD)/orfs

FLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_BASE = $(FLOW_ROOT)/flow/dtc_antenna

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
# The outline froze with the RTL as flow/dtc_antenna_lags12/outline.tcl
# derived it from the synthesized area, and that script keeps it.
# The base's scripts place the macros, cut the rows and lay the tracks,
# since they find the RAMs by their instances and depend on no size.
include $(FLOW_LEVEL_BUILD)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export FLOW_SCAN_EXCLUDE =
export MACRO_PLACEMENT_TCL = $(FLOW_BASE)/macros.tcl
# The registers beside the RAM pins stand as close as the cut rows allow
export MACRO_PLACE_HALO = 2.88 3.78
export TAPCELL_TCL = $(FLOW_BASE)/rows.tcl
export MAKE_TRACKS = $(FLOW_BASE)/tracks.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/dtc_antenna_lags12/power.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# The pins are placed by the base's rules, from the macros as placed: no
# release's pins are kept
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export FLOW_SCAN_LIMIT = 560
export PRE_IO_PLACEMENT_TCL = $(FLOW_BASE)/pins.tcl
export FLOW_KEPT_PINS =
export PLACE_DENSITY = 0.56
export SKIP_REPORT_METRICS = 1
# Timing-driven placement repairs by its own estimates before the clock tree
# exists, so none of its buffers are kept, and the repairs after the tree
# add what the built tree still needs
export GPL_KEEP_OVERFLOW = 0
# Tie cells are shared before the cells are legalized
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/tie_share.tcl
# The resets and the scan enable are built as trees by place ahead of the design repair
export PRE_RESIZE_TCL = $(FLOW_ROOT)/flow/fanout_trees.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too. Repair waits for
# flow/post_cts.tcl, which times the ports from the built tree. Hold into the
# RAMs' inputs needs a margin at the fast corner.
# The tree takes only cells whose rising and falling delays stay within 10 ps
# of each other at the slow corner: sg13g2_buf_8 and sg13g2_buf_16 above the
# sinks, and sg13g2_buf_2 leaves, which stay within 7 ps at their 15 to 50 fF.
# The trees behind the clock gates are built first (flow/gated_trees.tcl),
# each from a pair of inverters beside its gate (flow/gate_drivers.tcl)
export FLOW_GATE_PAIRS = 1
export PRE_CTS_TCL = $(FLOW_BASE)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_size 8 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_2 -max_skew 0.1
# Leaves that drive more than 55 fF, or drive a clock gate, take
# sg13g2_buf_8 again after the tree is built (flow/clock_leaves.tcl)
export FLOW_CLOCK_LEAF_CAP = 0.055
# The RAMs' clock leaves take their input up to 0.3 ns earlier in the tree,
# which eases the RAMs' hold and their read paths (flow/memory_clocks.tcl)
export FLOW_MEMORY_CLOCK_ADVANCE = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Once timing is repaired, cells off the critical paths are sized down while
# setup keeps 0.05 ns in hand at the slow corner by the placement's estimate
export FLOW_RECOVER_MARGIN = 0.05

# GLOBAL ROUTE
# Crowded Metal2 slows the detailed router most, so it keeps the largest share free
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route.tcl
export FLOW_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.1 Metal5 0.15
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/antenna.tcl

# DETAILED ROUTE
# Decap cells break the kit's rule M1.b, so the rows are filled with fill cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISH
export USE_FILL = 0
