export DESIGN_NAME = cresco_dtc
export PLATFORM = ihp-sg13g2
export NUM_CORES = $(FLOW_THREADS)
export WORK_HOME = $(FLOW_LEVEL_BUILD)/orfs

FLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_PARTITION = $(FLOW_LEVEL_BUILD)/../dtc_antenna/dtc_antenna
FLOW_PARTITION_GDS = $(FLOW_LEVEL_BUILD)/../dtc_antenna/final.gds

# INPUTS
# Synthesis runs ahead of the flow, whose first stage reads its netlist; the
# partitions enter by their abstract and timing views
export VERILOG_FILES = $(FLOW_LEVEL_BUILD)/synth.v
export SDC_FILE = $(FLOW_SDC)
export ADDITIONAL_LEFS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lef/$(macro).lef) $(FLOW_PARTITION).lef
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lib/$(macro)_slow_1p08V_125C.lib) $(FLOW_PARTITION)_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib) $(FLOW_PARTITION)_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/lib/$(macro)_typ_1p20V_25C.lib) $(FLOW_PARTITION)_typ.lib
export ADDITIONAL_GDS = $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM)/gds/$(macro).gds)
export CORNERS = slow fast

# FLOORPLAN
# The outline follows from the partition's size by flow/cresco_dtc/outline.tcl
include $(FLOW_LEVEL_BUILD)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
# The clock switch's registers make the lane clock and are not scanned
export FLOW_SCAN_EXCLUDE = u_clock_switch.*
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/cresco_dtc/macros.tcl
export MACRO_PLACE_HALO = 2.88 3.78
export TAPCELL_TCL = $(FLOW_ROOT)/flow/cresco_dtc/rows.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/cresco_dtc/power.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
# Before the first placement the clock switch is fixed beside its pins and
# the top's cells are held to regions by their data flow
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/cresco_dtc/groups.tcl
export FLOW_AREA_PER_PERIOD = 0.3
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export FLOW_SCAN_LIMIT = 560
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/cresco_dtc/pins.tcl
# Release 1.2 keeps release 1.1's pins, so that it drops in where release 1.1 stood
export FLOW_KEPT_PINS = $(FLOW_ROOT)/flow/cresco_dtc/release_pins.txt
# The port registers stand at their pins, so ports need no buffer of their own
export DONT_BUFFER_PORTS = 1
# Once the pins stand, the port registers are fixed beside them. Buffers made
# inside global placement would join no region, so the placer only weights
# nets by timing, and the regions are taken off before the repairs.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/cresco_dtc/port_rows.tcl
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/cresco_dtc/ungroup.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/cresco_dtc/repair.tcl
# The resets and the scan enable are built as trees by place ahead of the design repair
export PRE_RESIZE_TCL = $(FLOW_ROOT)/flow/fanout_trees.tcl
# The spare cells' groups go in, and the tie cells are shared, before the
# cells are legalized
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/cresco_dtc/detail_place.tcl
# Long band wires came out of extraction up to 14% over the load that the
# repairs had allowed, so they keep a fifth of every limit in hand
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The lane clock's trunk runs from its test mux north in the central channel
# to the middle of the partition array, built by flow/cresco_dtc/clock_trunk.tcl,
# which also fixes the switch's register buffers as mirror images and hands
# the tool the nets below the trunk. The tree balances each partition pin by
# the insertion delay of the partition's timing view. The kit's fanout limit
# of 8 binds the leaves. Repair waits for the hook after the tree, which
# swaps duty-cycle chains, balances the tree, times the ports from the built
# tree and puts diodes at the partitions' pins.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cresco_dtc/clock_trunk.tcl
# The trees take only the strong buffers and inverters, whose rising and
# falling delays stay within 10 ps of each other at the slow corner; the
# leaves stay sg13g2_buf_8, and inverters in pairs pay each other back
export CTS_ARGS = -sink_clustering_size 8 -repair_clock_nets -buf_list {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
# The gated trees' leaves that drive under 60 fF take sg13g2_inv_4 after the
# tree is built (flow/cresco_dtc/gated_leaves.tcl)
export FLOW_GATED_LEAF_CAP = 0.060
# Each clock gate drives a pair of inverters, which gives back the high phase
# that the gate takes (flow/gate_drivers.tcl), since the trunk's inverters
# no longer widen it
export FLOW_GATE_PAIRS = 1
# A partition pin counts with its registers' range and its own signed
# distortion from the partition's slow timing view, scaled by the 5% late
# derate that the view leaves out. The skew and spread take the 50 latest and
# earliest sinks.
export FLOW_CLOCK_VIEW_DERATE = 1.05
export FLOW_CLOCK_TAIL = 50
# Each partition pin takes up to six sg13g2_buf_8 stages beside it, which
# bring its latest registers up to the top's latest, and so does a RAM clock
# pin of the top that comes before the earliest register
# (flow/cresco_dtc/partition_delay.tcl)
export FLOW_PARTITION_DELAY_CELL = sg13g2_buf_8
export FLOW_PARTITION_DELAY_STAGES = 6
# Chains of sg13g2_buf_8 that widen the high phase by more than 40 ps take
# sg13g2_buf_4 stages, and the reverse where it is narrowed by more than
# 25 ps (flow/cresco_dtc/duty_chains.tcl); no swap may take the skew
# 20 ps over its start
export FLOW_DUTY_TARGET = 0.040
export FLOW_DUTY_SKEW_GROWTH = 0.020
# The balance (flow/cresco_dtc/clock_balance.tcl) stops below 0.30 ns
# of skew or when no single change gains 3 ps; a change may not take a
# sink's distortion over 30 ps nor a tree pin's slew over 0.25 ns
export FLOW_BALANCE_SKEW = 0.30
export FLOW_BALANCE_DUTY = 0.030
export FLOW_BALANCE_SLEW = 0.25
export FLOW_BALANCE_GAIN = 0.003
export FLOW_BALANCE_ROUNDS = 60
export FLOW_BALANCE_PATHS = 4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cresco_dtc/post_cts.tcl
# Hold is repaired with 0.05 ns in hand, and 0.1 ns at the RAMs' inputs by a
# further uncertainty at their clock pins in the flow's constraints
export HOLD_SLACK_MARGIN = 0.05
# Setup is repaired with 0.3 ns in hand after the tree, since the gated
# branches of the top come up to 1 ns late and the global route then finds
# longer wires in the band than placement estimated
export SETUP_SLACK_MARGIN = 0.3

# GLOBAL ROUTE
# The top keeps the platform's own adjustment on every layer. The
# partition's larger Metal2 and Metal3 adjustments only shorten its detailed
# route, and here they took half the tracks of the channels and strips.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route.tcl
# On the global routes hold is repaired only where it fails
export FLOW_GRT_HOLD_MARGIN = -0.001
export FLOW_LAYER_ADJUSTMENTS = Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05 TopMetal1 0.05
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/antenna.tcl

# DETAILED ROUTE
# Decap cells break the kit's rule M1.b, so the rows are filled with fill cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO
# Besides the clock network, the macros and the fixed cells, the ECO leaves
# the clock switch and the clocks' test muxes as they are
export FLOW_ECO_HELD_CELLS = u_clock_switch.* u_lane_clock_mux.* u_hk_clock_mux.*

# FINISH
# The partitions' layout is merged into the GDS with the RAMs
export ADDITIONAL_GDS += $(FLOW_PARTITION_GDS)
export USE_FILL = 0
