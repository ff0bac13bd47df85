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
export PDN_TCL = $(FLOW_ROOT)/flow/dtc_antenna/power.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export FLOW_SCAN_LIMIT = 560
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/dtc_antenna/pins.tcl
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1
