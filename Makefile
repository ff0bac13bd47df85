FLOW_THREADS ?= 8
SIGNOFF_CORES ?= 8
PYTHON ?= python3
LEVELS := dtc_antenna cresco_dtc dtc_antenna_lags12 cresco_dtc_lags12

.PHONY: all cases check-cases model function early ci signoff signoff-levels signoff-builds signoff-scripts handoff

all: ci

include flow/flow.mk
include scripts/checks.mk
include scripts/signoff_scripts.mk
include scripts/rate_change.mk
include scripts/clock_pause.mk
include scripts/test_exit.mk
include scripts/reset_timed.mk
include scripts/power.mk
include flow/handoff.mk

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be what the model gives today, and every case that
# it writes must be committed
check-cases: cases
	git diff --exit-code --stat -- tests/cases
	@untracked=$$(git ls-files --others --exclude-standard -- tests/cases); \
	if [ -n "$$untracked" ]; then echo "cases not committed:"; echo "$$untracked" | head -20; exit 1; fi

# The base at ten lags, then the derivative at twelve
model:
	$(PYTHON) model/check_loop.py
	$(PYTHON) model/check_loop.py --lags 12

# SIGN-OFF GROUPS
# Each group of checks writes to its own folder, since a run empties its folder first
function: $(foreach level,$(LEVELS),function-$(level))

function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/$*.function

early: early-dtc_antenna early-cresco_dtc-synth early-dtc_antenna_lags12 early-cresco_dtc_lags12-synth

# The tops are not placed in CI, so their early runs read the synthesized netlists
early-%-synth: build/%/synth.v
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early build/$*/synth.v --out build/signoff/$*.early

# SIGN-OFF
# Release 1.1 from its own commit, whose final DEFs are the starts of both
# levels' frozen checks, then every level of both products from the
# checkout to GDS, the sign-off command on each level, then the project's
# own scripts on the final layouts and netlists. The top's
# make starts only once the partition's routed views exist, because make
# picks the views that it finds when it reads the flow's rules. Every step
# runs even when one before it failed, and any failure fails the target.
SIGNOFF_OUT := build/signoff
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS := check-floorplan-final-dtc_antenna check-floorplan-final-cresco_dtc \
  equivalence-final-dtc_antenna equivalence-final-cresco_dtc \
  clock-measures flat-timing scan-flush-dtc_antenna scan-flush-cresco_dtc \
  xcheck rate-change-netlist rate-change-sdf cell-census check-release-1.1 power-breakdown \
  test-exit-rtl test-exit-sdf clock-pause-selected reset-timed
SIGNOFF_SETTINGS := SCAN_NETLIST_dtc_antenna=$(FLOW_BUILD)/dtc_antenna/final.v \
  SCAN_NETLIST_cresco_dtc=$(FLOW_BUILD)/cresco_dtc/final.v \
  XCHECK_VIEWS="rtl dtc_antenna_final cresco_dtc_final"

signoff:
	status=0; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: every level and script passed"

# The partitions first, since the tops' checks take their verdicts as those
# of the cells inside them, then the two tops side by side, each on its
# own share of the cores and in its own folder; each one's log goes beside it
SIGNOFF_PARTITIONS := dtc_antenna dtc_antenna_lags12
SIGNOFF_TOPS := cresco_dtc cresco_dtc_lags12
SIGNOFF_SHARE ?= 5

signoff-levels: signoff-builds
	status=0; \
	$(MAKE) -k -j $(words $(SIGNOFF_PARTITIONS)) $(SIGNOFF_PARTITIONS:%=signoff-config-%) SIGNOFF_SHARE=7 || status=1; \
	$(MAKE) -k -j $(words $(SIGNOFF_TOPS)) $(SIGNOFF_TOPS:%=signoff-config-%) || status=1; \
	exit $$status

signoff-config-%:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -j $(SIGNOFF_SHARE) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(SIGNOFF_OUT)/$*.log; exit $$status

# Nothing of the levels' flow reads release 1.1, which only the sign-off
# runs need, so it is built beside the flow in a make of its own, niced to
# leave the flow ahead, and each keeps its own thread count. The
# derivative's levels share no built file with the base's and are built
# beside them in a make of their own. Each log goes to its folder, and the sign-off
# runs wait for all three.
LAGS12_MAKE_LOG := $(FLOW_BUILD)/lags12.make.log

