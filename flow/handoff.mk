# HAND-OFF VIEWS
# The views that chip integration takes, built from the released layouts that
# make signoff left in build/. The final stages' outputs are read here and are
# never targets, so that no layout is built again, and a missing one fails the
# key below. Nothing in build/handoff is committed.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(FLOW_BUILD)/handoff_work
HANDOFF_MODES := func_a func_b shift
HANDOFF_CORNERS := slow typ fast
# The base's views by default; the derivative's with
# HANDOFF_TOP=cresco_dtc_lags12 HANDOFF_PARTITION=dtc_antenna_lags12
HANDOFF_TOP ?= cresco_dtc
HANDOFF_PARTITION ?= dtc_antenna
HANDOFF_LEVELS := $(HANDOFF_TOP) $(HANDOFF_PARTITION)

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(FLOW_BUILD)/$(level)/,final.gds final.odb final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(route_view_spef_$(corner))))) \
  $($(HANDOFF_PARTITION)_BUILD)/$(HANDOFF_PARTITION).lef $(foreach corner,$(HANDOFF_CORNERS),$($(HANDOFF_PARTITION)_BUILD)/$(HANDOFF_PARTITION)_$(corner).lib)
HANDOFF_SCRIPTS := flow/top_abstract.tcl $($(HANDOFF_TOP)_VIEW_SCRIPT) flow/handoff_sdc.tcl flow/handoff_netlists.tcl \
  scripts/check_abstract.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(HANDOFF_TOP)_$(mode).sdc)

$(HANDOFF_WORK)/inputs.key: FORCE
	$(call flow_key,$@,$(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS),$(TOOLS_VERSIONS))

# The top's libraries at a corner, the partitions through their own views
handoff_libs = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_$(FLOW_CORNER_$(1)).lib \
  $(foreach macro,$($(HANDOFF_TOP)_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_$(FLOW_SRAM_CORNER_$(1)).lib) \
  $($(HANDOFF_PARTITION)_BUILD)/$(HANDOFF_PARTITION)_$(1).lib

# LAYOUT, NETLISTS AND WIRES OF EACH LEVEL
# GDS with the SRAMs (and at the top the partitions) merged in, the flow's
# netlist, the simulation and supply-connected netlists, and the extracted
# wires of each corner
# $(1) level
define handoff_level
$(HANDOFF)/$(1).gds: $(HANDOFF_WORK)/inputs.key
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1).v: $(HANDOFF_WORK)/inputs.key
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/$(1)/final.v $$@

$(HANDOFF)/$(1)_simulation.v $(HANDOFF)/$(1)_supplies.v &: $(HANDOFF_WORK)/inputs.key
	@mkdir -p $(HANDOFF)
	FLOW_ODB=$(FLOW_BUILD)/$(1)/final.odb FLOW_SIMULATION=$(HANDOFF)/$(1)_simulation.v FLOW_SUPPLIES=$(HANDOFF)/$(1)_supplies.v \
	  $$(call tools_pnr,flow/handoff_netlists.tcl,$(HANDOFF_WORK)/$(1)_netlists.log) \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_netlists.log; exit 1; }
	grep '^handoff_netlists' $(HANDOFF_WORK)/$(1)_netlists.log

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef): $(HANDOFF)/$(1)_%.spef: $(HANDOFF_WORK)/inputs.key
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/$(1)/$$(route_view_spef_$$*) $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# PARTITION VIEWS
# The top is timed alone through these, as the sign-off run times it
$(HANDOFF)/$(HANDOFF_PARTITION).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_PARTITION)_$(corner).lib): \
  $(HANDOFF)/%: $(HANDOFF_WORK)/inputs.key
	@mkdir -p $(HANDOFF)
	cp $($(HANDOFF_PARTITION)_BUILD)/$* $@

