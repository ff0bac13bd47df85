# LEVELS
# The checks take release 1.3's levels, or those of another product when
# PARTITION and TOP name them, as make signoff-scripts-lags12 does. Each
# product's results go to a folder of its own in the build folder.
PARTITION ?= dtc_antenna
TOP ?= cresco_dtc
CHECKS_FOLDER ?= checks
CHECKS_BUILD := $(FLOW_BUILD)/$(CHECKS_FOLDER)

# FOUR-STATE RESET CHECK
# Each view is the top's bench on RTL or on netlists of the levels, from X
XCHECK_VIEWS ?= rtl $(PARTITION)_synth $(PARTITION)_placed $(TOP)_synth

xcheck_top_rtl = $(call flow_rtl,$(TOP))
xcheck_top_without_partition = $(filter-out rtl/$(PARTITION).sv,$(xcheck_top_rtl))

XCHECK_FILES_rtl = $(xcheck_top_rtl)
XCHECK_FILES_$(PARTITION)_synth = $(xcheck_top_without_partition) $(FLOW_BUILD)/$(PARTITION)/synth.v
XCHECK_FILES_$(PARTITION)_placed = $(xcheck_top_without_partition) $(FLOW_BUILD)/$(PARTITION)/placed.v
XCHECK_FILES_$(TOP)_synth = $(FLOW_BUILD)/$(TOP)/synth.v $(FLOW_BUILD)/$(PARTITION)/synth.v
XCHECK_FILES_$(TOP)_placed = $(FLOW_BUILD)/$(TOP)/placed.v $(FLOW_BUILD)/$(PARTITION)/placed.v
XCHECK_FILES_$(PARTITION)_final = $(xcheck_top_without_partition) $(FLOW_BUILD)/$(PARTITION)/final.v
XCHECK_FILES_$(TOP)_final = $(FLOW_BUILD)/$(TOP)/final.v $(FLOW_BUILD)/$(PARTITION)/final.v

.PHONY: xcheck xcheck-faults
xcheck: $(foreach view,$(XCHECK_VIEWS),xcheck-$(view))

# $(1) view
define xcheck_view
.PHONY: xcheck-$(1)
xcheck-$(1): $$(XCHECK_FILES_$(1)) tests/xcheck/cresco_dtc_xcheck_tb.sv tests/dtc_product.svh tools/xcheck.sh
	XCHECK_PLUSARGS="$(XCHECK_PLUSARGS)" tools/xcheck.sh $(1) $(CHECKS_BUILD)/xcheck $$(XCHECK_FILES_$(1))
endef

$(foreach view,rtl $(foreach level,$(PARTITION) $(TOP),$(level)_synth $(level)_placed $(level)_final), \
  $(eval $(call xcheck_view,$(view))))

# The check must fail on RTL whose CORR_SHIFT register has lost its reset, and on
# a partition netlist whose sample counter has lost its. The coefficient banks
# also take their reset values through their clock gates, so a netlist whose
# coefficients lose only the asynchronous clear shows no unknown.
XCHECK_FAULTS := $(CHECKS_BUILD)/xcheck_faults

xcheck-faults: $(xcheck_top_rtl) $(FLOW_BUILD)/$(PARTITION)/synth.v tests/faults/xcheck_corr_shift_reset.patch \
  tests/faults/netlist_fault.py tests/xcheck/cresco_dtc_xcheck_tb.sv tests/dtc_product.svh tools/xcheck.sh
	rm -rf $(XCHECK_FAULTS)
	mkdir -p $(XCHECK_FAULTS)
	cp -r rtl $(XCHECK_FAULTS)/rtl
	patch -s -d $(XCHECK_FAULTS) -p0 < tests/faults/xcheck_corr_shift_reset.patch
	if tools/xcheck.sh rtl_corr_shift $(XCHECK_FAULTS) $(addprefix $(XCHECK_FAULTS)/,$(xcheck_top_rtl)); then \
	  echo "xcheck-faults: the RTL fault passed"; exit 1; fi
	grep -q '^XCHECK unknown' $(XCHECK_FAULTS)/rtl_corr_shift.log
	python3 tests/faults/netlist_fault.py no-reset $(FLOW_BUILD)/$(PARTITION)/synth.v $(XCHECK_FAULTS)/synth.v \
	  --instances 'u_sample_counter.*'
	if tools/xcheck.sh netlist_counter $(XCHECK_FAULTS) $(xcheck_top_without_partition) $(XCHECK_FAULTS)/synth.v; then \
	  echo "xcheck-faults: the netlist fault passed"; exit 1; fi
	grep -q '^XCHECK unknown' $(XCHECK_FAULTS)/netlist_counter.log
	@echo "xcheck-faults: both planted faults fail the check"