signoff-builds:
	mkdir -p $(RELEASE_1_1_DIR)
	status=0; \
	nice -n 5 $(MAKE) release-1.1 > $(RELEASE_1_1_DIR)/make.log 2>&1 & release=$$!; \
	{ $(MAKE) final-dtc_antenna_lags12 && $(MAKE) abstract-dtc_antenna_lags12 \
	  && $(MAKE) final-cresco_dtc_lags12 views-cresco_dtc_lags12; } > $(LAGS12_MAKE_LOG) 2>&1 & lags12=$$!; \
	{ $(MAKE) final-dtc_antenna && $(MAKE) abstract-dtc_antenna \
	  && $(MAKE) final-cresco_dtc views-cresco_dtc; } || status=1; \
	wait $$lags12 || { tail -20 $(LAGS12_MAKE_LOG); echo "the derivative's levels failed, see $(LAGS12_MAKE_LOG)"; status=1; }; \
	wait $$release || { tail -20 $(RELEASE_1_1_DIR)/make.log; echo "release-1.1 failed, see $(RELEASE_1_1_DIR)/make.log"; status=1; }; \
	exit $$status

# The base's checks and the derivative's side by side, each list in order,
# since checks of one product share their timing files
signoff-scripts:
	$(MAKE) -k -j 2 signoff-scripts-base signoff-scripts-lags12

signoff-scripts-base:
	$(MAKE) -j 1 -k $(SIGNOFF_SCRIPTS) $(SIGNOFF_SETTINGS)

# TWELVE-LAG DERIVATIVE
# The same scripts on the derivative's levels, which build beside the
# base's in this build folder, with the derivative's names and the
# specification's clock limits, into build/checks_lags12. Every file of the
# two levels that a script reads is taken as built, so that a layout not yet
# built fails its scripts and no rule of the flow starts.
LAGS12_PARTITION := dtc_antenna_lags12
LAGS12_TOP := cresco_dtc_lags12
SIGNOFF_SCRIPTS_LAGS12 := check-floorplan-final-$(LAGS12_PARTITION) check-floorplan-final-$(LAGS12_TOP) \
  equivalence-final-$(LAGS12_PARTITION) equivalence-final-$(LAGS12_TOP) \
  clock-measures flat-timing scan-flush-$(LAGS12_PARTITION) scan-flush-$(LAGS12_TOP) \
  xcheck rate-change-rtl rate-change-netlist rate-change-sdf cell-census power-breakdown \
  test-exit-rtl test-exit-sdf clock-pause-selected reset-timed
LAGS12_AS_BUILT := $(foreach level,$(LAGS12_PARTITION) $(LAGS12_TOP), \
  $(addprefix $(FLOW_BUILD)/$(level)/,synth.v placed.v final.gds final.def final.v final.odb final_timing.v)) \
  $(addprefix $(FLOW_BUILD)/$(LAGS12_PARTITION)/$(LAGS12_PARTITION),.lef _slow.lib _typ.lib _fast.lib)
SIGNOFF_SETTINGS_LAGS12 := PARTITION=$(LAGS12_PARTITION) TOP=$(LAGS12_TOP) CHECKS_FOLDER=checks_lags12 \
  $(addprefix -o ,$(LAGS12_AS_BUILT)) \
  SCAN_NETLIST_$(LAGS12_PARTITION)=$(FLOW_BUILD)/$(LAGS12_PARTITION)/final.v \
  SCAN_NETLIST_$(LAGS12_TOP)=$(FLOW_BUILD)/$(LAGS12_TOP)/final.v \
  XCHECK_VIEWS="rtl $(LAGS12_PARTITION)_final $(LAGS12_TOP)_final"

# The scripts that need the RTL alone
SIGNOFF_RTL_LAGS12 := rate-change-rtl test-exit-rtl xcheck-rtl

.PHONY: signoff-scripts-lags12 signoff-rtl-lags12
signoff-scripts-lags12:
	$(MAKE) -j 1 -k $(SIGNOFF_SCRIPTS_LAGS12) $(SIGNOFF_SETTINGS_LAGS12)

signoff-rtl-lags12:
	$(MAKE) -j 1 -k $(SIGNOFF_RTL_LAGS12) $(SIGNOFF_SETTINGS_LAGS12)

# HAND-OFF
# The base's views into build/handoff, then the derivative's into
# build/handoff_lags12, each folder with its own MANIFEST
HANDOFF_BASE_RELEASE := release 1.5, cresco_dtc with four dtc_antenna
LAGS12_HANDOFF_RELEASE := release 1.5, the twelve-lag derivative cresco_dtc_lags12 with four dtc_antenna_lags12

.PHONY: handoff
handoff:
	$(MAKE) handoff-views HANDOFF_RELEASE="$(HANDOFF_BASE_RELEASE)"
	$(MAKE) handoff-views HANDOFF_TOP=cresco_dtc_lags12 HANDOFF_PARTITION=dtc_antenna_lags12 \
	  HANDOFF=$(FLOW_BUILD)/handoff_lags12 HANDOFF_WORK=$(FLOW_BUILD)/handoff_lags12_work HANDOFF_RELEASE="$(LAGS12_HANDOFF_RELEASE)"

# CONTINUOUS INTEGRATION
ci: check-cases function ci-flow early
