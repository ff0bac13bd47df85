TIMING_CHECKS := $(CHECKS_BUILD)/timing
TIMING_THREADS ?= 4
TIMING_CORNERS := slow typ fast
TIMING_BLOCKS := u_ant0 u_ant1 u_ant2 u_ant3

# The checks build nothing. They read what the flow left in build/, and a
# missing input fails them.
TIMING_DEF_$(PARTITION) ?= $(FLOW_BUILD)/$(PARTITION)/final.def
TIMING_NETLISTS_$(TOP) ?= $(FLOW_BUILD)/$(TOP)/final_timing.v $(FLOW_BUILD)/$(PARTITION)/final_timing.v
TIMING_SPEF_DIR_$(PARTITION) ?= $(FLOW_BUILD)/$(PARTITION)
TIMING_SPEF_DIR_$(TOP) ?= $(FLOW_BUILD)/$(TOP)

# The flow's extraction at each corner
TIMING_SPEF_slow := final.slow.spef
TIMING_SPEF_typ := final.spef
TIMING_SPEF_fast := final.fast.spef

# A RAM that both levels hold (the derivative's 256x64) is read once
TIMING_TOP_MACROS = $(filter-out $($(PARTITION)_MACROS),$($(TOP)_MACROS))
TIMING_LEFS := $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) \
  $(foreach macro,$($(PARTITION)_MACROS) $(TIMING_TOP_MACROS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)

# $(call timing_libs,CORNER,MACROS)
timing_libs = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_$(FLOW_CORNER_$(1)).lib \
  $(foreach macro,$(2),$(FLOW_SRAM_DIR)/lib/$(macro)_$(FLOW_SRAM_CORNER_$(1)).lib)

# $(call timing_design,LEVEL,MODE,CORNER): the session's inputs. The top is
# linked from both levels' netlists, with each partition's wires read below
# its instance.
timing_design = TIMING_LEFS="$(TIMING_LEFS)" \
  TIMING_LIBS="$(call timing_libs,$(3),$($(PARTITION)_MACROS) $(if $(filter $(TOP),$(1)),$(TIMING_TOP_MACROS)))" \
  TIMING_SDC=constraints/$(1)_$(2).sdc \
  TIMING_SPEF=$(TIMING_SPEF_DIR_$(1))/$(TIMING_SPEF_$(3)) \
  $(if $(filter $(TOP),$(1)), \
    TIMING_TOP=$(TOP) \
    TIMING_NETLISTS="$(TIMING_NETLISTS_$(TOP))" \
    TIMING_BLOCK_SPEFS="$(foreach block,$(TIMING_BLOCKS),$(block) $(TIMING_SPEF_DIR_$(PARTITION))/$(TIMING_SPEF_$(3)))", \
    TIMING_DEF=$(TIMING_DEF_$(PARTITION))) \
  TIMING_THREADS=$(TIMING_THREADS) PNR_EXE=$(PNR_EXE)

# CLOCK TREE MEASURES
# The lane clock from its sample-clock port in each functional mode, and from
# scan_clk in shift, at every corner. At the top the partitions are timed
# flat, so their registers and memory clock pins are sinks of the same tree.
# The partition alone, from its lane_clk port, is reported for information.
# Insertion, distortion and mode matching are judged in the functional modes,
# the skew over every sink in all three.
CLOCK_MODES := func_a func_b shift
CLOCK_FUNCTION_MODES := func_a func_b
CLOCK_ROOT_func_a := clk_a
CLOCK_ROOT_func_b := clk_b
CLOCK_ROOT_shift := scan_clk
# Limits of the plan's clock tree, in ns
CLOCK_LIMITS := --insertion 5.1 --skew 0.6 --matching 0.150 --duty 0.060 --duty-corner slow

clock_inputs_$(TOP) = CLOCK_NAME=lane_clk CLOCK_ROOT=$(CLOCK_ROOT_$(1)) CLOCK_BOUNDARY_PINS="$(TIMING_BLOCKS:=/lane_clk)" \
  $(if $(filter $(1),$(CLOCK_FUNCTION_MODES)),CLOCK_ADC_PORTS="adc_data* adc_ovr* adc_ref_data* adc_ref_ovr" CLOCK_ADC_INSTANCE=u_adc_capture)
# The partition's shift constraints name the clock at its pin scan_clk
clock_inputs_$(PARTITION) = CLOCK_NAME=$(if $(filter shift,$(1)),scan_clk,lane_clk) CLOCK_ROOT=lane_clk

# A session that fails leaves no table, and the summary fails on the missing
# table, so that every session runs and is reported.
# $(1) level, $(2) mode, $(3) corner
define clock_session
.PHONY: clock-session-$(1)-$(2)-$(3)
clock-session-$(1)-$(2)-$(3):
	$(call timing_design,$(1),$(2),$(3)) $(call clock_inputs_$(1),$(2)) \
	TIMING_DAMAGE=$(CLOCK_DAMAGE) \
	  tools/timing_session.sh scripts/clock_measures.tcl $(CLOCK_OUT)/$(1).$(2).$(3) || true
endef

CLOCK_OUT ?= $(TIMING_CHECKS)/clock
CLOCK_DAMAGE ?=
$(foreach level,$(TOP) $(PARTITION),$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(TIMING_CORNERS), \
  $(eval $(call clock_session,$(level),$(mode),$(corner))))))

