FLOW_THREADS ?= 8
SIGNOFF_CORES ?= 8
PYTHON ?= python3
LEVELS := dtc_antenna cresco_dtc

.PHONY: all cases check-cases model function early ci

all: ci

include flow/flow.mk
include scripts/checks.mk
include scripts/signoff_scripts.mk

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be what the model gives today
check-cases: cases
	git diff --exit-code --stat -- tests/cases

model:
	$(PYTHON) model/check_loop.py

# SIGN-OFF GROUPS
# Each group of checks writes to its own folder, since a run empties its folder first
function: $(foreach level,$(LEVELS),function-$(level))

function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/$*.function

early: early-dtc_antenna early-cresco_dtc-synth

# The top is not placed in CI, so its early run reads the synthesized netlist
early-cresco_dtc-synth: build/cresco_dtc/synth.v
	signoff run signoff/cresco_dtc.toml -j $(SIGNOFF_CORES) --early build/cresco_dtc/synth.v --out build/signoff/cresco_dtc.early

# CONTINUOUS INTEGRATION
ci: check-cases function ci-flow early