# ABSTRACT
# Written by the flow's own script, then held to the floorplan: pin sides,
# supply pins and the free keep-out
$(HANDOFF)/$(HANDOFF_TOP).lef: $(HANDOFF_WORK)/inputs.key
	@mkdir -p $(HANDOFF)
	FLOW_ODB=$($(HANDOFF_TOP)_BUILD)/final.odb FLOW_VIEW=$@ \
	  $(call tools_pnr,flow/top_abstract.tcl,$(HANDOFF_WORK)/abstract.log) \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	FLOW_TECH_LEF=$(FLOW_TECH_LEF) FLOW_ABSTRACT=$@ FLOW_TOP=$(HANDOFF_TOP) \
	  $(call tools_pnr,scripts/check_abstract.tcl,$(HANDOFF_WORK)/check_abstract.log) \
	  || { grep -E '^(FAIL|check_abstract)' $(HANDOFF_WORK)/check_abstract.log; rm -f $@; exit 1; }
	grep '^check_abstract' $(HANDOFF_WORK)/check_abstract.log

# CONSTRAINTS
# Each mode's SDC, read with the routed top and its wires at every corner
# once the tree is built, and written out whole: port delays as numbers
# against a register's clock pin, no sourced file and no Tcl. The script
# fails on a written line that is not plain SDC.
handoff_spef_inputs = $(foreach corner,$(HANDOFF_CORNERS),FLOW_SPEF_$(corner)=$($(HANDOFF_TOP)_BUILD)/$(route_view_spef_$(corner)))
handoff_lib_inputs = $(foreach corner,$(HANDOFF_CORNERS),FLOW_LIBS_$(corner)="$(call handoff_libs,$(corner))")
HANDOFF_SDC_DAMAGE ?=