.PHONY: clock-measures clock-measures-$(TOP) clock-measures-$(PARTITION)
clock-measures: clock-measures-$(PARTITION) clock-measures-$(TOP)

clock-measures-$(TOP): $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(TIMING_CORNERS),clock-session-$(TOP)-$(mode)-$(corner)))
	mkdir -p $(CLOCK_OUT)
	$(PYTHON) scripts/timing_table.py clock --dir $(CLOCK_OUT) --level $(TOP) \
	  --blocks $(TIMING_BLOCKS) --modes $(CLOCK_MODES) --function-modes $(CLOCK_FUNCTION_MODES) \
	  --corners $(TIMING_CORNERS) $(CLOCK_LIMITS) \
	  > $(CLOCK_OUT)/$(TOP).txt; status=$$?; cat $(CLOCK_OUT)/$(TOP).txt; exit $$status

clock-measures-$(PARTITION): $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(TIMING_CORNERS),clock-session-$(PARTITION)-$(mode)-$(corner)))
	mkdir -p $(CLOCK_OUT)
	$(PYTHON) scripts/timing_table.py clock --dir $(CLOCK_OUT) --level $(PARTITION) \
	  --modes $(CLOCK_MODES) --function-modes $(CLOCK_FUNCTION_MODES) --corners $(TIMING_CORNERS) \
	  > $(CLOCK_OUT)/$(PARTITION).txt; status=$$?; cat $(CLOCK_OUT)/$(PARTITION).txt; exit $$status

# FLAT TIMING
# Both levels' netlists and wires in one session for each mode and corner,
# with the top's sign-off constraints
FLAT_MODES := func_a func_b shift
FLAT_CORNERS := slow fast
FLAT_OUT ?= $(TIMING_CHECKS)/flat
FLAT_DAMAGE ?=

define flat_session
.PHONY: flat-session-$(1)-$(2)
flat-session-$(1)-$(2):
	$(call timing_design,$(TOP),$(1),$(2)) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_DAMAGE=$(FLAT_DAMAGE) \
	  tools/timing_session.sh scripts/flat_timing.tcl $(FLAT_OUT)/$(1).$(2) || true
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

.PHONY: flat-timing
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-session-$(mode)-$(corner)))
	mkdir -p $(FLAT_OUT)
	$(PYTHON) scripts/timing_table.py flat --dir $(FLAT_OUT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  > $(FLAT_OUT)/flat_timing.txt; status=$$?; cat $(FLAT_OUT)/flat_timing.txt; exit $$status

# CHECKS ON BAD INPUTS
# Each bad input of tests/cases/timing_checks, and each missing or damaged
# file planted here, must fail its check with the failure that it was made
# for, which the check's run on the good inputs must not show:
# $(call timing_expect_failure,NAME,TARGET AND SETTINGS,TEXT,GOOD RUN)
TIMING_FAULTS := $(TIMING_CHECKS)/faults
TIMING_CASES := tests/cases/timing_checks
timing_make = $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST))

timing_expect_failure = \
  if $(timing_make) $(2) > $(TIMING_FAULTS)/$(1).log 2>&1; then \
    echo "$(1): the check passed a bad input"; exit 1; \
  fi; \
  grep -q '$(strip $(3))' $(TIMING_FAULTS)/$(1).log \
    || { echo "$(1): the check failed without '$(strip $(3))'"; exit 1; }; \
  ! grep -q '$(strip $(3))' $(TIMING_FAULTS)/$(strip $(4)).log \
    || { echo "$(1): the good inputs fail with '$(strip $(3))' too"; exit 1; }; \
  echo "$(1): fails as it must"

.PHONY: test-clock-measures-$(PARTITION) test-clock-measures-$(TOP) test-flat-timing
test-clock-measures-$(PARTITION):
	rm -rf $(TIMING_FAULTS)/$(PARTITION)_*
	mkdir -p $(TIMING_FAULTS)
	$(timing_make) clock-measures-$(PARTITION) CLOCK_OUT=$(TIMING_FAULTS)/$(PARTITION)_good \
	  > $(TIMING_FAULTS)/$(PARTITION)_good.log 2>&1 || true
	@$(call timing_expect_failure,$(PARTITION)_missing_layout,clock-measures-$(PARTITION) \
	  CLOCK_OUT=$(TIMING_FAULTS)/$(PARTITION)_missing_layout TIMING_DEF_$(PARTITION)=$(TIMING_FAULTS)/none.def, \
	  missing input,$(PARTITION)_good)
	@$(call timing_expect_failure,$(PARTITION)_stopped_clock,clock-measures-$(PARTITION) \
	  CLOCK_OUT=$(TIMING_FAULTS)/$(PARTITION)_stopped_clock CLOCK_DAMAGE=$(TIMING_CASES)/stopped_partition_clock.tcl, \
	  has no late r arrival,$(PARTITION)_good)
	cp -r $(TIMING_FAULTS)/$(PARTITION)_good $(TIMING_FAULTS)/$(PARTITION)_cut_row
	sed -i '3s/\t[^\t]*$$//' $(TIMING_FAULTS)/$(PARTITION)_cut_row/$(PARTITION).func_b.typ.tsv
	@$(call timing_expect_failure,$(PARTITION)_cut_row,-o clock-session-$(PARTITION)-func_b-typ clock-measures-$(PARTITION) \
	  CLOCK_OUT=$(TIMING_FAULTS)/$(PARTITION)_cut_row,7 fields,$(PARTITION)_good)
	@echo "test-clock-measures-$(PARTITION): every bad input fails the check"

test-clock-measures-$(TOP):
	rm -rf $(TIMING_FAULTS)/$(TOP)_*
	mkdir -p $(TIMING_FAULTS)
	$(timing_make) clock-measures-$(TOP) CLOCK_OUT=$(TIMING_FAULTS)/$(TOP)_good \
	  > $(TIMING_FAULTS)/$(TOP)_good.log 2>&1 || true
	@$(call timing_expect_failure,$(TOP)_late_switch,clock-measures-$(TOP) \
	  CLOCK_OUT=$(TIMING_FAULTS)/$(TOP)_late_switch CLOCK_DAMAGE=$(TIMING_CASES)/late_switch.tcl, \
	  FAIL func_a slow: insertion,$(TOP)_good)
	@$(call timing_expect_failure,$(TOP)_slow_branch,clock-measures-$(TOP) \
	  CLOCK_OUT=$(TIMING_FAULTS)/$(TOP)_slow_branch CLOCK_DAMAGE=$(TIMING_CASES)/slow_partition_branch.tcl, \
	  FAIL func_a slow: skew,$(TOP)_good)
	@$(call timing_expect_failure,$(TOP)_early_memory,clock-measures-$(TOP) \
	  CLOCK_OUT=$(TIMING_FAULTS)/$(TOP)_early_memory CLOCK_DAMAGE=$(TIMING_CASES)/early_memory.tcl, \
	  FAIL func_a slow: skew .* over every sink. from u_lane_bus.g_history.0..u_ram.u_macro/A_CLK (memory),$(TOP)_good)
	@$(call timing_expect_failure,$(TOP)_late_b_side,clock-measures-$(TOP) \
	  CLOCK_OUT=$(TIMING_FAULTS)/$(TOP)_late_b_side CLOCK_DAMAGE=$(TIMING_CASES)/late_b_side.tcl, \
	  FAIL slow: mode matching,$(TOP)_good)
