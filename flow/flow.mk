FLOW_THREADS ?= 8
FLOW_BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_TECH_LEF := $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef
FLOW_CELL_LEF := $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
FLOW_CELL_SLOW := $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

include tools/tools.mk

# KEYS
# Every stage depends on a key, a digest of its inputs' content, and never on
# an input's date: $(call flow_key,KEY,FILES,WORDS) rewrites KEY only when the
# digest changes
flow_key = @flow/stamp.sh $(1) $(2) -- $(3)

# FINAL NETLIST FOR EQUIVALENCE
# The finish step leaves fill, decap and antenna diodes out of the routed
# netlist. They are taken off anyway, since they carry no logic. The top's
# spare cells (spare_*, their own tie cells among them) drive nothing, and
# their flops are clocked by a constant. The tie cells of the logic stay.
EQUIVALENCE_FINAL_CELLS := sg13g2_fill_.* sg13g2_decap_.* sg13g2_antennanp
EQUIVALENCE_FINAL_INSTANCES := spare_.*

# LEVELS
dtc_antenna_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
dtc_antenna_BLOCKS :=
dtc_antenna_CLOCK_PORTS := lane_clk

cresco_dtc_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
cresco_dtc_BLOCKS := dtc_antenna
cresco_dtc_CLOCK_PORTS := clk_a clk_b clk_hk scan_clk

# The twelve-lag derivative: its dump store stands on a 256x64
dtc_antenna_lags12_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
dtc_antenna_lags12_BLOCKS :=
dtc_antenna_lags12_CLOCK_PORTS := lane_clk

cresco_dtc_lags12_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
cresco_dtc_lags12_BLOCKS := dtc_antenna_lags12
cresco_dtc_lags12_CLOCK_PORTS := clk_a clk_b clk_hk scan_clk

FLOW_LEVELS := dtc_antenna cresco_dtc dtc_antenna_lags12 cresco_dtc_lags12

# The flow's own hooks and steps, shared by both levels
FLOW_PLACE_SCRIPTS := flow/scan_swap.tcl flow/scan_stitch.tcl flow/placed.tcl flow/tie_share.tcl flow/spare_cells.tcl flow/fanout_trees.tcl