$(HANDOFF)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_WORK)/inputs.key
	@mkdir -p $(HANDOFF)
	FLOW_CORNERS="$(HANDOFF_CORNERS)" $(handoff_lib_inputs) $(handoff_spef_inputs) \
	FLOW_ODB=$($(HANDOFF_TOP)_BUILD)/final.odb FLOW_SDC=constraints/$(HANDOFF_TOP)_$*.sdc FLOW_SDC_DAMAGE=$(HANDOFF_SDC_DAMAGE) \
	FLOW_STANDALONE=$@ FLOW_VIEW_SDC=$(HANDOFF_WORK)/$(HANDOFF_TOP)_$*_view.sdc \
	  $(call tools_pnr,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log) \
	  || { grep -E '^FAIL|ERROR' $(HANDOFF_WORK)/sdc_$*.log; tail -5 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	grep '^handoff_sdc' $(HANDOFF_WORK)/sdc_$*.log

# TIMING MODELS
# One for each mode and corner, one corner a session, from the mode's
# written constraints without their driving cells
# $(1) mode, $(2) corner
define handoff_model
$(HANDOFF)/$(HANDOFF_TOP)_$(1)_$(2).lib: $(HANDOFF)/$(HANDOFF_TOP)_$(1).sdc
	FLOW_LIBS="$(call handoff_libs,$(2))" FLOW_ODB=$($(HANDOFF_TOP)_BUILD)/final.odb \
	FLOW_SDC=$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(1)_view.sdc FLOW_SPEF=$($(HANDOFF_TOP)_BUILD)/$(route_view_spef_$(2)) \
	FLOW_CORNER=$(2) FLOW_LIBRARY=$(HANDOFF_TOP)_$(1)_$(2) FLOW_VIEW=$$@ \
	  $$(call tools_pnr,$($(HANDOFF_TOP)_VIEW_SCRIPT),$(HANDOFF_WORK)/timing_view_$(1)_$(2).log) \
	  || { tail -20 $(HANDOFF_WORK)/timing_view_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# MANIFEST
# Each file with its size, digest and contents
handoff_corner_slow := slow
handoff_corner_typ := typical
handoff_corner_fast := fast
handoff_level_$(HANDOFF_TOP) := top
handoff_level_$(HANDOFF_PARTITION) := partition
handoff_corner_names := slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, the SRAMs' views at -55 C)
handoff_about_$(HANDOFF_TOP).gds := GDS of the top with the four partitions and all 13 SRAMs merged in; the layout that the sign-off DRC and LVS read
handoff_about_$(HANDOFF_PARTITION).gds := GDS of the partition with its two SRAMs merged in; the top's GDS holds it already
handoff_about_$(HANDOFF_TOP).lef := abstract of the top: signal pins on their plan edges, VDD and VSS on the TopMetal2 straps, every layer obstructed except the 200 x 200 um keep-out at the north-east corner
handoff_about_$(HANDOFF_PARTITION).lef := abstract of the partition, for a timer that links the top alone with the partitions as cells
handoff_about_$(HANDOFF_TOP).v := the flow's final netlist of the top; the flow leaves out every physical-only cell, so it holds no fill, decap, tap or antenna cells
handoff_about_$(HANDOFF_PARTITION).v := the flow's final netlist of the partition; no fill, decap, tap or antenna cells
handoff_about_$(HANDOFF_TOP)_simulation.v := netlist of the top without fill, decap and tap cells, with the antenna diodes whose pins the SPEF names; for simulation and for timing with the SPEF
handoff_about_$(HANDOFF_PARTITION)_simulation.v := netlist of the partition without fill, decap and tap cells, with its antenna diodes
handoff_about_$(HANDOFF_TOP)_supplies.v := netlist of the top with every cell of the layout, fill and diodes included, and VDD and VSS connected, as layout versus schematic reads it
handoff_about_$(HANDOFF_PARTITION)_supplies.v := netlist of the partition with every cell and VDD and VSS connected
handoff_about_spef = extracted wires of the $(1) at the $(handoff_corner_$(2)) corner, from the flow's extraction of the final layout
handoff_about_$(HANDOFF_TOP)_func_a.sdc := constraints of mode A (lane clock from clk_a), written out whole for a timer without the project's helpers
handoff_about_$(HANDOFF_TOP)_func_b.sdc := constraints of mode B (lane clock from clk_b), written out whole
handoff_about_$(HANDOFF_TOP)_shift.sdc := constraints of scan shift (lane and housekeeping trees from scan_clk), written out whole
handoff_about_model = timing model of the top in $(1) at the $(handoff_corner_$(2)) corner, written without input drivers; the partitions enter through their own views
handoff_about_partition_lib = timing model of the partition at the $(handoff_corner_$(1)) corner, from its merged flow constraints; the top is timed alone through it

HANDOFF_FILES := $(HANDOFF_TOP).gds $(HANDOFF_PARTITION).gds $(HANDOFF_TOP).lef $(HANDOFF_PARTITION).lef \
  $(foreach level,$(HANDOFF_LEVELS),$(level).v $(level)_simulation.v $(level)_supplies.v) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(mode)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)_$(corner).lib)

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval handoff_about_$(level)_$(corner).spef := $(call handoff_about_spef,$(handoff_level_$(level)),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval handoff_about_$(HANDOFF_TOP)_$(mode)_$(corner).lib := $(call handoff_about_model,$(mode),$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval handoff_about_$(HANDOFF_PARTITION)_$(corner).lib := $(call handoff_about_partition_lib,$(corner))))

$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) flow/handoff.mk
	rm -f $@ $@.new
	printf '# %s\n' \
	  "Hand-off views of $(HANDOFF_TOP), built by make handoff from the layouts of make signoff: $(HANDOFF_RELEASE)." \
	  "Corners: $(handoff_corner_names)." \
	  "Timing models: each mode has its own. In func_a the ADC, channelizer and scan output arcs" \
	  "relate to clk_a and in func_b to clk_b, the lane clock of each mode; the register port relates" \
	  "to clk_hk in both. In shift test_mode puts scan_clk on the lane and housekeeping trees, so every" \
	  "port relates to scan_clk, the scan inputs have checks and the resets are held inactive." \
	  "The models keep arcs to the scan outputs in func_a and func_b, where the SDC sets them false," \
	  "because a model leaves out exceptions with -to or -through." \
	  "Columns: file, bytes, sha256, contents." > $@.new
	$(foreach file,$(HANDOFF_FILES),printf '%s\t%s\t%s\t%s\n' $(file) $$(stat -c %s $(HANDOFF)/$(file)) \
	  $$(sha256sum $(HANDOFF)/$(file) | cut -d' ' -f1) "$(handoff_about_$(file))" >> $@.new &&) true
	mv $@.new $@
	cat $@