# The bad input is told by the size of its distortion, some 600 ps
	@$(call timing_expect_failure,$(TOP)_uneven_edges,clock-measures-$(TOP) \
	  CLOCK_OUT=$(TIMING_FAULTS)/$(TOP)_uneven_edges CLOCK_DAMAGE=$(TIMING_CASES)/uneven_edges.tcl, \
	  FAIL func_a slow: duty-cycle distortion [5-9][0-9][0-9] ps,$(TOP)_good)
	@$(call timing_expect_failure,$(TOP)_missing_wires,clock-measures-$(TOP) \
	  CLOCK_OUT=$(TIMING_FAULTS)/$(TOP)_missing_wires TIMING_SPEF_DIR_$(PARTITION)=$(TIMING_FAULTS)/none, \
	  missing input,$(TOP)_good)
	@echo "test-clock-measures-$(TOP): every bad input fails the check"

test-flat-timing:
	rm -rf $(TIMING_FAULTS)/flat_*
	mkdir -p $(TIMING_FAULTS)
	$(timing_make) flat-timing FLAT_OUT=$(TIMING_FAULTS)/flat_good > $(TIMING_FAULTS)/flat_good.log 2>&1 || true
	@$(call timing_expect_failure,flat_slow_load_strobe,flat-timing \
	  FLAT_OUT=$(TIMING_FAULTS)/flat_slow_load_strobe FLAT_DAMAGE=$(TIMING_CASES)/slow_load_strobe.tcl, \
	  FAIL func_a slow: setup -,flat_good)
	@$(call timing_expect_failure,flat_uneven_edges,flat-timing \
	  FLAT_OUT=$(TIMING_FAULTS)/flat_uneven_edges FLAT_DAMAGE=$(TIMING_CASES)/uneven_edges.tcl, \
	  pulse width -,flat_good)
	@$(call timing_expect_failure,flat_stray_warning,flat-timing \
	  FLAT_OUT=$(TIMING_FAULTS)/flat_stray_warning FLAT_DAMAGE=$(TIMING_CASES)/stray_warning.tcl, \
	  the session warned,flat_good)
	@$(call timing_expect_failure,flat_missing_partition,flat-timing \
	  FLAT_OUT=$(TIMING_FAULTS)/flat_missing_partition TIMING_NETLISTS_$(TOP)=$(FLOW_BUILD)/$(TOP)/final_timing.v, \
	  $(PARTITION) not found,flat_good)
	@$(call timing_expect_failure,flat_missing_wires,flat-timing \
	  FLAT_OUT=$(TIMING_FAULTS)/flat_missing_wires TIMING_SPEF_DIR_$(TOP)=$(TIMING_FAULTS)/none, \
	  missing input,flat_good)
	@echo "test-flat-timing: every bad input fails the check"

# CELL CENSUS
# The routed layouts' cells by cause, against the plan's first estimates
CENSUS_OUT ?= $(CHECKS_BUILD)/cell_census.txt
CELL_ESTIMATE_dtc_antenna := 17000
CELL_ESTIMATE_cresco_dtc := 11000
CELL_ESTIMATE_dtc_antenna_lags12 := 17700
CELL_ESTIMATE_cresco_dtc_lags12 := 12800

.PHONY: cell-census
cell-census:
	mkdir -p $(dir $(CENSUS_OUT))
	$(PYTHON) scripts/cell_census.py --def $(PARTITION) $(FLOW_BUILD)/$(PARTITION)/final.def \
	  --def $(TOP) $(FLOW_BUILD)/$(TOP)/final.def \
	  --macros $(PARTITION) $($(PARTITION)_MACROS) $($(TOP)_MACROS) \
	  --estimate $(PARTITION) $(CELL_ESTIMATE_$(PARTITION)) --estimate $(TOP) $(CELL_ESTIMATE_$(TOP)) > $(CENSUS_OUT)
	cat $(CENSUS_OUT)
