# RELEASE 1.3: CLOCK ECO OF THE TOP
# Release 1.2 stays as the checkout builds it. The ECO starts from its routed
# top (build/cresco_dtc/final.odb) and writes the release 1.3 top into a
# build folder of its own, build/release_1_3/cresco_dtc, beside a link to the
# unchanged partition, so that the project's checks read release 1.3 as they
# read release 1.2 with FLOW_BUILD=build/release_1_3.
ECO_DIR := $(FLOW_BUILD)/release_1_3
ECO_BUILD := $(ECO_DIR)/cresco_dtc
ECO_RESULTS := $(ECO_BUILD)/orfs/results/ihp-sg13g2/cresco_dtc/base
ECO_START := $(cresco_dtc_BUILD)/final.odb
ECO_START_SDC := $(cresco_dtc_BUILD)/eco.sdc
ECO_VIEW := $(dtc_antenna_BUILD)/dtc_antenna_slow.lib

cresco_dtc_eco_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cresco_dtc/config.mk \
  FLOW_ROOT=$(CURDIR) \
  FLOW_LEVEL_BUILD=$(CURDIR)/$(ECO_BUILD) \
  FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC=$(CURDIR)/$(cresco_dtc_FLOW_SDC) \
  OPENROAD_EXE=$(PNR_EXE) \
  -o $(CURDIR)/$(ECO_RESULTS)/1_2_yosys.v \
  -o $(CURDIR)/$(ECO_RESULTS)/1_2_yosys.sdc

# SETTINGS
# Skew is counted from the earliest register to the latest register or
# memory pin, a partition's registers through the partition's slow timing
# view. The view leaves out the 5% late derate of the constraints, which
# the partition's cells take in flat timing, so its delays are scaled by
# it. The balance stops below 0.30 ns or when no single change helps; a
# change may not take the worst distortion over 30 ps or a tree pin's slew
# over 0.25 ns, or hold at the fast corner under 0.045 ns (or its start),
# and a resized cell may move 15 um to find room. A b-side
# register buffer of the switch stands within 10 um of the a-side buffer's
# mirror image, or else the pair moves within 200 um of the pins. Endpoints
# whose hold slack the changes took below their start or 0.12 ns get it back
# by hold buffers, since the flow's extraction reads the fast corner's
# clock branches lighter than sign-off's.
ECO_SETTINGS := ECO_VIEW_DERATE=1.05 ECO_SKEW_TARGET=0.30 ECO_SKEW_LIMIT=0.40 ECO_MATCHING_LIMIT=0.010 ECO_DUTY_BOUND=0.030 ECO_SLEW_BOUND=0.25 \
  ECO_ROUNDS=60 ECO_MIN_GAIN=0.003 ECO_HOLD_BOUND=0.045 ECO_HOLD_RESTORE=0.12 ECO_HOLD_SETUP=0.3 \
  ECO_HOLD_CELLS="sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1" ECO_TAIL=50 ECO_PATHS=4 ECO_MOVE_REACH=15 ECO_MIRROR_REACH=10 ECO_PIN_REACH=200

.PHONY: eco-release-1.3 final-release-1.3
eco-release-1.3: $(ECO_BUILD)/lane_clock.odb
final-release-1.3: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final_timing.v \
  $(ECO_BUILD)/cresco_dtc.lef $(foreach corner,slow typ fast,$(ECO_BUILD)/cresco_dtc_$(corner).lib)

# The partition as release 1.2 built it: relative links to its final files
# only, so that nothing of the partition's flow can run or write through them
# and a moved checkout keeps them. The
# top's synthesized netlist and its stages are copied beside the ECO for the
# equivalence job.
ECO_PARTITION_FILES := final.v final.def final.gds final.odb final_timing.v final.spef final.slow.spef final.fast.spef \
  dtc_antenna.lef dtc_antenna_slow.lib dtc_antenna_typ.lib dtc_antenna_fast.lib scan_chains.txt