# make handoff (eco/eco.mk) builds these views of the release's layouts
HANDOFF_RELEASE ?= the layouts in $(FLOW_BUILD)

.PHONY: handoff-views
handoff-views: $(HANDOFF)/MANIFEST

# SDC AGAINST SIGN-OFF
# Each written SDC with the hand-off netlists and wires, the top alone and
# both levels flat, at the corners that sign-off judges, beside the sign-off
# run's figures of the same mode and corner. Outside make handoff. The
# folders of the wires and constraints can be set to others that hold files
# of the same names, to tell the written SDC from the extraction.
HANDOFF_TIMING_CORNERS := slow fast
HANDOFF_TIMING_OUT ?= $(HANDOFF_WORK)/timing
HANDOFF_SIGNOFF_REPORT ?= $(FLOW_BUILD)/signoff/$(HANDOFF_TOP)/report.json
HANDOFF_TIMING_SPEF_DIR ?= $(HANDOFF)
HANDOFF_TIMING_SDC_DIR ?= $(HANDOFF)

handoff_timing_top = TIMING_LEFS="$(TIMING_LEFS) $(HANDOFF)/$(HANDOFF_PARTITION).lef" TIMING_LIBS="$(call timing_libs,$(1),$($(HANDOFF_TOP)_MACROS)) $(HANDOFF)/$(HANDOFF_PARTITION)_$(1).lib" \
  TIMING_TOP=$(HANDOFF_TOP) TIMING_NETLISTS=$(HANDOFF)/$(HANDOFF_TOP)_simulation.v
handoff_timing_flat = TIMING_LEFS="$(TIMING_LEFS)" TIMING_LIBS="$(call timing_libs,$(1),$($(HANDOFF_TOP)_MACROS) $(filter-out $($(HANDOFF_TOP)_MACROS),$($(HANDOFF_PARTITION)_MACROS)))" \
  TIMING_TOP=$(HANDOFF_TOP) TIMING_NETLISTS="$(HANDOFF)/$(HANDOFF_TOP)_simulation.v $(HANDOFF)/$(HANDOFF_PARTITION)_simulation.v" \
  TIMING_BLOCK_SPEFS="$(foreach block,$(TIMING_BLOCKS),$(block) $(HANDOFF_TIMING_SPEF_DIR)/$(HANDOFF_PARTITION)_$(1).spef)"

# $(1) top or flat, $(2) mode, $(3) corner
define handoff_timing_session
.PHONY: handoff-timing-$(1)-$(2)-$(3)
handoff-timing-$(1)-$(2)-$(3): $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF_TIMING_OUT)
	$(call handoff_timing_$(1),$(3)) TIMING_SPEF=$(HANDOFF_TIMING_SPEF_DIR)/$(HANDOFF_TOP)_$(3).spef \
	TIMING_SDC=$(HANDOFF_TIMING_SDC_DIR)/$(HANDOFF_TOP)_$(2).sdc FLOW_TIMING_SCRIPT=scripts/timing_design.tcl FLOW_TIMING_DESIGN=$(1) \
	FLOW_MODE=$(2) FLOW_CORNER=$(3) FLOW_SIGNOFF_CORNER=$(FLOW_CORNER_$(3)) FLOW_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) \
	FLOW_OUT=$(HANDOFF_TIMING_OUT)/$(1).$(2).$(3) \
	  $$(call tools_pnr,flow/handoff_timing.tcl,$(HANDOFF_TIMING_OUT)/$(1).$(2).$(3).log) \
	  || { tail -20 $(HANDOFF_TIMING_OUT)/$(1).$(2).$(3).log; exit 1; }
endef