# The RTL of each level is the file list of its design description
flow_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# $(1) level
define flow_level
$(1)_BUILD := $(FLOW_BUILD)/$(1)
$(1)_RTL = $$(call flow_rtl,$(1))
$(1)_FLOW_SDC := constraints/$(1)_flow.sdc
$(1)_CONSTRAINTS = $$(sort $$($(1)_FLOW_SDC) $$(wildcard constraints/*.tcl constraints/$(1)/*))
$(1)_BLOCK_VIEWS = $$(foreach block,$$($(1)_BLOCKS),$(FLOW_BUILD)/$$(block)/$$(block).lef \
  $$(foreach corner,slow typ fast,$(FLOW_BUILD)/$$(block)/$$(block)_$$(corner).lib))
$(1)_LEFS = $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $$(foreach macro,$$($(1)_MACROS),$(FLOW_SRAM_DIR)/lef/$$(macro).lef) \
  $$(foreach block,$$($(1)_BLOCKS),$(FLOW_BUILD)/$$(block)/$$(block).lef)
$(1)_SLOW_LIBS = $(FLOW_CELL_SLOW) $$(foreach macro,$$($(1)_MACROS),$(FLOW_SRAM_DIR)/lib/$$(macro)_slow_1p08V_125C.lib) \
  $$(foreach block,$$($(1)_BLOCKS),$(FLOW_BUILD)/$$(block)/$$(block)_slow.lib)
$(1)_ORFS := $(FLOW_BUILD)/$(1)/orfs
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_ROOT=$(CURDIR) \
  FLOW_LEVEL_BUILD=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC=$(CURDIR)/$$($(1)_FLOW_SDC) \
  OPENROAD_EXE=$(PNR_EXE) \
  -o $(CURDIR)/$$($(1)_RESULTS)/1_2_yosys.v \
  -o $(CURDIR)/$$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: synth-$(1) place-$(1) early-$(1) check-floorplan-$(1) picture-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/synth.v
place-$(1): $(FLOW_BUILD)/$(1)/placed.checked

# SYNTHESIS
$(FLOW_BUILD)/$(1)/synth.key: FORCE $$($(1)_BLOCK_VIEWS)
	$$(call flow_key,$$@,$$($(1)_RTL) $$($(1)_CONSTRAINTS) tools/synth.tcl $$($(1)_BLOCK_VIEWS), \
	  $$(TOOLS_VERSIONS) $$($(1)_SLOW_LIBS) $$($(1)_LEFS))

$(call tools_synthesis,$(1))

# FLOORPLAN AND PLACEMENT
# The outline comes first, then the stock flow runs from the copied netlist
# through detailed placement, with the hooks of flow/ and flow/LEVEL/ at its
# stages, and flow/placed.tcl writes the placed design and its figures
$(FLOW_BUILD)/$(1)/place.key: FORCE $(FLOW_BUILD)/$(1)/synth.v $$($(1)_BLOCK_VIEWS)
	$$(call flow_key,$$@,$(FLOW_BUILD)/$(1)/synth.v $$($(1)_CONSTRAINTS) $(FLOW_PLACE_SCRIPTS) \
	  $$(sort $$(wildcard flow/$(1)/*)) $$($(1)_BLOCK_VIEWS),$$(TOOLS_VERSIONS))

$(FLOW_BUILD)/$(1)/placed.def: $(FLOW_BUILD)/$(1)/place.key
	rm -rf $$($(1)_ORFS) $(FLOW_BUILD)/$(1)/placed.*
	mkdir -p $$($(1)_RESULTS)
	cp $(FLOW_BUILD)/$(1)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_FLOW_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth.v FLOW_LEFS="$$($(1)_LEFS)" FLOW_LIBS="$$($(1)_SLOW_LIBS)" \
	FLOW_OUTLINE=$(FLOW_BUILD)/$(1)/outline.mk FLOW_TOP=$(1) \
	  $$(call tools_pnr,flow/$(1)/outline.tcl,$(FLOW_BUILD)/$(1)/outline.log) \
	  || { tail -20 $(FLOW_BUILD)/$(1)/outline.log; exit 1; }
	cat $(FLOW_BUILD)/$(1)/outline.mk
	/usr/bin/time -f 'place-$(1): %e s, %M kB' $$($(1)_ORFS_MAKE) place
	$$($(1)_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=placed \
	  FLOW_PLACED=$(CURDIR)/$(FLOW_BUILD)/$(1)/placed > /dev/null
	test -f $(FLOW_BUILD)/$(1)/placed.def
	cat $(FLOW_BUILD)/$(1)/placed.summary

$(FLOW_BUILD)/$(1)/placed.v $(FLOW_BUILD)/$(1)/placed.odb: $(FLOW_BUILD)/$(1)/placed.def

# The placed design must have every endpoint constrained, every constraint
# matching an object, legal macros and every supply pin on the grid
$(FLOW_BUILD)/$(1)/check.key: FORCE $(FLOW_BUILD)/$(1)/placed.def
	$$(call flow_key,$$@,$(FLOW_BUILD)/$(1)/placed.def $$($(1)_CONSTRAINTS) flow/check_placed.tcl,$$(TOOLS_VERSIONS))

$(FLOW_BUILD)/$(1)/placed.checked: $(FLOW_BUILD)/$(1)/check.key
	rm -f $$@
	$$($(1)_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  FLOW_CHECK_SDC=$(CURDIR)/$$($(1)_FLOW_SDC) FLOW_CHECK_PASS=$(CURDIR)/$$@ > $(FLOW_BUILD)/$(1)/check_placed.log 2>&1 || true
	grep -E '^(check|FAIL)' $(FLOW_BUILD)/$(1)/check_placed.log || true
	test -f $$@

# EQUIVALENCE
$(FLOW_BUILD)/$(1)/equivalence.key: FORCE $(FLOW_BUILD)/$(1)/placed.def
	$$(call flow_key,$$@,$(FLOW_BUILD)/$(1)/placed.v $(FLOW_BUILD)/$(1)/synth.v $$($(1)_RTL) \
	  tools/equivalence.sh tools/strip_ports.py scripts/strip_cells.py $$($(1)_BLOCK_VIEWS),$$(TOOLS_VERSIONS) $$($(1)_SLOW_LIBS))

$(call tools_equivalence,$(1),equivalence-$(1),$(FLOW_BUILD)/$(1)/placed.v,equivalence,$(FLOW_BUILD)/$(1)/equivalence.key)

# The final netlist, as a sign-off script, reads what the flow left and
# builds nothing
$(FLOW_BUILD)/$(1)/equivalence_final.key: FORCE
	$$(call flow_key,$$@,$(FLOW_BUILD)/$(1)/final.v $(FLOW_BUILD)/$(1)/synth.v $$($(1)_RTL) \
	  tools/equivalence.sh tools/strip_ports.py scripts/strip_cells.py $$($(1)_BLOCK_VIEWS), \
	  $$(TOOLS_VERSIONS) $$($(1)_SLOW_LIBS) $(EQUIVALENCE_FINAL_CELLS) $(EQUIVALENCE_FINAL_INSTANCES))

$(call tools_equivalence,$(1),equivalence-final-$(1),$(FLOW_BUILD)/$(1)/final.v,equivalence_final, \
  $(FLOW_BUILD)/$(1)/equivalence_final.key,$(EQUIVALENCE_FINAL_CELLS),$(EQUIVALENCE_FINAL_INSTANCES))

# CHECKS
check-floorplan-$(1): $(FLOW_BUILD)/$(1)/placed.def
	FLOW_LEFS="$$($(1)_LEFS)" FLOW_DEF=$(FLOW_BUILD)/$(1)/placed.def FLOW_CONFIG=flow/$(1)/config.mk \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-final-$(1): $(FLOW_BUILD)/$(1)/final.def
	FLOW_LEFS="$$($(1)_LEFS)" FLOW_DEF=$(FLOW_BUILD)/$(1)/final.def FLOW_CONFIG=flow/$(1)/config.mk \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl

early-$(1): $(FLOW_BUILD)/$(1)/placed.def
	signoff run signoff/$(1).toml --early $(FLOW_BUILD)/$(1)/placed.def

# PICTURE
picture-$(1): $(FLOW_BUILD)/$(1)/placed.def
	mkdir -p doc/images
	FLOW_LEFS="$$($(1)_LEFS)" FLOW_DEF=$(FLOW_BUILD)/$(1)/placed.def FLOW_IMAGE=doc/images/$(1)_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1
	grep picture: $(FLOW_BUILD)/$(1)/picture.log
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

include flow/route.mk
include flow/release.mk

# CHECKS ON BAD INPUTS
# Each bad input of tests/cases/flow_checks must make its check fail, with the
# failure that it was made for: $(call flow_expect_failure,NAME,COMMAND,TEXT)
flow_expect_failure = \
  if $(2) > $(FLOW_BUILD)/flow_checks/$(1).log 2>&1 && ! grep -q '^FAIL' $(FLOW_BUILD)/flow_checks/$(1).log; then \
    echo "$(1): the check passed a bad input"; exit 1; \
  fi; \
  grep -q '$(3)' $(FLOW_BUILD)/flow_checks/$(1).log \
    || { echo "$(1): the check failed without '$(3)'"; exit 1; }; \
  echo "$(1): fails as it must"

flow_check_placed = $(dtc_antenna_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl \
  RUN_LOG_NAME_STEM=check_$(1) FLOW_CHECK_PASS=$(CURDIR)/$(FLOW_BUILD)/flow_checks/$(1).pass

.PHONY: test-flow-checks
test-flow-checks: $(dtc_antenna_BUILD)/placed.def
	rm -rf $(FLOW_BUILD)/flow_checks
	mkdir -p $(FLOW_BUILD)/flow_checks
	@$(call flow_expect_failure,unmatched_constraint,$(call flow_check_placed,unmatched_constraint) \
	  FLOW_CHECK_SDC=$(CURDIR)/tests/cases/flow_checks/unmatched_constraint.sdc,constraint matches nothing)
	@$(call flow_expect_failure,unconstrained_endpoint,$(call flow_check_placed,unconstrained_endpoint) \
	  FLOW_CHECK_SDC=$(CURDIR)/tests/cases/flow_checks/unconstrained_endpoint.sdc,unconstrained endpoints)
	@$(call flow_expect_failure,illegal_macro,$(call flow_check_placed,illegal_macro) \
	  FLOW_CHECK_SDC=$(CURDIR)/$(dtc_antenna_FLOW_SDC) \
	  FLOW_CHECK_DAMAGE=$(CURDIR)/tests/cases/flow_checks/illegal_macro.tcl,macro .* overlaps)
	@$(call flow_expect_failure,open_supply,$(call flow_check_placed,open_supply) \
	  FLOW_CHECK_SDC=$(CURDIR)/$(dtc_antenna_FLOW_SDC) \
	  FLOW_CHECK_DAMAGE=$(CURDIR)/tests/cases/flow_checks/open_supply.tcl,supply pin .* is not on)
	@$(call flow_expect_failure,bad_floorplan,FLOW_LEFS="$(dtc_antenna_LEFS)" \
	  FLOW_DEF=$(dtc_antenna_BUILD)/placed.def FLOW_CONFIG=flow/dtc_antenna/config.mk \
	  FLOW_CHECK_DAMAGE=tests/cases/flow_checks/bad_floorplan.tcl \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl,flops. over 560)

# The top's own floorplan check on its bad input, outside CI since CI places
# the partition alone
.PHONY: test-flow-checks-cresco_dtc
test-flow-checks-cresco_dtc: $(cresco_dtc_BUILD)/placed.def
	mkdir -p $(FLOW_BUILD)/flow_checks
	@$(call flow_expect_failure,bad_top_floorplan,FLOW_LEFS="$(cresco_dtc_LEFS)" \
	  FLOW_DEF=$(cresco_dtc_BUILD)/placed.def FLOW_CONFIG=flow/cresco_dtc/config.mk \
	  FLOW_CHECK_DAMAGE=tests/cases/flow_checks/bad_top_floorplan.tcl \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl,clock gates are not mirror images)

# The final netlist's equivalence must fail on a copy of the top's netlist
# whose SCRATCH bit 5 takes a constant low, which a register read shows
EQUIVALENCE_FAULTS := $(FLOW_BUILD)/checks/equivalence_faults

.PHONY: test-equivalence-final
test-equivalence-final:
	rm -rf $(EQUIVALENCE_FAULTS)
	mkdir -p $(FLOW_BUILD)/flow_checks
	mkdir -p $(EQUIVALENCE_FAULTS)/cresco_dtc $(EQUIVALENCE_FAULTS)/dtc_antenna
	cp -r $(cresco_dtc_BUILD)/synth.v $(cresco_dtc_BUILD)/synth_stages $(EQUIVALENCE_FAULTS)/cresco_dtc/
	cp $(cresco_dtc_BLOCK_VIEWS) $(EQUIVALENCE_FAULTS)/dtc_antenna/
	$(PYTHON) tests/faults/netlist_fault.py tie-low $(cresco_dtc_BUILD)/final.v $(EQUIVALENCE_FAULTS)/cresco_dtc/final.v \
	  --instances 'u_reg_port.scratch?5?*' --pin D
	@$(call flow_expect_failure,scratch_tied_low,$(MAKE) --no-print-directory equivalence-final-cresco_dtc \
	  FLOW_BUILD=$(EQUIVALENCE_FAULTS),cresco_dtc .* ended with 1)

# CI
# Each product's partition through placement, its equivalence to the RTL, its
# floorplan and scan targets, and the checks on their bad inputs
.PHONY: ci-flow
ci-flow: place-dtc_antenna equivalence-dtc_antenna check-floorplan-dtc_antenna test-flow-checks \
  place-dtc_antenna_lags12 equivalence-dtc_antenna_lags12 check-floorplan-dtc_antenna_lags12

.PHONY: FORCE
FORCE:
