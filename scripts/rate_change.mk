# RATE CHANGES ON THE NETLISTS
# The bench's rate_change test on the routed netlists, with the lane-clock
# monitor at the switch output and at every partition's lane_clk pin. It reads
# what the flow left in build/ and builds nothing, so a missing netlist fails it.
RATE_CHANGE_TOP ?= $(FLOW_BUILD)/$(TOP)/final.v
RATE_CHANGE_PARTITION ?= $(FLOW_BUILD)/$(PARTITION)/final.v
RATE_CHANGE_OUT ?= $(CHECKS_BUILD)/rate_change

rate_change_bench = tb/dtc_tb_pkg.sv tb/dtc_host.sv tb/dtc_lanes.sv tb/cresco_dtc_tb.sv \
  tests/rate_change/lane_clock_monitor.sv tests/rate_change/lane_clock_bind.sv

.PHONY: rate-change-netlist rate-change-faults rate-change-sdf-faults
rate-change-netlist: $(rate_change_bench) tools/rate_change.sh
	tools/rate_change.sh $(RATE_CHANGE_OUT)/netlist $(RATE_CHANGE_TOP) $(RATE_CHANGE_PARTITION)

# The check must fail on a top netlist whose switch has lost both of its
# interlocks: neither side sees the other's enable, and side B's select
# synchronizer always wants B, so that both sides run at once and the output
# gate passes short phases. The sequence in clk_hk alone keeps break before
# make, so cutting the cross synchronizers by themselves changes nothing.
RATE_CHANGE_FAULTS := $(RATE_CHANGE_OUT)/faults

rate-change-faults: $(rate_change_bench) tools/rate_change.sh tests/faults/netlist_fault.py
	rm -rf $(RATE_CHANGE_FAULTS)
	mkdir -p $(RATE_CHANGE_FAULTS)
	python3 tests/faults/netlist_fault.py tie-low $(RATE_CHANGE_TOP) $(RATE_CHANGE_FAULTS)/cut.v \
	  --instances 'u_clock_switch.u_[ab]_enabled_sync.stage1_q*' --pin D
	python3 tests/faults/netlist_fault.py tie-high $(RATE_CHANGE_FAULTS)/cut.v $(RATE_CHANGE_FAULTS)/top.v \
	  --instances 'u_clock_switch.u_want_b_sync.stage1_q*' --pin D
	if tools/rate_change.sh $(RATE_CHANGE_FAULTS)/run $(RATE_CHANGE_FAULTS)/top.v $(RATE_CHANGE_PARTITION); then \
	  echo "rate-change-faults: the fault passed"; exit 1; fi
	grep -q '^PULSE short' $(RATE_CHANGE_FAULTS)/run/run.log
	grep -q '^PULSE FAIL' $(RATE_CHANGE_FAULTS)/run/run.log
	@echo "rate-change-faults: the switch without its interlocks fails the check on a short lane-clock phase"

# RATE CHANGES ON THE RTL
# The bench's rate_change run on the RTL of TOP, whose assertions hold every
# lane-clock phase at the switch and at each partition pin to 3.5 ns. The run
# must have read TOP's own RTL and counted 200 changes.
.PHONY: rate-change-rtl
rate-change-rtl: tb/dtc_tb_pkg.sv tb/dtc_host.sv tb/dtc_lanes.sv tb/cresco_dtc_tb.sv tools/bench_rtl.sh
	BENCH_RTL_DESIGN=$(TOP) tools/bench_rtl.sh $(RATE_CHANGE_OUT)/rtl . rate_change
	grep -q '/rtl/$(TOP)\.sv$$' $(RATE_CHANGE_OUT)/rtl/files.f \
	  || { echo "rate-change-rtl: the run did not read rtl/$(TOP).sv"; exit 1; }
	test "$$(awk '$$1 == "FIGURE" && $$2 == "rate_changes" { print $$3 }' $(RATE_CHANGE_OUT)/rtl/run.log)" -ge 200

# RATE CHANGES WITH THE LAYOUT'S DELAYS
# The same run on the netlists that the timer links, annotated with the
# timer's SDF of both levels in one session at one corner, so that the
# partitions' delays see the slews of the top's tree. The session reads the
# mode A constraints and takes their case analysis off, since both sample
# clocks run through the switch. Each file holds the corner's min and max
# delays, which differ only where a pin sees several slews; the slow run takes
# max and the fast run min.
RATE_CHANGE_SDF_OUT ?= $(RATE_CHANGE_OUT)/sdf
RATE_CHANGE_SDF_MODE := func_a
RATE_CHANGE_SDF_CORNERS := slow fast
RATE_CHANGE_SDF_DELAY_slow := max
RATE_CHANGE_SDF_DELAY_fast := min

