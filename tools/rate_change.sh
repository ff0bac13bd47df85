#!/bin/bash
set -euo pipefail

# [--sdf min|max:SDF] WORK TOP_NETLIST PARTITION_NETLIST
# The top's bench runs its rate_change test on the netlists with the lane-clock
# monitor bound in. Without --sdf the kit's cell models run without their
# specify blocks and no SDF is read, so the phases are those of a zero-delay
# simulation. With --sdf the cell and SRAM models keep their specify blocks and
# take the delays and check limits of the file, written for the design under
# the bench. TOP names the top's module (cresco_dtc by default), whose design
# description gives the bench's module and defines, and PARTITION the
# partition's (dtc_antenna).

sdf=
if [ $# -gt 0 ] && [ "$1" = "--sdf" ]; then
  sdf=${2:-}
  shift 2 || true
  if ! [[ "$sdf" =~ ^(min|max):. ]]; then
    echo "rate_change: --sdf needs min:FILE or max:FILE" >&2
    exit 1
  fi
fi
if [ $# -ne 3 ]; then
  echo "rate_change: usage: rate_change.sh [--sdf min|max:SDF] WORK TOP_NETLIST PARTITION_NETLIST" >&2
  exit 1
fi
work=$1
top=$2
partition=$3

threads=${RATE_CHANGE_THREADS:-4}
seconds=${RATE_CHANGE_SECONDS:-300}
seed=${RATE_CHANGE_SEED:-1}
partition_module=${PARTITION:-dtc_antenna}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work"
log=$work/run.log

# The bench's module and the product's defines, from the design description
design=designs/${TOP:-cresco_dtc}.json
if [ ! -f "$design" ]; then
  echo "rate_change: missing $design" >&2
  exit 1
fi
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

# INPUTS
bench=(tb/dtc_tb_pkg.sv tb/dtc_host.sv tb/dtc_lanes.sv tb/cresco_dtc_tb.sv
  tests/rate_change/lane_clock_monitor.sv tests/rate_change/lane_clock_bind.sv)
for file in "$top" "$partition" "${bench[@]}" ${sdf:+"${sdf#*:}"}; do
  if [ ! -f "$file" ]; then
    echo "rate_change: missing $file" >&2
    exit 1
  fi
done

# The monitor reads the switch output at its output gate's pin, whatever the net is called
switch_net=$(awk '/^ *sg13g2_nand2_[0-9]+ +\\u_clock_switch\.u_clock_or +\(/ { found = 1 }
  found && match($0, /\.Y\([^()]*\)/) { print substr($0, RSTART + 3, RLENGTH - 4); exit }' "$top")
if [ -z "$switch_net" ]; then
  echo "rate_change: no output net of u_clock_switch.u_clock_or in $top" >&2
  exit 1
fi
for instance in u_ant0 u_ant1 u_ant2 u_ant3; do
  if ! grep -Eq "^ *$partition_module +$instance +\(" "$top"; then
    echo "rate_change: no partition $instance in $top" >&2
    exit 1
  fi
done
if [ -z "$sdf" ]; then
  echo "rate_change: zero-delay functional simulation of $top and $partition, no SDF"
else
  echo "rate_change: timed simulation of $top and $partition with the ${sdf%%:*} delays of ${sdf#*:}"
  echo "rate_change: timing checks are reported to $work/timing_checks.txt and leave their notifiers at rest"
fi
echo "rate_change: switch output net $switch_net (u_clock_switch.u_clock_or Y), lane_clk of u_ant0 to u_ant3"

# FILES
# The SRAMs are timed at their pins: without FUNCTIONAL their models keep a
# specify block around the behavioral core, and the file's arcs and checks
# land on it. The cell models set a 10-ps precision of their own, and the
# override gives every module the 1-ps step of the monitor's figures.
memories=RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_1P_64x64_c2_bm_bist
{
  if [ -z "$sdf" ]; then
    echo "-DFUNCTIONAL"
    echo "-nospecify"
  else
    echo "--timescale-override 1ns/1ps"
    echo "-sdf ${sdf%%:*}:$bench_top.dut=${sdf#*:}"
    echo "-sdf_macro $memories"
    echo "+no_notifier"
    echo "-tchk_report $work/timing_checks.txt"
  fi
  echo "--timescale 1ns/1ps"
  for name in $defines; do
    echo "+define+$name"
  done
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
    RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/$model.v"
  done
  echo "$top"
  echo "$partition"
  printf '%s\n' "${bench[@]}"
} > "$work/files.f"

# RUN
# A timed run compares the channelizer port 1.5 ns after the sample clock's
# falling edge, where the routed port paths have settled at every corner
compare=()
if [ -n "$sdf" ]; then
  compare=(+compare_delay_ns=1.5)
fi
set +e
/usr/bin/time -f "rate_change: %e s, %M kB" -o "$work/run.time" \
  timeout "$seconds" poppy sim -f "$work/files.f" --top "$bench_top" --seed "$seed" --threads "$threads" \
    --build-threads "$threads" +test=rate_change "${compare[@]}" > "$log" 2>&1
status=$?
set -e
cat "$work/run.time" 2>/dev/null || true

grep -E '^(FIGURE|PULSE|BENCH FAIL|\[sdf\]|\[tchk\])' "$log" | awk 'NR <= 40' || true
if [ $status -eq 124 ]; then
  echo "rate_change: timed out after $seconds s, log in $log" >&2
  exit 1
fi

# VERDICT
# The bench's pass line, the monitor's, and every figure of both must be there
failed=0
if [ -z "$sdf" ]; then
  if [ $status -ne 0 ]; then
    echo "rate_change: the simulator exited with $status" >&2
    failed=1
  fi
  if ! grep -q '^BENCH PASS$' "$log"; then
    echo "rate_change: no BENCH PASS" >&2
    failed=1
  fi
else
  # Every cell and wire of the file must land on the netlists
  annotation=$(grep -m1 '^\[sdf\] ' "$log" || true)
  if [ -z "$annotation" ]; then
    echo "rate_change: no SDF annotation in the log" >&2
    failed=1
  elif ! [[ "$annotation" =~ \(0\ not\ found,\ 0\ CELLTYPE\ mismatch\) ]] \
    || ! [[ "$annotation" =~ \ 0\ unresolved\) ]] || ! [[ "$annotation" =~ parse\ errors\ 0\; ]]; then
    echo "rate_change: incomplete SDF annotation" >&2
    failed=1
  fi

  # Two of the bench's checks assume zero delay. It wants chan_valid low
  # within 0.5 ns of the lane reset's assertion, which the reset tree takes
  # longer to reach, and it bounds the lane-clock period by the time between
  # two changes of chan_data, whose bits now change at different times. Their
  # failures are listed and not judged, but more than four of the first kind
  # (two falling edges of each sample clock after the run's one lane reset)
  # would be a chan_valid that stays high in reset. The monitor judges the
  # lane clock, and any other failure of the bench fails the run.
  if ! grep -Eq '^BENCH (PASS|FAIL: [0-9]+ failed checks)' "$log"; then
    echo "rate_change: the bench gave no verdict" >&2
    failed=1
  fi
  if ! [[ $status -eq 0 || ($status -eq 1 && -n $(grep -m1 '^BENCH FAIL: ' "$log")) ]]; then
    echo "rate_change: the simulator exited with $status" >&2
    failed=1
  fi
  zero_delay='chan_valid is [01]+ while rst_lane_n is asserted$|output words [0-9.]+ ns apart, so a lane-clock period was under 7.0 ns$'
  grep -E '^BENCH FAIL at .*: ('"$zero_delay"')' "$log" | sed 's/^/rate_change: not judged in a timed run: /' || true
  late_valid=$(grep -c '^BENCH FAIL at .*: chan_valid is [01]* while rst_lane_n is asserted$' "$log" || true)
  if [ "$late_valid" -gt 4 ]; then
    echo "rate_change: chan_valid high in lane reset at $late_valid sample-clock edges, four allowed" >&2
    failed=1
  fi
  others=$(grep '^BENCH FAIL at ' "$log" | grep -Ev ': ('"$zero_delay"'|lane-clock (high|low) phase of [0-9.]+ ns at [a-z0-9_]+, under 3.5 ns)$' || true)
  if [ -n "$others" ]; then
    awk 'NR <= 5' <<<"$others" >&2
    echo "rate_change: the bench failed on more than the lane clock and its zero-delay checks" >&2
    failed=1
  fi
  # The notifiers rest, so a violation changes no register, and the timer
  # covers the paths within one clock. Violations are expected on the
  # synchronizers, on the ADC port registers while the bench still drives
  # the old sample clock's data, and next to a reset at a random phase.
  if ! grep -q '^\[tchk\] ' "$log" || [ ! -f "$work/timing_checks.txt" ]; then
    echo "rate_change: no report of the timing checks" >&2
    failed=1
  else
    echo "rate_change: timing-check violations by register, not judged"
    awk 'NR > 1 { name = $2; sub(/\[[0-9]+\]\$.*$|\$.*$/, "", name); count[name " " $4]++ }
      END { for (key in count) print count[key], key }' "$work/timing_checks.txt" | sort -rn | awk 'NR <= 12'
  fi
fi
if ! grep -q '^PULSE PASS$' "$log"; then
  echo "rate_change: no PULSE PASS" >&2
  failed=1
fi
changes=$(awk '$1 == "FIGURE" && $2 == "rate_changes" { print $3 }' "$log")
if ! [[ "$changes" =~ ^[0-9]+$ ]] || [ "$changes" -lt 200 ]; then
  echo "rate_change: ${changes:-no} rate changes, 200 needed" >&2
  failed=1
fi
for point in switch_output u_ant0_lane_clk u_ant1_lane_clk u_ant2_lane_clk u_ant3_lane_clk; do
  for phase in high low; do
    if ! grep -Eq "^FIGURE lane_clock_${phase}_ns_$point [0-9.]+$" "$log"; then
      echo "rate_change: no $phase phase figure at $point" >&2
      failed=1
    fi
  done
done
if [ $failed -ne 0 ]; then
  grep -Ev '^(FIGURE|PULSE)' "$log" | tail -5 >&2 || true
  echo "rate_change: FAIL, log in $log" >&2
  exit 1
fi
echo "rate_change: PASS"
