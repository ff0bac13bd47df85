# ROUTING OF THE PARTITION
# Clock tree, global route, detailed route and finish each start from the
# database that the stage before saved in build/dtc_antenna, since placement
# empties the flow's own folder. Each stage is keyed on that database, its
# scripts and its sections of the level's config.mk, so a change redoes the
# stage that it touches and those after it.
route_build := $(dtc_antenna_BUILD)
route_results := $(dtc_antenna_RESULTS)
route_config := flow/dtc_antenna/config.mk

# $(call route_settings,FILE,SECTION...) writes the named sections of config.mk to FILE
route_settings = sed -n $(foreach section,$(2),-e '/^\# $(subst _, ,$(section))$$/,/^$$/p') $(route_config) > $(1)

# $(call route_figures,ODB,SDC,PARASITICS,OUT) times a saved stage and writes OUT.summary
route_figures = $(dtc_antenna_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/figures.tcl RUN_LOG_NAME_STEM=figures_$(notdir $(4)) \
  FLOW_FIGURES_ODB=$(1) FLOW_FIGURES_SDC=$(2) FLOW_FIGURES_PARASITICS=$(3) FLOW_FIGURES=$(CURDIR)/$(4) > /dev/null \
  && cat $(4).summary

.PHONY: route-dtc_antenna final-dtc_antenna picture-routed-dtc_antenna
route-dtc_antenna: $(route_build)/route.odb
final-dtc_antenna: $(route_build)/final.gds

# CLOCK TREE
$(route_build)/cts.key: FORCE $(route_build)/placed.odb
	@$(call route_settings,$(route_build)/cts.settings,INPUTS CLOCK_TREE)
	$(call flow_key,$@,$(route_build)/placed.odb $(route_build)/cts.settings $(dtc_antenna_CONSTRAINTS) \
	  flow/post_cts.tcl flow/figures.tcl,$(TOOLS_VERSIONS))

$(route_build)/cts.odb: $(route_build)/cts.key
	rm -f $(route_build)/cts.odb $(route_build)/cts.sdc
	mkdir -p $(route_results)
	cp $(route_build)/placed.odb $(route_results)/3_place.odb
	cp $(dtc_antenna_FLOW_SDC) $(route_results)/3_place.sdc
	/usr/bin/time -f 'cts-dtc_antenna: %e s, %M kB' $(dtc_antenna_ORFS_MAKE) do-4_1_cts do-4_cts
	cp $(route_results)/4_cts.sdc $(route_build)/cts.sdc
	$(call route_figures,4_cts.odb,4_cts.sdc,placement,$(route_build)/cts)
	cp $(route_results)/4_cts.odb $@

# GLOBAL ROUTE
# The hold margin of the clock tree's section also binds the repair here
$(route_build)/grt.key: FORCE $(route_build)/cts.odb
	@$(call route_settings,$(route_build)/grt.settings,INPUTS CLOCK_TREE GLOBAL_ROUTE)
	$(call flow_key,$@,$(route_build)/cts.odb $(route_build)/cts.sdc $(route_build)/grt.settings \
	  flow/global_route.tcl flow/antenna.tcl flow/figures.tcl,$(TOOLS_VERSIONS))

$(route_build)/grt.odb: $(route_build)/grt.key
	rm -f $(route_build)/grt.odb $(route_build)/grt.sdc
	mkdir -p $(route_results)
	cp $(route_build)/cts.odb $(route_results)/4_cts.odb
	cp $(route_build)/cts.sdc $(route_results)/4_cts.sdc
	/usr/bin/time -f 'grt-dtc_antenna: %e s, %M kB' $(dtc_antenna_ORFS_MAKE) do-5_1_grt
	cp $(route_results)/5_1_grt.sdc $(route_build)/grt.sdc
	grep -E 'Total|overflow' $(dtc_antenna_ORFS)/logs/ihp-sg13g2/dtc_antenna/base/5_1_grt.log | tail -4
	$(call route_figures,5_1_grt.odb,5_1_grt.sdc,global_routing,$(route_build)/grt)
	cp $(route_results)/5_1_grt.odb $@

# DETAILED ROUTE
$(route_build)/route.key: FORCE $(route_build)/grt.odb
	@$(call route_settings,$(route_build)/route.settings,INPUTS DETAILED_ROUTE)
	$(call flow_key,$@,$(route_build)/grt.odb $(route_build)/grt.sdc $(route_build)/route.settings,$(TOOLS_VERSIONS))

$(route_build)/route.odb: $(route_build)/route.key
	rm -f $(route_build)/route.odb $(route_build)/route.sdc
	mkdir -p $(route_results)
	cp $(route_build)/grt.odb $(route_results)/5_1_grt.odb
	cp $(route_build)/grt.sdc $(route_results)/5_1_grt.sdc
	/usr/bin/time -f 'route-dtc_antenna: %e s, %M kB' \
	  $(dtc_antenna_ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(route_results)/5_route.sdc $(route_build)/route.sdc
	cp $(route_results)/5_route.odb $@

# FINISH
# The final report, the DEF and netlist, and the GDS with the RAMs merged in
$(route_build)/final.key: FORCE $(route_build)/route.odb
	@$(call route_settings,$(route_build)/final.settings,INPUTS FINISH)
	$(call flow_key,$@,$(route_build)/route.odb $(route_build)/route.sdc $(route_build)/final.settings \
	  flow/figures.tcl,$(TOOLS_VERSIONS))

$(route_build)/final.gds: $(route_build)/final.key
	rm -f $(addprefix $(route_build)/final.,gds def v odb summary)
	mkdir -p $(route_results)
	cp $(route_build)/route.odb $(route_results)/5_route.odb
	cp $(route_build)/route.sdc $(route_results)/5_route.sdc
	/usr/bin/time -f 'final-dtc_antenna: %e s, %M kB' $(dtc_antenna_ORFS_MAKE) do-finish do-gds
	$(call route_figures,6_final.odb,6_final.sdc,extraction,$(route_build)/final)
	cp $(route_results)/6_final.def $(route_build)/final.def
	cp $(route_results)/6_final.v $(route_build)/final.v
	cp $(route_results)/6_final.odb $(route_build)/final.odb
	cp $(route_results)/6_final.gds $@

$(route_build)/final.def $(route_build)/final.odb $(route_build)/final.v: $(route_build)/final.gds

# PARTITION VIEWS FOR THE TOP
# The abstract and the timing views come from the routed partition once its
# database exists, and from the placed one before, so that the top can be
# placed while the partition is routed. make final-dtc_antenna ahead of
# make abstract-dtc_antenna gives the routed views.
route_view_source := $(if $(wildcard $(route_build)/final.odb),final,placed)

.PHONY: abstract-dtc_antenna
abstract-dtc_antenna: $(route_build)/dtc_antenna.lef \
  $(foreach corner,slow typ fast,$(route_build)/dtc_antenna_$(corner).lib)

$(route_build)/views.key: FORCE $(route_build)/$(route_view_source).odb
	$(call flow_key,$@,$(route_build)/$(route_view_source).odb $(dtc_antenna_CONSTRAINTS) \
	  flow/abstract.tcl flow/timing_view.tcl,$(TOOLS_VERSIONS))

$(route_build)/dtc_antenna.lef: $(route_build)/views.key
	FLOW_ODB=$(route_build)/$(route_view_source).odb FLOW_ABSTRACT=$(route_build)/dtc_antenna \
	  $(call tools_pnr,flow/abstract.tcl,$(route_build)/abstract.log) \
	  || { tail -20 $(route_build)/abstract.log; exit 1; }
	test -f $@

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

$(route_build)/dtc_antenna_%.lib: $(route_build)/views.key
	FLOW_LIBS="$(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_$(FLOW_CORNER_$*).lib \
	  $(foreach macro,$(dtc_antenna_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_$(FLOW_SRAM_CORNER_$*).lib)" \
	FLOW_ODB=$(route_build)/$(route_view_source).odb FLOW_SDC=$(dtc_antenna_FLOW_SDC) \
	FLOW_RC=$(FLOW_PLATFORM_DIR)/setRC.tcl FLOW_CORNER=$* FLOW_VIEW=$@ \
	FLOW_SPEF=$(if $(filter final,$(route_view_source)),$(route_build)/$(route_view_spef_$*)) \
	  $(call tools_pnr,flow/timing_view.tcl,$(route_build)/timing_view_$*.log) \
	  || { tail -20 $(route_build)/timing_view_$*.log; exit 1; }

# PICTURE
picture-routed-dtc_antenna: $(route_build)/final.def
	mkdir -p doc/images
	FLOW_LEFS="$(dtc_antenna_LEFS)" FLOW_DEF=$(route_build)/final.def FLOW_IMAGE=doc/images/dtc_antenna_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_routed.tcl > $(route_build)/picture_routed.log 2>&1
	grep picture: $(route_build)/picture_routed.log
