export DESIGN_NAME = cresco_dtc
export PLATFORM = ihp-sg13g2
export NUM_CORES = $(FLOW_THREADS)
export WORK_HOME = $(FLOW_LEVEL_BUILD)/orfs

FLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_PARTITION = $(FLOW_LEVEL_BUILD)/../dtc_antenna/dtc_antenna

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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export FLOW_SCAN_LIMIT = 560
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/cresco_dtc/pins.tcl
# The port registers stand at their pins, so ports need no buffer of their own
export DONT_BUFFER_PORTS = 1
# Once the pins stand, the port registers are fixed beside them. Buffers made
# inside global placement would join no region, so the placer only weights
# nets by timing, and the regions are taken off before the repairs.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/cresco_dtc/port_rows.tcl
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/cresco_dtc/ungroup.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/cresco_dtc/repair.tcl
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1
