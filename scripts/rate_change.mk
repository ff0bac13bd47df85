# RATE CHANGES ON THE NETLISTS
# The bench's rate_change test on the routed netlists, with the lane-clock
# monitor at the switch output and at every partition's lane_clk pin. It reads
# what the flow left in build/ and builds nothing, so a missing netlist fails it.
RATE_CHANGE_TOP ?= $(FLOW_BUILD)/cresco_dtc/final.v
RATE_CHANGE_PARTITION ?= $(FLOW_BUILD)/dtc_antenna/final.v
RATE_CHANGE_OUT ?= $(FLOW_BUILD)/checks/rate_change

rate_change_bench = tb/dtc_tb_pkg.sv tb/dtc_host.sv tb/dtc_lanes.sv tb/cresco_dtc_tb.sv \
  tests/rate_change/lane_clock_monitor.sv tests/rate_change/lane_clock_bind.sv

.PHONY: rate-change-netlist rate-change-faults
rate-change-netlist: $(rate_change_bench) tools/rate_change.sh
	tools/rate_change.sh $(RATE_CHANGE_OUT)/netlist $(RATE_CHANGE_TOP) $(RATE_CHANGE_PARTITION)

# The check must fail on a top netlist whose switch sees neither side's enable
# from the other, so that both sides can run at once and the OR gate passes
# short phases
RATE_CHANGE_FAULTS := $(RATE_CHANGE_OUT)/faults

rate-change-faults: $(rate_change_bench) tools/rate_change.sh tests/faults/netlist_fault.py
	rm -rf $(RATE_CHANGE_FAULTS)
	mkdir -p $(RATE_CHANGE_FAULTS)
	python3 tests/faults/netlist_fault.py tie-low $(RATE_CHANGE_TOP) $(RATE_CHANGE_FAULTS)/top.v \
	  --instances 'u_clock_switch.u_[ab]_enabled_sync.stage1_q*' --pin D
	if tools/rate_change.sh $(RATE_CHANGE_FAULTS)/run $(RATE_CHANGE_FAULTS)/top.v $(RATE_CHANGE_PARTITION); then \
	  echo "rate-change-faults: the fault passed"; exit 1; fi
	grep -q '^PULSE short' $(RATE_CHANGE_FAULTS)/run/run.log
	grep -q '^PULSE FAIL' $(RATE_CHANGE_FAULTS)/run/run.log
	@echo "rate-change-faults: the cut enable synchronizers fail the check on a short lane-clock phase"
