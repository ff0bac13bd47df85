# ROUTING
# Clock tree, global route, detailed route, the ECO and finish each start
# from the database that the stage before saved in build/LEVEL, since placement
# empties the flow's own folder. Each stage is keyed on that database, its
# scripts and its sections of the level's config.mk, so a change redoes the
# stage that it touches and those after it.

# $(call route_settings,LEVEL,FILE,SECTION...) writes the named sections of the level's config.mk to FILE
route_settings = sed -n $(foreach section,$(3),-e '/^\# $(subst _, ,$(section))$$/,/^$$/p') flow/$(1)/config.mk > $(2)

# $(call route_figures,LEVEL,ODB,SDC,PARASITICS,OUT) times a saved stage and writes OUT.summary
route_figures = $($(1)_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/figures.tcl RUN_LOG_NAME_STEM=figures_$(notdir $(5)) \
  FLOW_FIGURES_ODB=$(2) FLOW_FIGURES_SDC=$(3) FLOW_FIGURES_PARASITICS=$(4) FLOW_FIGURES=$(CURDIR)/$(5) > /dev/null \
  && cat $(5).summary

# The routed database that the ECO stage starts from: each level's own detailed route
dtc_antenna_ROUTED := route
cresco_dtc_ROUTED := route

dtc_antenna_lags12_ROUTED := route
cresco_dtc_lags12_ROUTED := route

# Hooks of a level's own that a stage runs, beside the common ones
dtc_antenna_CTS_SCRIPTS := flow/dtc_antenna/clock_tree.tcl
dtc_antenna_GRT_SCRIPTS :=
cresco_dtc_CTS_SCRIPTS := $(addprefix flow/cresco_dtc/,clock_trunk.tcl post_cts.tcl clock_figures.tcl partition_delay.tcl \
  duty_chains.tcl clock_balance.tcl diodes.tcl gated_leaves.tcl)
cresco_dtc_GRT_SCRIPTS :=
dtc_antenna_lags12_CTS_SCRIPTS := flow/dtc_antenna/clock_tree.tcl
dtc_antenna_lags12_GRT_SCRIPTS :=
cresco_dtc_lags12_CTS_SCRIPTS := $(cresco_dtc_CTS_SCRIPTS)
cresco_dtc_lags12_GRT_SCRIPTS :=

# Partitions and tops: a top's partition is its block. The scripts that
# write the views name the cell after the level, and the base's scripts
# keep the base's names.
FLOW_PARTITIONS := dtc_antenna dtc_antenna_lags12
FLOW_TOPS := cresco_dtc cresco_dtc_lags12
dtc_antenna_VIEW_SCRIPT := flow/timing_view.tcl
dtc_antenna_lags12_VIEW_SCRIPT := flow/dtc_antenna_lags12/timing_view.tcl
cresco_dtc_VIEW_SCRIPT := flow/top_timing_view.tcl
cresco_dtc_lags12_VIEW_SCRIPT := flow/cresco_dtc_lags12/top_timing_view.tcl

# $(1) level
define route_level
.PHONY: route-$(1) eco-$(1) final-$(1)
route-$(1): $$($(1)_BUILD)/route.odb
eco-$(1): $$($(1)_BUILD)/eco.odb
final-$(1): $$($(1)_BUILD)/final.gds $$($(1)_BUILD)/final_timing.v

# CLOCK TREE
$$($(1)_BUILD)/cts.key: FORCE $$($(1)_BUILD)/placed.odb
	@$$(call route_settings,$(1),$$($(1)_BUILD)/cts.settings,INPUTS CLOCK_TREE)
	$$(call flow_key,$$@,$$($(1)_BUILD)/placed.odb $$($(1)_BUILD)/cts.settings $$($(1)_CONSTRAINTS) \
	  flow/post_cts.tcl flow/clock_leaves.tcl flow/memory_clocks.tcl flow/gate_drivers.tcl flow/gated_trees.tcl flow/figures.tcl $$($(1)_CTS_SCRIPTS),$$(TOOLS_VERSIONS))

$$($(1)_BUILD)/cts.odb: $$($(1)_BUILD)/cts.key
	rm -f $$($(1)_BUILD)/cts.odb $$($(1)_BUILD)/cts.sdc
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/placed.odb $$($(1)_RESULTS)/3_place.odb
	cp $$($(1)_FLOW_SDC) $$($(1)_RESULTS)/3_place.sdc
	/usr/bin/time -f 'cts-$(1): %e s, %M kB' $$($(1)_ORFS_MAKE) do-4_1_cts do-4_cts
	cp $$($(1)_RESULTS)/4_cts.sdc $$($(1)_BUILD)/cts.sdc
	$$(call route_figures,$(1),4_cts.odb,4_cts.sdc,placement,$$($(1)_BUILD)/cts)
	cp $$($(1)_RESULTS)/4_cts.odb $$@

# GLOBAL ROUTE
# The hold margin of the clock tree's section also binds the repair here
$$($(1)_BUILD)/grt.key: FORCE $$($(1)_BUILD)/cts.odb
	@$$(call route_settings,$(1),$$($(1)_BUILD)/grt.settings,INPUTS CLOCK_TREE GLOBAL_ROUTE)
	$$(call flow_key,$$@,$$($(1)_BUILD)/cts.odb $$($(1)_BUILD)/cts.sdc $$($(1)_BUILD)/grt.settings \
	  flow/global_route.tcl flow/antenna.tcl flow/figures.tcl $$($(1)_GRT_SCRIPTS),$$(TOOLS_VERSIONS))

$$($(1)_BUILD)/grt.odb: $$($(1)_BUILD)/grt.key
	rm -f $$($(1)_BUILD)/grt.odb $$($(1)_BUILD)/grt.sdc
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/cts.odb $$($(1)_RESULTS)/4_cts.odb
	cp $$($(1)_BUILD)/cts.sdc $$($(1)_RESULTS)/4_cts.sdc
	/usr/bin/time -f 'grt-$(1): %e s, %M kB' $$($(1)_ORFS_MAKE) do-5_1_grt
	cp $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_BUILD)/grt.sdc
	grep -E 'Total|overflow' $$($(1)_ORFS)/logs/ihp-sg13g2/$(1)/base/5_1_grt.log | tail -4
	$$(call route_figures,$(1),5_1_grt.odb,5_1_grt.sdc,global_routing,$$($(1)_BUILD)/grt)
	cp $$($(1)_RESULTS)/5_1_grt.odb $$@

