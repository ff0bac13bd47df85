# LANE RESET IN A CORR_SHIFT WRITE ON THE TIMED NETLISTS
# rst_lane_n falls so that the enable of partition 0's CORR_SHIFT clock gate
# (or, in a cycle without a change of it, the reset's arrival at its logic)
# lands in 10-ps steps across the gate latch's setup window, in each lane
# cycle of a CORR_SHIFT write, on the netlists that the timer links with the
# timer's SDF at the slow (max) and fast (min) corners. Each point checks the
# bank in reset and the value read back once the write is acknowledged, and
# the next dump follows every point whose enable fell inside the window.
# The netlists and wires are those of RESET_TIMED_TOP_DIR and
# RESET_TIMED_PARTITION_DIR, whose final files may come from another build
# or an ECO of the top. The SDF files are written for them under
# RESET_TIMED_OUT.
RESET_TIMED_TOP_DIR ?= $(FLOW_BUILD)/$(TOP)
RESET_TIMED_PARTITION_DIR ?= $(FLOW_BUILD)/$(PARTITION)
RESET_TIMED_OUT ?= $(CHECKS_BUILD)/reset_timed
RESET_TIMED_NETLISTS = $(RESET_TIMED_TOP_DIR)/final_timing.v $(RESET_TIMED_PARTITION_DIR)/final_timing.v
RESET_TIMED_SDF_DIR ?= $(RESET_TIMED_OUT)/sdf
RESET_TIMED_CORNERS := slow fast
RESET_TIMED_DELAY_slow := max
RESET_TIMED_DELAY_fast := min

reset_timed_bench = tb/dtc_tb_pkg.sv tb/dtc_host.sv tb/dtc_lanes.sv tests/reset_timed/reset_timed_tb.sv \
  tests/rate_change/lane_clock_monitor.sv tests/reset_timed/lane_clock_bind.sv tests/dtc_product.svh \
  tools/reset_timed.sh tools/reset_timed.py
reset_timed_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The rate-change run's SDF session on these netlists and their wires. It runs
# with each corner's run, so that the file always belongs to the netlists given,
# and it depends on no file, so that it never starts the flow.
define reset_timed_corner
.PHONY: reset-timed-sdf-$(1) reset-timed-$(1)
reset-timed-sdf-$(1):
	$(reset_timed_make) sdf-$(TOP)-$(1) RATE_CHANGE_SDF_OUT=$(RESET_TIMED_SDF_DIR) \
	  TIMING_NETLISTS_$(TOP)="$(RESET_TIMED_NETLISTS)" TIMING_SPEF_DIR_$(TOP)=$(RESET_TIMED_TOP_DIR) \
	  TIMING_SPEF_DIR_$(PARTITION)=$(RESET_TIMED_PARTITION_DIR)

reset-timed-$(1): reset-timed-sdf-$(1) $(reset_timed_bench)
	/usr/bin/time -f 'reset-timed-$(1): %e s' tools/reset_timed.sh \
	  --sdf $(RESET_TIMED_DELAY_$(1)):$(RESET_TIMED_SDF_DIR)/$(TOP).$(1).sdf $(RESET_TIMED_OUT)/$(1) \
	  $(RESET_TIMED_NETLISTS)
endef

$(foreach corner,$(RESET_TIMED_CORNERS),$(eval $(call reset_timed_corner,$(corner))))

# Both corners run even when one fails, then each corner's verdict and figures
.PHONY: reset-timed
reset-timed:
	status=0; \
	$(reset_timed_make) -k $(RESET_TIMED_CORNERS:%=reset-timed-%) || status=1; \
	for corner in $(RESET_TIMED_CORNERS); do \
	  echo "reset-timed $$corner: $$(cat $(RESET_TIMED_OUT)/$$corner/verdict.txt 2>/dev/null || echo no verdict)"; \
	  grep -hE ' points of |rst_lane_n falls|kept its value|timing checks at the latch|next dumps|FAIL' \
	    $(RESET_TIMED_OUT)/$$corner/summary.txt 2>/dev/null | sed "s|^reset_timed:|reset-timed $$corner:|"; \
	done; \
	exit $$status

# The check must fail on a partition netlist whose CORR_SHIFT flops take the
# lane reset in place of the host reset, so that the bank loses its value in
# every lane reset. A few points of the write's first cycle at the fast
# corner suffice: the bank must read zero in reset at each of them.
RESET_TIMED_FAULTS := $(RESET_TIMED_OUT)/faults

.PHONY: reset-timed-faults
reset-timed-faults: reset-timed-sdf-fast $(reset_timed_bench) tests/faults/netlist_fault.py
	rm -rf $(RESET_TIMED_FAULTS)
	mkdir -p $(RESET_TIMED_FAULTS)
	python3 tests/faults/netlist_fault.py copy-net $(RESET_TIMED_PARTITION_DIR)/final_timing.v \
	  $(RESET_TIMED_FAULTS)/partition.v --instances 'u_regs.corr_shift*' --pin RESET_B --from 'u_regs.request*'
	if RESET_TIMED_JOBS=1 RESET_TIMED_THREADS=4 RESET_TIMED_STEP_PS=100 tools/reset_timed.sh \
	  --sdf min:$(RESET_TIMED_SDF_DIR)/$(TOP).fast.sdf $(RESET_TIMED_FAULTS)/run \
	  $(RESET_TIMED_TOP_DIR)/final_timing.v $(RESET_TIMED_FAULTS)/partition.v +first_cycle=0 +last_cycle=0; then \
	  echo "reset-timed-faults: the fault passed"; exit 1; fi
	grep -q '^BENCH FAIL at .*: point 0, cycle 0, offset -\?[0-9]* ps: the bank held 0x00 in reset' \
	  $(RESET_TIMED_FAULTS)/run/run0/run.log
	grep -Eq 'FAIL, readback, bank in reset or lost flops failed in [1-9][0-9]* points' \
	  $(RESET_TIMED_FAULTS)/run/summary.txt
	@echo "reset-timed-faults: a bank cleared by the lane reset fails the check on its value in reset"