# SCAN SHIFT FLUSH
# The flow's last netlist after stitching, and its chain report. The top's chains
# 6p to 6p+5 run through u_ant<p>, so the partition's report stands at four offsets.
SCAN_NETLIST_$(PARTITION) ?= $(FLOW_BUILD)/$(PARTITION)/placed.v
SCAN_NETLIST_$(TOP) ?= $(FLOW_BUILD)/$(TOP)/placed.v
SCAN_REPORT_$(PARTITION) ?= $(FLOW_BUILD)/$(PARTITION)/scan_chains.txt
SCAN_REPORT_$(TOP) ?= $(FLOW_BUILD)/$(TOP)/scan_chains.txt

.PHONY: scan-flush-$(PARTITION) scan-flush-$(TOP) scan-flush-faults-$(PARTITION)
scan-flush-$(PARTITION): $(SCAN_NETLIST_$(PARTITION)) tests/scan/dtc_antenna_scan_tb.sv tests/scan/scan_stream.sv \
  tests/dtc_product.svh tools/scan_flush.sh
	tools/scan_flush.sh dtc_antenna_scan_tb $(CHECKS_BUILD)/scan_flush/$(PARTITION) \
	  $(SCAN_REPORT_$(PARTITION)):0 -- $(SCAN_NETLIST_$(PARTITION))

scan-flush-$(TOP): $(SCAN_NETLIST_$(TOP)) $(SCAN_NETLIST_$(PARTITION)) tests/scan/cresco_dtc_scan_tb.sv \
  tests/scan/scan_stream.sv tests/dtc_product.svh tools/scan_flush.sh
	tools/scan_flush.sh cresco_dtc_scan_tb $(CHECKS_BUILD)/scan_flush/$(TOP) \
	  $(SCAN_REPORT_$(PARTITION)):0,6,12,18 $(SCAN_REPORT_$(TOP)):0 -- \
	  $(SCAN_NETLIST_$(TOP)) $(SCAN_NETLIST_$(PARTITION))

# The flush must fail on a copy of the netlist with one scan connection cut, on
# one with the scan inputs of two flops swapped, and on a chain report that gives
# chain 0 one flop more than it has
SCAN_FAULTS := $(CHECKS_BUILD)/scan_flush_faults

scan-flush-faults-$(PARTITION): $(SCAN_NETLIST_$(PARTITION)) tests/faults/netlist_fault.py \
  tests/scan/dtc_antenna_scan_tb.sv tests/scan/scan_stream.sv tests/dtc_product.svh tools/scan_flush.sh
	rm -rf $(SCAN_FAULTS)
	mkdir -p $(SCAN_FAULTS)
	for fault in cut swap; do \
	  python3 tests/faults/netlist_fault.py $$fault $(SCAN_NETLIST_$(PARTITION)) $(SCAN_FAULTS)/$$fault.v || exit 1; \
	  if tools/scan_flush.sh dtc_antenna_scan_tb $(SCAN_FAULTS)/$$fault $(SCAN_REPORT_$(PARTITION)):0 -- \
	    $(SCAN_FAULTS)/$$fault.v; then echo "scan-flush-faults: the $$fault fault passed"; exit 1; fi; \
	  grep -q '^SCAN FAIL' $(SCAN_FAULTS)/$$fault/run.log || exit 1; \
	done
	awk -F '\t' -v OFS='\t' '$$1 == "0" { $$3 = $$3 + 1 } { print }' $(SCAN_REPORT_$(PARTITION)) > $(SCAN_FAULTS)/report.txt
	if tools/scan_flush.sh dtc_antenna_scan_tb $(SCAN_FAULTS)/report $(SCAN_FAULTS)/report.txt:0 -- \
	  $(SCAN_NETLIST_$(PARTITION)); then echo "scan-flush-faults: the report fault passed"; exit 1; fi
	grep -q '^SCAN FAIL' $(SCAN_FAULTS)/report/run.log
	@echo "scan-flush-faults: all three planted faults fail the flush"

# RELEASE 1.1
# make release-1.1 must give release 1.1's layouts again: the DEF and
# netlist of both levels byte for byte, the GDS but for its dates, against
# the digests of the release 1.1 run in runs/release_1_1_layouts.txt.
# make release-1.1-digests RELEASE_1_1_RUN=DIR writes that list from the
# build folder of the run.
RELEASE_1_1_DIGESTS := runs/release_1_1_layouts.txt
RELEASE_1_1_FILES := $(foreach level,dtc_antenna cresco_dtc,$(addprefix $(level)/final.,def v gds))
RELEASE_1_1_FAULTS := $(CHECKS_BUILD)/release_1_1_faults