# DETAILED ROUTE
$$($(1)_BUILD)/route.key: FORCE $$($(1)_BUILD)/grt.odb
	@$$(call route_settings,$(1),$$($(1)_BUILD)/route.settings,INPUTS DETAILED_ROUTE)
	$$(call flow_key,$$@,$$($(1)_BUILD)/grt.odb $$($(1)_BUILD)/grt.sdc $$($(1)_BUILD)/route.settings,$$(TOOLS_VERSIONS))

$$($(1)_BUILD)/route.odb: $$($(1)_BUILD)/route.key
	rm -f $$($(1)_BUILD)/route.odb $$($(1)_BUILD)/route.sdc
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/grt.odb $$($(1)_RESULTS)/5_1_grt.odb
	cp $$($(1)_BUILD)/grt.sdc $$($(1)_RESULTS)/5_1_grt.sdc
	/usr/bin/time -f 'route-$(1): %e s, %M kB' \
	  $$($(1)_ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_BUILD)/route.sdc
	cp $$($(1)_RESULTS)/5_route.odb $$@

# ECO
# The routed layout is extracted at both corners. Where it still misses
# setup, hold or a slew, capacitance or fanout limit, flow/eco.tcl repairs it
# with the level's own margins and routes the changed nets again, and fails
# if anything is left. It then shares the ties of memory and partition pins;
# a layout without violations or such ties passes on unchanged.
$$($(1)_BUILD)/eco.key: FORCE $$($(1)_BUILD)/$$($(1)_ROUTED).odb
	@$$(call route_settings,$(1),$$($(1)_BUILD)/eco.settings,INPUTS FLOORPLAN PLACEMENT CLOCK_TREE GLOBAL_ROUTE DETAILED_ROUTE ECO)
	$$(call flow_key,$$@,$$($(1)_BUILD)/$$($(1)_ROUTED).odb $$($(1)_BUILD)/$$($(1)_ROUTED).sdc $$($(1)_BUILD)/eco.settings \
	  flow/eco.tcl flow/tie_share.tcl flow/global_route.tcl,$$(TOOLS_VERSIONS))

