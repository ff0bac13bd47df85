# CLOCK PAUSES ON THE TIMED NETLISTS
# A sample clock pauses and restarts at its port while the netlists run with
# the timer's SDF. The pause of the selected clock (pause_a, pause_b) must
# pass. A pause that ends in a change of side (leave_a and leave_b by a RATE
# write, leave_b_reset by rst_hk_n) can meet the clear of the enable that the
# change asks for, which no logic can prevent. The checks read the netlists
# and the rate-change SDF files of CLOCK_PAUSE_BUILD and build nothing, so
# a missing input fails them (make sdf-TOP-slow sdf-TOP-fast writes the SDF
# files of build/).
CLOCK_PAUSE_BUILD ?= $(FLOW_BUILD)
CLOCK_PAUSE_TOP ?= $(CLOCK_PAUSE_BUILD)/$(TOP)/final_timing.v
CLOCK_PAUSE_PARTITION ?= $(CLOCK_PAUSE_BUILD)/$(PARTITION)/final_timing.v
CLOCK_PAUSE_SDF_slow ?= $(CLOCK_PAUSE_BUILD)/$(CHECKS_FOLDER)/rate_change/sdf/$(TOP).slow.sdf
CLOCK_PAUSE_SDF_fast ?= $(CLOCK_PAUSE_BUILD)/$(CHECKS_FOLDER)/rate_change/sdf/$(TOP).fast.sdf
CLOCK_PAUSE_OUT ?= $(CHECKS_BUILD)/clock_pause

CLOCK_PAUSE_CORNERS := slow fast
CLOCK_PAUSE_DELAY_slow := max
CLOCK_PAUSE_DELAY_fast := min
CLOCK_PAUSE_SELECTED := pause_a pause_b
CLOCK_PAUSE_LEAVE := leave_a leave_b leave_b_reset

clock_pause_bench = tb/dtc_tb_pkg.sv tb/dtc_host.sv tb/dtc_lanes.sv tests/clock_pause/clock_pause_tb.sv \
  tests/rate_change/lane_clock_monitor.sv tests/clock_pause/lane_clock_bind.sv tests/dtc_product.svh
clock_pause_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

define clock_pause_run
.PHONY: clock-pause-$(1)-$(2)
clock-pause-$(1)-$(2): $(clock_pause_bench) tools/clock_pause.sh tools/clock_pause.py
	tools/clock_pause.sh $(CLOCK_PAUSE_OUT)/$(1)/$(2) $(2) $(CLOCK_PAUSE_DELAY_$(1)):$(CLOCK_PAUSE_SDF_$(1)) \
	  $(CLOCK_PAUSE_TOP) $(CLOCK_PAUSE_PARTITION)
endef

$(foreach corner,$(CLOCK_PAUSE_CORNERS),$(foreach test,$(CLOCK_PAUSE_SELECTED) $(CLOCK_PAUSE_LEAVE), \
  $(eval $(call clock_pause_run,$(corner),$(test)))))

# Every run goes on when one fails, then each run's verdict and window
clock_pause_summary = for corner in $(CLOCK_PAUSE_CORNERS); do for test in $(1); do \
	  run=$(CLOCK_PAUSE_OUT)/$$corner/$$test; \
	  echo "clock-pause $$corner $$test: $$(cat $$run/verdict.txt 2>/dev/null || echo no verdict)"; \
	  grep -hE 'latch window|FAIL' $$run/summary.txt 2>/dev/null | sed "s|^clock_pause:|clock-pause $$corner $$test:|"; \
	done; done

.PHONY: clock-pause-selected clock-pause-leave clock-pause
clock-pause-selected:
	status=0; \
	$(clock_pause_make) -k $(foreach corner,$(CLOCK_PAUSE_CORNERS),$(CLOCK_PAUSE_SELECTED:%=clock-pause-$(corner)-%)) || status=1; \
	$(call clock_pause_summary,$(CLOCK_PAUSE_SELECTED)); \
	exit $$status

clock-pause-leave:
	status=0; \
	$(clock_pause_make) -k $(foreach corner,$(CLOCK_PAUSE_CORNERS),$(CLOCK_PAUSE_LEAVE:%=clock-pause-$(corner)-%)) || status=1; \
	$(call clock_pause_summary,$(CLOCK_PAUSE_LEAVE)); \
	exit $$status

clock-pause:
	status=0; \
	$(clock_pause_make) -k clock-pause-selected clock-pause-leave || status=1; \
	exit $$status

# The check must fail on a top netlist whose clk_a gate is ANDed once more
# with its enable behind the latch. Every change away from A then clears the
# enable while clk_a is high, and the switch output must show a short high
# phase. The leave_a run holds such changes on any switch, with a sparser
# sweep.
CLOCK_PAUSE_FAULTS := $(CLOCK_PAUSE_OUT)/faults

.PHONY: clock-pause-faults
clock-pause-faults: $(clock_pause_bench) tools/clock_pause.sh tools/clock_pause.py tests/faults/clock_pause_fault.py
	rm -rf $(CLOCK_PAUSE_FAULTS)
	mkdir -p $(CLOCK_PAUSE_FAULTS)
	python3 tests/faults/clock_pause_fault.py gate-after-latch $(CLOCK_PAUSE_TOP) $(CLOCK_PAUSE_FAULTS)/top.v --side a
	if tools/clock_pause.sh $(CLOCK_PAUSE_FAULTS)/run leave_a min:$(CLOCK_PAUSE_SDF_fast) \
	  $(CLOCK_PAUSE_FAULTS)/top.v $(CLOCK_PAUSE_PARTITION) +fine_step_ps=50 +later_edge=-1 +coarse_step_ns=10; then \
	  echo "clock-pause-faults: the fault passed"; exit 1; fi
	grep -q '^PULSE short high phase .* at switch_output' $(CLOCK_PAUSE_FAULTS)/run/run.log
	grep -q '^PULSE FAIL' $(CLOCK_PAUSE_FAULTS)/run/run.log
	grep -Eq 'FAIL, [0-9]+ lane-clock phases under 3.5 ns in the pause events' $(CLOCK_PAUSE_FAULTS)/run/summary.txt
	@echo "clock-pause-faults: the enable behind the latch fails the check on a short high phase at the switch output"