.PHONY: check-release-1.1 check-release-1.1-faults release-1.1-digests
check-release-1.1: $(RELEASE_1_1_DIR)/built scripts/same_layout.py
	$(PYTHON) scripts/same_layout.py --check-digests $(RELEASE_1_1_DIGESTS) --root $(RELEASE_1_1_BUILD)

release-1.1-digests:
	test -n "$(RELEASE_1_1_RUN)" || { echo "release-1.1-digests: set RELEASE_1_1_RUN to the run's build folder"; exit 1; }
	$(PYTHON) scripts/same_layout.py --write-digests $(RELEASE_1_1_DIGESTS) --root $(RELEASE_1_1_RUN) \
	  --source "make release-1.1-digests from the release 1.1 run's build folder" $(RELEASE_1_1_FILES)

# The check must fail on a partition DEF with one cell moved by a site, on a
# top GDS with one coordinate changed, and on a missing netlist
check-release-1.1-faults: $(RELEASE_1_1_DIR)/built scripts/same_layout.py tests/faults/layout_fault.py
	rm -rf $(RELEASE_1_1_FAULTS)
	for fault in moved_cell changed_coordinate missing_netlist; do \
	  for file in $(RELEASE_1_1_FILES); do \
	    mkdir -p $(RELEASE_1_1_FAULTS)/$$fault/$$(dirname $$file); \
	    ln -s $(abspath $(RELEASE_1_1_BUILD))/$$file $(RELEASE_1_1_FAULTS)/$$fault/$$file; \
	  done; \
	done
	rm $(RELEASE_1_1_FAULTS)/moved_cell/dtc_antenna/final.def
	$(PYTHON) tests/faults/layout_fault.py def $(RELEASE_1_1_BUILD)/dtc_antenna/final.def \
	  $(RELEASE_1_1_FAULTS)/moved_cell/dtc_antenna/final.def
	rm $(RELEASE_1_1_FAULTS)/changed_coordinate/cresco_dtc/final.gds
	$(PYTHON) tests/faults/layout_fault.py gds $(RELEASE_1_1_BUILD)/cresco_dtc/final.gds \
	  $(RELEASE_1_1_FAULTS)/changed_coordinate/cresco_dtc/final.gds
	rm $(RELEASE_1_1_FAULTS)/missing_netlist/cresco_dtc/final.v
	for fault in moved_cell changed_coordinate missing_netlist; do \
	  if $(PYTHON) scripts/same_layout.py --check-digests $(RELEASE_1_1_DIGESTS) \
	    --root $(RELEASE_1_1_FAULTS)/$$fault > $(RELEASE_1_1_FAULTS)/$$fault.log 2>&1; then \
	    echo "check-release-1.1-faults: $$fault passed"; exit 1; fi; \
	  grep FAIL $(RELEASE_1_1_FAULTS)/$$fault.log; \
	done
	@echo "check-release-1.1-faults: every bad layout fails the check"

# ESTIMATOR CASES ON FAULTS
# The bench's strong and weak runs on the RTL, then on two faults that the
# sign-off mutant check drew for release 1.2: the strong run must fail on bit
# 27 of the envelope's quadrature square stuck at 0, in both modes, and the
# weak run on the divider's remainder stepping outside its odd steps. Last,
# each run's guard must fail on cases that fall short of its arithmetic.
BENCH_FAULTS := $(CHECKS_BUILD)/bench_faults