.PHONY: eco-partition
eco-partition:
	rm -rf $(ECO_DIR)/dtc_antenna
	mkdir -p $(ECO_DIR)/dtc_antenna
	for file in $(ECO_PARTITION_FILES); do \
	  test -f $(dtc_antenna_BUILD)/$$file || { echo "eco-partition: no $(dtc_antenna_BUILD)/$$file"; exit 1; }; \
	  ln -s ../../dtc_antenna/$$file $(ECO_DIR)/dtc_antenna/$$file; \
	done

# LANE-CLOCK ECO
# eco/lane_clock.tcl on release 1.2's routed top: the tree's cells resized
# for skew and distortion, the switch's register buffers mirrored beside the
# pins, the changed nets routed again, fill, extraction and the ECO stage's
# check of violations left
$(ECO_BUILD)/lane_clock.key: FORCE $(ECO_START) eco-partition
	$(call flow_key,$@,$(ECO_START) $(ECO_START_SDC) $(ECO_VIEW) $(cresco_dtc_BUILD)/outline.mk eco/lane_clock.tcl \
	  flow/cresco_dtc/config.mk,$(ECO_SETTINGS) $(TOOLS_VERSIONS))

$(ECO_BUILD)/lane_clock.odb: $(ECO_BUILD)/lane_clock.key
	rm -rf $(ECO_BUILD)/orfs $(addprefix $(ECO_BUILD)/lane_clock.,odb sdc summary failed.odb)
	mkdir -p $(ECO_RESULTS)
	cp $(cresco_dtc_BUILD)/outline.mk $(ECO_BUILD)/outline.mk
	rm -rf $(ECO_BUILD)/synth.v $(ECO_BUILD)/synth_stages
	cp -r $(cresco_dtc_BUILD)/synth.v $(cresco_dtc_BUILD)/synth_stages $(ECO_BUILD)/
	cp $(ECO_START) $(ECO_RESULTS)/5_route.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc
	/usr/bin/time -f 'eco-release-1.3: %e s, %M kB' $(cresco_dtc_eco_ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/lane_clock.tcl \
	  RUN_LOG_NAME_STEM=lane_clock ECO_OUT=$(CURDIR)/$(ECO_BUILD)/lane_clock $(ECO_SETTINGS) > /dev/null \
	  || { tail -20 $(ECO_BUILD)/orfs/logs/ihp-sg13g2/cresco_dtc/base/lane_clock.log; exit 1; }
	cat $(ECO_BUILD)/lane_clock.summary
	test -f $(ECO_BUILD)/lane_clock.sdc

$(ECO_BUILD)/lane_clock.sdc: $(ECO_BUILD)/lane_clock.odb

# FINISH
# The flow's own finish on the changed database: final report, DEF,
# netlist, extraction at every corner and the GDS with the partitions merged
$(ECO_BUILD)/final.key: FORCE $(ECO_BUILD)/lane_clock.odb
	@$(call route_settings,cresco_dtc,$(ECO_BUILD)/final.settings,INPUTS FINISH)
	$(call flow_key,$@,$(ECO_BUILD)/lane_clock.odb $(ECO_BUILD)/lane_clock.sdc $(ECO_BUILD)/final.settings \
	  flow/figures.tcl,$(TOOLS_VERSIONS))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.key
	rm -f $(addprefix $(ECO_BUILD)/final.,gds def v odb summary)
	cp $(ECO_BUILD)/lane_clock.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BUILD)/lane_clock.sdc $(ECO_RESULTS)/5_route.sdc
	/usr/bin/time -f 'final-release-1.3: %e s, %M kB' $(cresco_dtc_eco_ORFS_MAKE) do-finish do-gds
	$(call route_figures,cresco_dtc_eco,6_final.odb,6_final.sdc,extraction,$(ECO_BUILD)/final)
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/timing_netlist.key: FORCE $(ECO_BUILD)/final.gds
	$(call flow_key,$@,$(ECO_BUILD)/final.odb flow/timing_netlist.tcl,$(TOOLS_VERSIONS))

