# POWER BREAKDOWN
# Power by class and flops by unit from each level's sign-off power run, with
# the flops' clock gating read from the routed DEF
POWER_SIGNOFF ?= $(FLOW_BUILD)/signoff
POWER_LAYOUT ?= $(FLOW_BUILD)
POWER_OUT := $(CHECKS_BUILD)/power

.PHONY: power-breakdown power-breakdown-faults
power-breakdown: $(foreach level,$(PARTITION) $(TOP),$(POWER_OUT)/$(level).txt)

$(POWER_OUT)/%.txt: $(POWER_SIGNOFF)/%/power/instances.tsv $(POWER_LAYOUT)/%/final.def scripts/power_breakdown.py
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py $< --def $(POWER_LAYOUT)/$*/final.def --registers 40 > $@.part
	mv $@.part $@
	cat $@

# The script must fail on a table without a column and on a line whose
# figures are not numbers
power-breakdown-faults: scripts/power_breakdown.py tests/cases/power_checks/missing_column.tsv \
  tests/cases/power_checks/unparsed_line.tsv
	mkdir -p $(POWER_OUT)
	for case in missing_column unparsed_line; do \
	  if $(PYTHON) scripts/power_breakdown.py tests/cases/power_checks/$$case.tsv > $(POWER_OUT)/$$case.log 2>&1; then \
	    echo "power-breakdown-faults: $$case passed"; exit 1; fi; \
	  grep -q '^power_breakdown: ' $(POWER_OUT)/$$case.log || exit 1; \
	  cat $(POWER_OUT)/$$case.log; \
	done
	@echo "power-breakdown-faults: both bad tables fail the script"