.PHONY: bench-faults
bench-faults: tests/faults/envelope_product_bit_27.patch tests/faults/remainder_gate_inverted.patch \
  tests/faults/case_fault.py tools/bench_rtl.sh tb/cresco_dtc_tb.sv tb/dtc_host.sv tb/dtc_lanes.sv tb/dtc_tb_pkg.sv
	rm -rf $(BENCH_FAULTS)
	for run in strong weak; do tools/bench_rtl.sh $(BENCH_FAULTS)/rtl_$$run . $$run || exit 1; done
	for fault in envelope_product_bit_27 remainder_gate_inverted; do \
	  mkdir -p $(BENCH_FAULTS)/$$fault/rtl_copy; \
	  cp -r rtl $(BENCH_FAULTS)/$$fault/rtl_copy/rtl; \
	  patch -s -d $(BENCH_FAULTS)/$$fault/rtl_copy -p0 < tests/faults/$$fault.patch || exit 1; \
	done
	if tools/bench_rtl.sh $(BENCH_FAULTS)/envelope_product_bit_27/run $(BENCH_FAULTS)/envelope_product_bit_27/rtl_copy strong; then \
	  echo "bench-faults: the envelope fault passed"; exit 1; fi
	for mode in a b; do \
	  grep -q "^BENCH FAIL at .*: strong_$$mode: LANE_ERROR" $(BENCH_FAULTS)/envelope_product_bit_27/run/run.log || exit 1; \
	done
	if tools/bench_rtl.sh $(BENCH_FAULTS)/remainder_gate_inverted/run $(BENCH_FAULTS)/remainder_gate_inverted/rtl_copy weak; then \
	  echo "bench-faults: the divider fault passed"; exit 1; fi
	grep -q '^BENCH FAIL at .*: weak_a: LANE_ERROR' $(BENCH_FAULTS)/remainder_gate_inverted/run/run.log
	mkdir -p $(BENCH_FAULTS)/short_cases/tests
	cp -r tests/cases $(BENCH_FAULTS)/short_cases/tests/cases
	$(PYTHON) tests/faults/case_fault.py $(BENCH_FAULTS)/short_cases/tests/cases
	if tools/bench_rtl.sh $(BENCH_FAULTS)/short_strong . strong $(BENCH_FAULTS)/short_cases; then \
	  echo "bench-faults: the strong cases at 40 rms passed"; exit 1; fi
	grep -q '^BENCH FAIL at .*: strong_[ab]: no .* product of lane [0-7] sets bit 27' $(BENCH_FAULTS)/short_strong/run.log
	test "$$(grep -c '^BENCH FAIL at ' $(BENCH_FAULTS)/short_strong/run.log)" -eq \
	  "$$(grep -c '^BENCH FAIL at .*: strong_[ab]: no .* product of lane [0-7] sets bit 27' $(BENCH_FAULTS)/short_strong/run.log)"
	if tools/bench_rtl.sh $(BENCH_FAULTS)/short_weak . weak $(BENCH_FAULTS)/short_cases; then \
	  echo "bench-faults: the weak case at shift 3 passed"; exit 1; fi
	grep -q '^BENCH FAIL: 1 failed checks, the first: weak_a: no loaded centred pass' $(BENCH_FAULTS)/short_weak/run.log
	@echo "bench-faults: both faults and both short cases fail their runs"

# The derivative's bench on four faults of its dump store and of the
# reference alignment, each in a copy of the RTL. A low-half write that also
# takes the high half must fail the reads aimed between the two writes of a
# row (the loop cases, which read each slot after its dump, pass it), a ring
# of 22 slots the wrap of DUMP_SLOT, a store read without address bit 8 the
# loop case's slots above word 255, and a reference one sample late the
# residual-zero case.
BENCH_FAULTS_LAGS12 := $(CHECKS_BUILD)/bench_faults_lags12
LAGS12_BENCH_FAULTS := lags12_low_half_spill lags12_ring_of_22_slots lags12_read_address_8_bits lags12_reference_late

# $(1) fault, $(2) run, $(3) the failure that the run must report
define bench_fault_lags12
	if BENCH_RTL_DESIGN=cresco_dtc_lags12 tools/bench_rtl.sh $(BENCH_FAULTS_LAGS12)/$(1)/run \
	  $(BENCH_FAULTS_LAGS12)/$(1)/rtl_copy $(2); then echo "bench-faults-lags12: $(1) passed $(2)"; exit 1; fi
	grep -q '^BENCH FAIL at .*: $(3)' $(BENCH_FAULTS_LAGS12)/$(1)/run/run.log
endef

.PHONY: bench-faults-lags12
bench-faults-lags12: $(LAGS12_BENCH_FAULTS:%=tests/faults/%.patch) tools/bench_rtl.sh designs/cresco_dtc_lags12.json \
  tb/cresco_dtc_tb.sv tb/dtc_host.sv tb/dtc_lanes.sv tb/dtc_tb_pkg.sv
	rm -rf $(BENCH_FAULTS_LAGS12)
	for run in registers loop_a; do \
	  BENCH_RTL_DESIGN=cresco_dtc_lags12 tools/bench_rtl.sh $(BENCH_FAULTS_LAGS12)/rtl_$$run . $$run || exit 1; \
	done
	for fault in $(LAGS12_BENCH_FAULTS); do \
	  mkdir -p $(BENCH_FAULTS_LAGS12)/$$fault/rtl_copy; \
	  cp -r rtl $(BENCH_FAULTS_LAGS12)/$$fault/rtl_copy/rtl; \
	  patch -s -d $(BENCH_FAULTS_LAGS12)/$$fault/rtl_copy -p0 < tests/faults/$$fault.patch || exit 1; \
	done
	$(call bench_fault_lags12,lags12_low_half_spill,registers,DUMP.0..[0-9]*. of frame [0-9]* read 0x[0-9a-f]* during its dump)
	$(call bench_fault_lags12,lags12_ring_of_22_slots,registers,DUMP_SLOT of partition 1 around the dump of frame 21)
	$(call bench_fault_lags12,lags12_read_address_8_bits,loop_a,dump of partition [0-3]. frame 1[0-3]. word)
	$(call bench_fault_lags12,lags12_reference_late,loop_a,zero_a: a lane stood)
	@echo "bench-faults-lags12: the derivative's bench fails all four faults"