rate_change_sdf_file = $(RATE_CHANGE_SDF_OUT)/$(TOP).$(1).sdf
rate_change_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

define rate_change_sdf
.PHONY: sdf-$(TOP)-$(1) rate-change-sdf-$(1)
sdf-$(TOP)-$(1):
	$(call timing_design,$(TOP),$(RATE_CHANGE_SDF_MODE),$(1)) TIMING_CORNER=$(1) \
	  tools/timing_session.sh scripts/write_sdf.tcl $(RATE_CHANGE_SDF_OUT)/$(TOP).$(1)
	grep '^write sdf' $(RATE_CHANGE_SDF_OUT)/$(TOP).$(1).log

rate-change-sdf-$(1): sdf-$(TOP)-$(1) $(rate_change_bench) tools/rate_change.sh
	tools/rate_change.sh --sdf $(RATE_CHANGE_SDF_DELAY_$(1)):$(call rate_change_sdf_file,$(1)) \
	  $(RATE_CHANGE_SDF_OUT)/$(1) $(TIMING_NETLISTS_$(TOP))
endef

$(foreach corner,$(RATE_CHANGE_SDF_CORNERS),$(eval $(call rate_change_sdf,$(corner))))

# Both corners run even when one fails, then the shortest phases of both
.PHONY: rate-change-sdf
rate-change-sdf:
	status=0; \
	$(rate_change_make) -k $(RATE_CHANGE_SDF_CORNERS:%=rate-change-sdf-%) || status=1; \
	for corner in $(RATE_CHANGE_SDF_CORNERS); do \
	  awk -v corner=$$corner '$$1 == "FIGURE" && $$2 ~ /^lane_clock_(high|low)_ns_/ { \
	    point = $$2; sub(/^lane_clock_(high|low)_ns_/, "", point); \
	    phase[point, ($$2 ~ /_high_/) ? "high" : "low"] = $$3; if (!(point in seen)) { seen[point]; order[++n] = point } } \
	    END { for (i = 1; i <= n; i++) printf "rate-change-sdf %s %-16s shortest high %s ns, low %s ns\n", \
	      corner, order[i], phase[order[i], "high"], phase[order[i], "low"] }' \
	    $(RATE_CHANGE_SDF_OUT)/$$corner/run.log 2>/dev/null || echo "rate-change-sdf $$corner: no run"; \
	done; \
	exit $$status

# The check must fail on the fast corner's file with the fall delay of the
# tree buffer that drives u_ant2's lane_clk made 0.3 ns longer. The low phase
# at u_ant2 must then be short, and shorter by the fault than at u_ant0, which
# the buffer does not drive.
RATE_CHANGE_SDF_FAULTS := $(RATE_CHANGE_SDF_OUT)/faults

rate-change-sdf-faults: sdf-$(TOP)-fast $(rate_change_bench) tools/rate_change.sh tests/faults/sdf_fault.py
	rm -rf $(RATE_CHANGE_SDF_FAULTS)
	mkdir -p $(RATE_CHANGE_SDF_FAULTS)
	python3 tests/faults/sdf_fault.py late-fall $(call rate_change_sdf_file,fast) $(RATE_CHANGE_SDF_FAULTS)/late_fall.sdf \
	  --netlist $(firstword $(TIMING_NETLISTS_$(TOP))) --partition u_ant2 --pin lane_clk --delay 0.3
	if tools/rate_change.sh --sdf min:$(RATE_CHANGE_SDF_FAULTS)/late_fall.sdf $(RATE_CHANGE_SDF_FAULTS)/run \
	  $(TIMING_NETLISTS_$(TOP)); then \
	  echo "rate-change-sdf-faults: the fault passed"; exit 1; fi
	grep -q '^PULSE short low phase .* at u_ant2_lane_clk' $(RATE_CHANGE_SDF_FAULTS)/run/run.log
	awk '$$1 == "FIGURE" { figure[$$2] = $$3 } \
	  END { low = figure["lane_clock_low_ns_u_ant2_lane_clk"]; other = figure["lane_clock_low_ns_u_ant0_lane_clk"]; \
	    exit !(low != "" && other != "" && low < 3.5 && low < other - 0.25) }' $(RATE_CHANGE_SDF_FAULTS)/run/run.log
	@echo "rate-change-sdf-faults: the late fall of the tree buffer fails the check on a short low phase at u_ant2"