$(ECO_BUILD)/final_timing.v: $(ECO_BUILD)/timing_netlist.key
	FLOW_ODB=$(ECO_BUILD)/final.odb FLOW_NETLIST=$@ \
	  $(call tools_pnr,flow/timing_netlist.tcl,$(ECO_BUILD)/timing_netlist.log) \
	  || { tail -20 $(ECO_BUILD)/timing_netlist.log; exit 1; }

# Abstract and timing views of the release 1.3 top, for the hand-off
$(ECO_BUILD)/cresco_dtc.lef: $(ECO_BUILD)/final.gds flow/top_abstract.tcl
	FLOW_ODB=$(ECO_BUILD)/final.odb FLOW_VIEW=$@ \
	  $(call tools_pnr,flow/top_abstract.tcl,$(ECO_BUILD)/abstract.log) \
	  || { tail -20 $(ECO_BUILD)/abstract.log; exit 1; }

$(ECO_BUILD)/cresco_dtc_%.lib: $(ECO_BUILD)/final.gds flow/top_timing_view.tcl
	FLOW_LIBS="$(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_$(FLOW_CORNER_$*).lib \
	  $(foreach macro,$(cresco_dtc_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_$(FLOW_SRAM_CORNER_$*).lib) \
	  $(route_build)/dtc_antenna_$*.lib" \
	FLOW_ODB=$(ECO_BUILD)/final.odb FLOW_SDC=$(cresco_dtc_FLOW_SDC) FLOW_CORNER=$* FLOW_VIEW=$@ \
	FLOW_SPEF=$(ECO_BUILD)/$(route_view_spef_$*) \
	  $(call tools_pnr,flow/top_timing_view.tcl,$(ECO_BUILD)/timing_view_$*.log) \
	  || { tail -20 $(ECO_BUILD)/timing_view_$*.log; exit 1; }

# RELEASE 1.2 REBUILT
# The checkout must build release 1.2's layouts again, byte for byte, before
# the ECO starts from them: DEF and netlist of both levels, and the GDS but
# for the dates of its records, against the release 1.2 run's digests.
# make release-1.2-digests RELEASE_1_2_RUN=DIR writes the list from that
# run's build folder.
RELEASE_1_2_DIGESTS := runs/release_1_2_layouts.txt

.PHONY: check-release-1.2 release-1.2-digests
check-release-1.2: scripts/same_layout.py
	$(PYTHON) scripts/same_layout.py --check-digests $(RELEASE_1_2_DIGESTS) --root $(FLOW_BUILD)

release-1.2-digests:
	test -n "$(RELEASE_1_2_RUN)" || { echo "release-1.2-digests: set RELEASE_1_2_RUN to the run's build folder"; exit 1; }
	$(PYTHON) scripts/same_layout.py --write-digests $(RELEASE_1_2_DIGESTS) --root $(RELEASE_1_2_RUN) \
	  --source "make release-1.2-digests from the release 1.2 run's build folder" $(RELEASE_1_1_FILES)

# RELEASE 1.3 KEPT
# Work on other products must leave release 1.3 as it was released: both
# levels' synthesized netlists, the partition's final views and the ECO top's
# final views against the release 1.3 run's digests (make
# release-1.3-digests RELEASE_1_3_RUN=DIR writes the list from that run's
# build folder)
RELEASE_1_3_DIGESTS := runs/release_1_3_layouts.txt
RELEASE_1_3_FILES := dtc_antenna/synth.v dtc_antenna/final.def dtc_antenna/final.v dtc_antenna/final.gds \
  cresco_dtc/synth.v release_1_3/cresco_dtc/final.def release_1_3/cresco_dtc/final.v release_1_3/cresco_dtc/final.gds

.PHONY: check-release-1.3 release-1.3-digests
check-release-1.3: scripts/same_layout.py
	$(PYTHON) scripts/same_layout.py --check-digests $(RELEASE_1_3_DIGESTS) --root $(FLOW_BUILD)