# ACTIVE ACROSS A SWAP, TEST-MODE ENTRY WITH THE CLOCKS RUNNING
# Both products' registers and test_exit runs on the RTL, then on three faults
# in copies of it. ACTIVE0 and ACTIVE1 built from the integer delay in force,
# which changes seven edges before the fraction, must fail registers with the
# new integer beside the old fraction. The lane-clock pulse check disabled only
# before the first lane reset must fail test_exit at each of its six entry
# offsets. A switch gate without its latch, whose enable reaches the gate
# 1.5 ns after the clock edge, cuts pulses in function, and the check as it
# stands must fail test_exit on it.
BENCH_FAULTS_ACTIVE_CLOCK := $(CHECKS_BUILD)/bench_faults_active_clock
ACTIVE_CLOCK_FAULTS := active_integer_before_fraction phase_check_in_test_mode switch_gate_without_latch

# $(1) product, $(2) fault, $(3) run
define active_clock_fault
	if BENCH_RTL_DESIGN=$(1) tools/bench_rtl.sh $(BENCH_FAULTS_ACTIVE_CLOCK)/$(1)/$(2) \
	  $(BENCH_FAULTS_ACTIVE_CLOCK)/$(2)/rtl_copy $(3); then \
	  echo "bench-faults-active-clock: $(2) passed $(3) on $(1)"; exit 1; fi
endef

# $(1) product
define active_clock_faults
	$(call active_clock_fault,$(1),active_integer_before_fraction,registers)
	grep -Eq '^BENCH FAIL at .*: ACTIVE[01] of partition 1 read 0x0000(04db|2f18) ' \
	  $(BENCH_FAULTS_ACTIVE_CLOCK)/$(1)/active_integer_before_fraction/run.log
	$(call active_clock_fault,$(1),phase_check_in_test_mode,test_exit)
	for phase in 500 1000 1500 2000 2500 3000; do \
	  grep -q "lane_clk phase of $$phase ps is shorter than 3.5 ns" \
	    $(BENCH_FAULTS_ACTIVE_CLOCK)/$(1)/phase_check_in_test_mode/run.log || exit 1; \
	done
	$(call active_clock_fault,$(1),switch_gate_without_latch,test_exit)
	grep -q 'lane_clk phase of [0-9]* ps is shorter than 3.5 ns' \
	  $(BENCH_FAULTS_ACTIVE_CLOCK)/$(1)/switch_gate_without_latch/run.log
endef

.PHONY: bench-faults-active-clock
bench-faults-active-clock: $(ACTIVE_CLOCK_FAULTS:%=tests/faults/%.patch) tools/bench_rtl.sh designs/cresco_dtc.json \
  designs/cresco_dtc_lags12.json tb/cresco_dtc_tb.sv tb/dtc_host.sv tb/dtc_lanes.sv tb/dtc_tb_pkg.sv
	rm -rf $(BENCH_FAULTS_ACTIVE_CLOCK)
	for product in cresco_dtc cresco_dtc_lags12; do \
	  for run in registers test_exit; do \
	    BENCH_RTL_DESIGN=$$product tools/bench_rtl.sh $(BENCH_FAULTS_ACTIVE_CLOCK)/$$product/rtl_$$run . $$run || exit 1; \
	  done; \
	done
	for fault in $(ACTIVE_CLOCK_FAULTS); do \
	  mkdir -p $(BENCH_FAULTS_ACTIVE_CLOCK)/$$fault/rtl_copy; \
	  cp -r rtl $(BENCH_FAULTS_ACTIVE_CLOCK)/$$fault/rtl_copy/rtl; \
	  patch -s -d $(BENCH_FAULTS_ACTIVE_CLOCK)/$$fault/rtl_copy -p0 < tests/faults/$$fault.patch || exit 1; \
	done
	$(call active_clock_faults,cresco_dtc)
	$(call active_clock_faults,cresco_dtc_lags12)
	@echo "bench-faults-active-clock: both products' runs pass and fail all three faults"