$$($(1)_BUILD)/eco.odb: $$($(1)_BUILD)/eco.key
	rm -f $$(addprefix $$($(1)_BUILD)/eco.,odb sdc summary failed.odb)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/$$($(1)_ROUTED).odb $$($(1)_RESULTS)/5_route.odb
	cp $$($(1)_BUILD)/$$($(1)_ROUTED).sdc $$($(1)_RESULTS)/5_route.sdc
	/usr/bin/time -f 'eco-$(1): %e s, %M kB' $$($(1)_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=eco FLOW_ECO=$(CURDIR)/$$($(1)_BUILD)/eco > /dev/null \
	  || { tail -20 $$($(1)_ORFS)/logs/ihp-sg13g2/$(1)/base/eco.log; exit 1; }
	cat $$($(1)_BUILD)/eco.summary
	test -f $$($(1)_BUILD)/eco.sdc

$$($(1)_BUILD)/eco.sdc: $$($(1)_BUILD)/eco.odb

# FINISH
# The final report, the DEF and netlist, and the GDS with the RAMs merged in
$$($(1)_BUILD)/final.key: FORCE $$($(1)_BUILD)/eco.odb
	@$$(call route_settings,$(1),$$($(1)_BUILD)/final.settings,INPUTS FINISH)
	$$(call flow_key,$$@,$$($(1)_BUILD)/eco.odb $$($(1)_BUILD)/eco.sdc $$($(1)_BUILD)/final.settings \
	  flow/figures.tcl,$$(TOOLS_VERSIONS))

$$($(1)_BUILD)/final.gds: $$($(1)_BUILD)/final.key
	rm -f $$(addprefix $$($(1)_BUILD)/final.,gds def v odb summary)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_BUILD)/eco.odb $$($(1)_RESULTS)/5_route.odb
	cp $$($(1)_BUILD)/eco.sdc $$($(1)_RESULTS)/5_route.sdc
	/usr/bin/time -f 'final-$(1): %e s, %M kB' $$($(1)_ORFS_MAKE) do-finish do-gds
	$$(call route_figures,$(1),6_final.odb,6_final.sdc,extraction,$$($(1)_BUILD)/final)
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_BUILD)/final.def
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_BUILD)/final.v
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_BUILD)/final.odb
	cp $$($(1)_RESULTS)/6_final.gds $$@

$$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.v: $$($(1)_BUILD)/final.gds

# TIMING NETLIST
# A copy of the final netlist that keeps the antenna diodes, for the
# project's timing checks
$$($(1)_BUILD)/timing_netlist.key: FORCE $$($(1)_BUILD)/final.gds
	$$(call flow_key,$$@,$$($(1)_BUILD)/final.odb flow/timing_netlist.tcl,$$(TOOLS_VERSIONS))

$$($(1)_BUILD)/final_timing.v: $$($(1)_BUILD)/timing_netlist.key
	FLOW_ODB=$$($(1)_BUILD)/final.odb FLOW_NETLIST=$$@ \
	  $$(call tools_pnr,flow/timing_netlist.tcl,$$($(1)_BUILD)/timing_netlist.log) \
	  || { tail -20 $$($(1)_BUILD)/timing_netlist.log; exit 1; }
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call route_level,$(level))))

# The base's partition, which the release 1.3 ECO reads
route_build := $(dtc_antenna_BUILD)

FLOW_CORNER_slow := slow_1p08V_125C
FLOW_CORNER_typ := typ_1p20V_25C
FLOW_CORNER_fast := fast_1p32V_m40C
FLOW_SRAM_CORNER_slow := slow_1p08V_125C
FLOW_SRAM_CORNER_typ := typ_1p20V_25C
FLOW_SRAM_CORNER_fast := fast_1p32V_m55C

# The routed views read each corner's extracted wires from the final stage
route_view_spef_slow := final.slow.spef
route_view_spef_typ := final.spef
route_view_spef_fast := final.fast.spef

# PARTITION VIEWS FOR THE TOP
# The abstract and the timing views come from the routed partition once its
# database exists, and from the placed one before, so that the top can be
# placed while the partition is routed. make final-PARTITION ahead of
# make abstract-PARTITION gives the routed views. Each corner's timing view
# is written in a session of its own, with that corner's libraries alone.
# The rules serve every partition: in a view's path build/LEVEL/FILE, the
# folder names the level and a library's last word the corner.
$(foreach level,$(FLOW_PARTITIONS),$(eval $(level)_VIEW_SOURCE := $(if $(wildcard $($(level)_BUILD)/final.odb),final,placed)))
view_level = $(notdir $(@D))
view_corner = $(lastword $(subst _, ,$(basename $(@F))))
partition_keys := $(foreach level,$(FLOW_PARTITIONS),$($(level)_BUILD)/views.key)
partition_lefs := $(foreach level,$(FLOW_PARTITIONS),$($(level)_BUILD)/$(level).lef)
partition_libs := $(foreach level,$(FLOW_PARTITIONS),$(foreach corner,slow typ fast,$($(level)_BUILD)/$(level)_$(corner).lib))

.PHONY: $(addprefix abstract-,$(FLOW_PARTITIONS))
$(foreach level,$(FLOW_PARTITIONS),$(eval abstract-$(level): $($(level)_BUILD)/$(level).lef \
  $(foreach corner,slow typ fast,$($(level)_BUILD)/$(level)_$(corner).lib)))