release-1.3-digests:
	test -n "$(RELEASE_1_3_RUN)" || { echo "release-1.3-digests: set RELEASE_1_3_RUN to the run's build folder"; exit 1; }
	$(PYTHON) scripts/same_layout.py --write-digests $(RELEASE_1_3_DIGESTS) --root $(RELEASE_1_3_RUN) \
	  --source "make release-1.3-digests from the release 1.3 run's build folder" $(RELEASE_1_3_FILES)

# CHECKS OF THE ECO LAYOUT
# The project's own checks of the top, run on release 1.3 by a make of their
# own with FLOW_BUILD=build/release_1_3. The final GDS is taken as built
# there, so that nothing of the top's flow runs again; every result goes to
# build/release_1_3/checks.
ECO_CHECKS := check-floorplan-final-cresco_dtc equivalence-final-cresco_dtc clock-measures-cresco_dtc flat-timing \
  scan-flush-cresco_dtc xcheck rate-change-netlist rate-change-sdf cell-census test-exit-sdf clock-pause-selected \
  reset-timed
# Release 1.3's clock targets: skew 0.40 ns and mode matching 10 ps at
# every corner, distortion 45 ps at the slow corner
ECO_CLOCK_LIMITS := --insertion 5.1 --skew 0.40 --matching 0.010 --duty 0.045 --duty-corner slow
# Every file of the two levels that a check reads is taken as built, so that
# no rule of the flow runs in build/release_1_3
ECO_AS_BUILT := $(addprefix $(ECO_BUILD)/,final.gds final_timing.v synth.v) \
  $(addprefix $(ECO_DIR)/dtc_antenna/,final.gds final_timing.v dtc_antenna.lef dtc_antenna_slow.lib dtc_antenna_typ.lib dtc_antenna_fast.lib)
ECO_CHECK_SETTINGS := FLOW_BUILD=$(ECO_DIR) $(addprefix -o ,$(ECO_AS_BUILT)) CLOCK_LIMITS="$(ECO_CLOCK_LIMITS)" \
  SCAN_NETLIST_dtc_antenna=$(ECO_DIR)/dtc_antenna/final.v SCAN_NETLIST_cresco_dtc=$(ECO_BUILD)/final.v \
  SCAN_REPORT_cresco_dtc=$(cresco_dtc_BUILD)/scan_chains.txt \
  XCHECK_VIEWS=cresco_dtc_final

.PHONY: eco-checks eco-pause-leave
eco-checks: final-release-1.3
	$(MAKE) -j 1 -k $(ECO_CHECKS) $(ECO_CHECK_SETTINGS)

# The residual window of leaving a restarting clock, a listed miss in
# signoff/pending, is measured outside make signoff as for release 1.2
eco-pause-leave: final-release-1.3
	$(MAKE) -j 1 -k clock-pause-leave $(ECO_CHECK_SETTINGS)

# HAND-OFF
# The views of release 1.3, from release 1.2's partition and the ECO top,
# into build/handoff as before, then the twelve-lag derivative's from its
# own layouts into build/handoff_lags12, each folder with its own MANIFEST
ECO_HANDOFF_RELEASE := release 1.3, release 1.2's partition and the top after the clock ECO of eco/lane_clock.tcl
LAGS12_HANDOFF_RELEASE := release 1.4, the twelve-lag derivative cresco_dtc_lags12 with four dtc_antenna_lags12

.PHONY: handoff
handoff: final-release-1.3
	$(MAKE) handoff-views FLOW_BUILD=$(ECO_DIR) $(addprefix -o ,$(ECO_AS_BUILT)) \
	  HANDOFF=$(FLOW_BUILD)/handoff HANDOFF_WORK=$(FLOW_BUILD)/handoff_work HANDOFF_RELEASE="$(ECO_HANDOFF_RELEASE)"
	$(MAKE) handoff-views HANDOFF_TOP=cresco_dtc_lags12 HANDOFF_PARTITION=dtc_antenna_lags12 \
	  HANDOFF=$(FLOW_BUILD)/handoff_lags12 HANDOFF_WORK=$(FLOW_BUILD)/handoff_lags12_work HANDOFF_RELEASE="$(LAGS12_HANDOFF_RELEASE)"
