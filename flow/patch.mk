# FUNCTIONAL ECO OF THE TOP
# Release 1.1 changes the clock switch on release 1.0's routed top. The new
# RTL is synthesized as usual, scripts/eco_cones.py compares that netlist
# with release 1.0's final one and lists the registers whose next state
# changed with their fan-in cones, and flow/eco_patch.tcl copies those cones
# into the routed database, sweeps the gates left without a load, adds the
# spare cells of flow/spare_cells.tcl, places the new cells with every other
# cell locked, routes the changed nets and fills again. The ECO stage of
# flow/route.mk then repairs what timing or the electrical limits still miss.
# The ECO adds only unscanned registers and moves no scan flop, so the scan
# chains' report of release 1.0 holds for release 1.1.
PATCH_START := $(RELEASE_BUILD)/cresco_dtc
PATCH_SCRIPTS := scripts/eco_cones.py flow/eco_patch.tcl flow/spare_cells.tcl flow/global_route.tcl

.PHONY: patch-cresco_dtc
patch-cresco_dtc: $(cresco_dtc_BUILD)/patch.odb

$(cresco_dtc_BUILD)/patch.key: FORCE $(RELEASE_DIR)/built $(cresco_dtc_BUILD)/synth.v $(cresco_dtc_BLOCK_VIEWS)
	@$(call route_settings,cresco_dtc,$(cresco_dtc_BUILD)/patch.settings,INPUTS GLOBAL_ROUTE DETAILED_ROUTE ECO)
	$(call flow_key,$@,$(RELEASE_DIR)/built $(PATCH_START)/scan_chains.txt $(cresco_dtc_BUILD)/synth.v $(cresco_dtc_BUILD)/patch.settings \
	  $(PATCH_SCRIPTS) $(cresco_dtc_BLOCK_VIEWS),$(TOOLS_VERSIONS) $(FLOW_CELL_SLOW))

$(cresco_dtc_BUILD)/patch.odb: $(cresco_dtc_BUILD)/patch.key
	rm -f $(addprefix $(cresco_dtc_BUILD)/patch.,odb sdc summary cones failed.odb)
	$(PYTHON) scripts/eco_cones.py --start $(PATCH_START)/final.v --new $(cresco_dtc_BUILD)/synth.v \
	  --liberty $(FLOW_CELL_SLOW) --out $(cresco_dtc_BUILD)/patch.cones
	mkdir -p $(cresco_dtc_RESULTS)
	cp $(PATCH_START)/outline.mk $(cresco_dtc_BUILD)/outline.mk
	cp $(PATCH_START)/scan_chains.txt $(cresco_dtc_BUILD)/scan_chains.txt
	cp $(PATCH_START)/final.odb $(cresco_dtc_RESULTS)/5_route.odb
	cp $(PATCH_START)/eco.sdc $(cresco_dtc_RESULTS)/5_route.sdc
	/usr/bin/time -f 'patch-cresco_dtc: %e s, %M kB' $(cresco_dtc_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl \
	  RUN_LOG_NAME_STEM=eco_patch FLOW_PATCH=$(CURDIR)/$(cresco_dtc_BUILD)/patch \
	  FLOW_PATCH_CONES=$(CURDIR)/$(cresco_dtc_BUILD)/patch.cones > /dev/null \
	  || { tail -20 $(cresco_dtc_ORFS)/logs/ihp-sg13g2/cresco_dtc/base/eco_patch.log; exit 1; }
	cat $(cresco_dtc_BUILD)/patch.summary
	test -f $(cresco_dtc_BUILD)/patch.sdc

$(cresco_dtc_BUILD)/patch.sdc: $(cresco_dtc_BUILD)/patch.odb