$(foreach design,top flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
  $(eval $(call handoff_timing_session,$(design),$(mode),$(corner))))))

.PHONY: handoff-timing
handoff-timing: $(foreach design,top flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
  handoff-timing-$(design)-$(mode)-$(corner))))
	printf 'design\tmode\tcorner\tsign-off setup\tsetup\tdifference\tsign-off hold\thold\tdifference\n' > $(HANDOFF_TIMING_OUT)/table.tsv
	cat $(foreach design,top flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
	  $(HANDOFF_TIMING_OUT)/$(design).$(mode).$(corner).tsv))) >> $(HANDOFF_TIMING_OUT)/table.tsv
	column -t -s '	' $(HANDOFF_TIMING_OUT)/table.tsv

# CHECKS ON BAD INPUTS
# The abstract check must fail on copies of the abstract with an obstruction
# in the keep-out, VDD off its strap layer and test_mode on the west edge,
# and the SDC export on written constraints that source a file and use Tcl
.PHONY: test-handoff-checks
test-handoff-checks: $(HANDOFF)/cresco_dtc.lef $(HANDOFF_WORK)/inputs.key
	mkdir -p $(FLOW_BUILD)/flow_checks
	sed -e '/^ *OBS *$$/a\    LAYER Metal3 ;\n     RECT  2700.0 1760.0 2710.0 1770.0 ;' \
	  $(HANDOFF)/cresco_dtc.lef > $(FLOW_BUILD)/flow_checks/keepout_obstruction.lef
	sed -e '/^ *PIN VDD *$$/,/^ *END VDD *$$/s/LAYER TopMetal2/LAYER TopMetal1/' \
	  $(HANDOFF)/cresco_dtc.lef > $(FLOW_BUILD)/flow_checks/supply_layer.lef
	sed -e '/^ *PIN test_mode *$$/,/^ *END test_mode *$$/s/RECT .*;/RECT  0 900.0 0.72 900.2 ;/' \
	  $(HANDOFF)/cresco_dtc.lef > $(FLOW_BUILD)/flow_checks/pin_side.lef
	@for case in keepout_obstruction:'obstruction on Metal3 lies in the keep-out' \
	  supply_layer:'VDD lies on TopMetal1' pin_side:'test_mode is not on the east edge'; do \
	  name=$${case%%:*}; text=$${case#*:}; \
	  if FLOW_TECH_LEF=$(FLOW_TECH_LEF) FLOW_ABSTRACT=$(FLOW_BUILD)/flow_checks/$$name.lef FLOW_TOP=cresco_dtc \
	    $(call tools_pnr,scripts/check_abstract.tcl,$(FLOW_BUILD)/flow_checks/$$name.log); then \
	    echo "$$name: the check passed a bad input"; exit 1; fi; \
	  grep -q "$$text" $(FLOW_BUILD)/flow_checks/$$name.log \
	    || { echo "$$name: the check failed without '$$text'"; exit 1; }; \
	  grep '^FAIL' $(FLOW_BUILD)/flow_checks/$$name.log; echo "$$name: fails as it must"; \
	done
	@if $(MAKE) --no-print-directory $(FLOW_BUILD)/flow_checks/handoff/cresco_dtc_func_a.sdc \
	  HANDOFF=$(FLOW_BUILD)/flow_checks/handoff HANDOFF_WORK=$(FLOW_BUILD)/flow_checks/handoff_work \
	  HANDOFF_SDC_DAMAGE=tests/cases/handoff_checks/sourced_budget.sdc > $(FLOW_BUILD)/flow_checks/sourced_budget.log 2>&1; then \
	  echo "sourced_budget: the export passed a bad input"; exit 1; fi; \
	grep -q 'do not stand alone' $(FLOW_BUILD)/flow_checks/sourced_budget.log \
	  || { echo "sourced_budget: the export failed without 'do not stand alone'"; exit 1; }; \
	awk '/^FAIL/ && !seen[$$0]++' $(FLOW_BUILD)/flow_checks/sourced_budget.log; echo "sourced_budget: fails as it must"
