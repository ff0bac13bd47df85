# TEST-MODE EXIT ON THE NETLISTS
# test_mode falls with clk_hk, clk_a and clk_b running, after a real shift of
# the housekeeping chain has loaded the rate select and the pending rate. The
# run takes the netlists that the timer links, with the timer's SDF of one
# corner, the files of the rate-change run, which its sdf-TOP-CORNER
# target writes where they are missing. Every path can be given on the
# command line, so that the run also takes another release's netlists.
TEST_EXIT_NETLISTS ?= $(TIMING_NETLISTS_$(TOP))
TEST_EXIT_OUT ?= $(CHECKS_BUILD)/test_exit
TEST_EXIT_SDF_slow ?= $(call rate_change_sdf_file,slow)
TEST_EXIT_SDF_fast ?= $(call rate_change_sdf_file,fast)
TEST_EXIT_CORNERS := slow fast

# The sweep: the whole clk_hk period in 250-ps steps for each of the four
# scanned states, 10-ps steps over 600 ps around each offset of
# TEST_EXIT_CENTERS for the two states with a pending change at three phases
# of the sample clocks, and a grid of 16 x 16 phases of clk_a and clk_b at
# each offset of TEST_EXIT_PHASE_OFFSETS (comma-separated). Offsets count in ps from a rising
# edge of clk_hk at the port. The centers are the rising edge and the offset
# at which release 1.0 changed from taking the scanned select to taking the
# pending value first, and the grid lies inside the window in which it made
# both changes (run record *Test-mode exit with clocks running*).
TEST_EXIT_CENTERS ?= -2400 0
TEST_EXIT_PHASE_OFFSETS ?= -1200
test_exit_bench = tb/dtc_tb_pkg.sv tb/dtc_host.sv tests/rate_change/lane_clock_monitor.sv \
  tests/test_exit/test_exit_tb.sv tests/test_exit/scan_chain.py tests/test_exit/exit_points.py tests/dtc_product.svh \
  tools/test_exit.sh

define test_exit_points
	mkdir -p $(1)
	python3 tests/test_exit/exit_points.py coarse $(1)/coarse.txt --step 250
	$(foreach center,$(TEST_EXIT_CENTERS),python3 tests/test_exit/exit_points.py fine $(1)/fine_$(center).txt \
	  --states select1_value0,select0_value1 --center $(center) --span 300 --step 10 &&) true
	python3 tests/test_exit/exit_points.py phases $(1)/phases.txt --states select1_value0,select0_value1 \
	  --offsets $(TEST_EXIT_PHASE_OFFSETS) --grid 16
	cat $(1)/coarse.txt $(TEST_EXIT_CENTERS:%=$(1)/fine_%.txt) $(1)/phases.txt > $(1)/points.txt
endef

$(RATE_CHANGE_SDF_OUT)/$(TOP).%.sdf:
	$(rate_change_make) sdf-$(TOP)-$*

define test_exit_sdf
.PHONY: test-exit-sdf-$(1)
test-exit-sdf-$(1): $(TEST_EXIT_SDF_$(1)) $(test_exit_bench)
	$(call test_exit_points,$(TEST_EXIT_OUT)/$(1)_points)
	tools/test_exit.sh --sdf $(RATE_CHANGE_SDF_DELAY_$(1)):$(TEST_EXIT_SDF_$(1)) $(TEST_EXIT_OUT)/$(1) \
	  $(TEST_EXIT_NETLISTS) $(TEST_EXIT_OUT)/$(1)_points/points.txt
endef

$(foreach corner,$(TEST_EXIT_CORNERS),$(eval $(call test_exit_sdf,$(corner))))

# Both corners run even when one fails
.PHONY: test-exit-sdf
test-exit-sdf:
	status=0; \
	$(rate_change_make) -k $(TEST_EXIT_CORNERS:%=test-exit-sdf-%) || status=1; \
	exit $$status

# TEST-MODE EXIT IN THE RTL
# The top bench's test_exit run in the simulator, on the RTL under
# TEST_EXIT_RTL_ROOT (the folder that holds rtl/)
TEST_EXIT_RTL_ROOT ?= .

.PHONY: test-exit-rtl
test-exit-rtl: tb/cresco_dtc_tb.sv tb/dtc_host.sv tb/dtc_lanes.sv tb/dtc_tb_pkg.sv tools/test_exit_rtl.sh
	tools/test_exit_rtl.sh $(TEST_EXIT_OUT)/rtl $(TEST_EXIT_RTL_ROOT)

# FAULTS
# The RTL run must fail on a switch that test mode does not hold, whose side A
# then runs through test mode and hands its pulse in progress to the lane tree
# at the exit. The netlist run must fail on a top netlist whose switch's hold
# takes the housekeeping reset alone, without test mode, which is the same
# fault after synthesis; it is run at zero delay, since the SDF has no arc to
# a moved pin. The netlist's names are those of the switch that holds its
# sequence in test mode.
TEST_EXIT_FAULTS := $(TEST_EXIT_OUT)/faults
TEST_EXIT_NETLIST_FAULT ?= copy-net --instances 'u_clock_switch.hold_release*' --pin RESET_B \
  --from 'u_clock_switch.u_presence_a.absent*'

.PHONY: test-exit-faults
test-exit-faults: tests/faults/test_exit_no_hold.patch tests/faults/netlist_fault.py tools/test_exit_rtl.sh \
  $(test_exit_bench)
	rm -rf $(TEST_EXIT_FAULTS)
	mkdir -p $(TEST_EXIT_FAULTS)/rtl_copy
	cp -r $(TEST_EXIT_RTL_ROOT)/rtl $(TEST_EXIT_FAULTS)/rtl_copy/rtl
	patch -s -d $(TEST_EXIT_FAULTS)/rtl_copy -p0 < tests/faults/test_exit_no_hold.patch
	if tools/test_exit_rtl.sh $(TEST_EXIT_FAULTS)/rtl $(TEST_EXIT_FAULTS)/rtl_copy; then \
	  echo "test-exit-faults: the RTL fault passed"; exit 1; fi
	grep -q '^BENCH FAIL at .*: test-mode exit [0-9]* (kind [0-9]*): output words [0-9.]* ns apart' \
	  $(TEST_EXIT_FAULTS)/rtl/run.log
	python3 tests/faults/netlist_fault.py $(TEST_EXIT_NETLIST_FAULT) $(firstword $(TEST_EXIT_NETLISTS)) \
	  $(TEST_EXIT_FAULTS)/top.v
	python3 tests/test_exit/exit_points.py random $(TEST_EXIT_FAULTS)/points.txt --count 24
	if tools/test_exit.sh $(TEST_EXIT_FAULTS)/netlist $(TEST_EXIT_FAULTS)/top.v \
	  $(lastword $(TEST_EXIT_NETLISTS)) $(TEST_EXIT_FAULTS)/points.txt; then \
	  echo "test-exit-faults: the netlist fault passed"; exit 1; fi
	grep -q 'FAIL.* short_phase(.* at u_ant[0-3]_lane_clk)' $(TEST_EXIT_FAULTS)/netlist/exits.txt
	@echo "test-exit-faults: both planted faults fail the check"