$(foreach level,$(FLOW_PARTITIONS),$(eval $($(level)_BUILD)/views.key: FORCE $($(level)_BUILD)/$($(level)_VIEW_SOURCE).odb))
$(foreach level,$(FLOW_PARTITIONS),$(eval $($(level)_BUILD)/$(level).lef \
  $(foreach corner,slow typ fast,$($(level)_BUILD)/$(level)_$(corner).lib): $($(level)_BUILD)/views.key))

$(partition_keys): %/views.key:
	$(call flow_key,$@,$*/$($(view_level)_VIEW_SOURCE).odb $($(view_level)_CONSTRAINTS) \
	  flow/abstract.tcl $($(view_level)_VIEW_SCRIPT),$(TOOLS_VERSIONS))

$(partition_lefs): %.lef:
	FLOW_ODB=$(@D)/$($(view_level)_VIEW_SOURCE).odb FLOW_ABSTRACT=$* \
	  $(call tools_pnr,flow/abstract.tcl,$(@D)/abstract.log) \
	  || { tail -20 $(@D)/abstract.log; exit 1; }
	test -f $@

$(partition_libs): %.lib:
	FLOW_LIBS="$(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_$(FLOW_CORNER_$(view_corner)).lib \
	  $(foreach macro,$($(view_level)_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_$(FLOW_SRAM_CORNER_$(view_corner)).lib)" \
	FLOW_ODB=$(@D)/$($(view_level)_VIEW_SOURCE).odb FLOW_SDC=$($(view_level)_FLOW_SDC) \
	FLOW_RC=$(FLOW_PLATFORM_DIR)/setRC.tcl FLOW_CORNER=$(view_corner) FLOW_VIEW=$@ \
	FLOW_SPEF=$(if $(filter final,$($(view_level)_VIEW_SOURCE)),$(@D)/$(route_view_spef_$(view_corner))) \
	  $(call tools_pnr,$($(view_level)_VIEW_SCRIPT),$(@D)/timing_view_$(view_corner).log) \
	  || { tail -20 $(@D)/timing_view_$(view_corner).log; exit 1; }

# HAND-OFF VIEWS OF THE TOP
# An abstract and a timing view for each corner, from the final database
# and the extracted wires, the partitions through their own views
top_lefs := $(foreach level,$(FLOW_TOPS),$($(level)_BUILD)/$(level).lef)
top_libs := $(foreach level,$(FLOW_TOPS),$(foreach corner,slow typ fast,$($(level)_BUILD)/$(level)_$(corner).lib))

.PHONY: $(addprefix views-,$(FLOW_TOPS))
$(foreach level,$(FLOW_TOPS),$(eval views-$(level): $($(level)_BUILD)/$(level).lef \
  $(foreach corner,slow typ fast,$($(level)_BUILD)/$(level)_$(corner).lib)))
$(foreach level,$(FLOW_TOPS),$(eval $($(level)_BUILD)/$(level).lef: $($(level)_BUILD)/final.gds flow/top_abstract.tcl))
$(foreach level,$(FLOW_TOPS),$(eval $(foreach corner,slow typ fast,$($(level)_BUILD)/$(level)_$(corner).lib): \
  $($(level)_BUILD)/final.gds $($(level)_VIEW_SCRIPT)))

$(top_lefs): %.lef:
	FLOW_ODB=$(@D)/final.odb FLOW_VIEW=$@ \
	  $(call tools_pnr,flow/top_abstract.tcl,$(@D)/abstract.log) \
	  || { tail -20 $(@D)/abstract.log; exit 1; }

$(top_libs): %.lib:
	FLOW_LIBS="$(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_$(FLOW_CORNER_$(view_corner)).lib \
	  $(foreach macro,$($(view_level)_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_$(FLOW_SRAM_CORNER_$(view_corner)).lib) \
	  $(foreach block,$($(view_level)_BLOCKS),$(FLOW_BUILD)/$(block)/$(block)_$(view_corner).lib)" \
	FLOW_ODB=$(@D)/final.odb FLOW_SDC=$($(view_level)_FLOW_SDC) FLOW_CORNER=$(view_corner) FLOW_VIEW=$@ \
	FLOW_SPEF=$(@D)/$(route_view_spef_$(view_corner)) \
	  $(call tools_pnr,$($(view_level)_VIEW_SCRIPT),$(@D)/timing_view_$(view_corner).log) \
	  || { tail -20 $(@D)/timing_view_$(view_corner).log; exit 1; }

# PICTURE
picture-routed-%: $(FLOW_BUILD)/%/final.def
	mkdir -p doc/images
	FLOW_LEFS="$($*_LEFS)" FLOW_DEF=$(FLOW_BUILD)/$*/final.def FLOW_IMAGE=doc/images/$*_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_routed.tcl > $(FLOW_BUILD)/$*/picture_routed.log 2>&1
	grep picture: $(FLOW_BUILD)/$*/picture_routed.log
