#!/bin/bash
set -euo pipefail

# WORK TOP_NETLIST PARTITION_NETLIST
# The top's bench runs its rate_change test on the netlists with the lane-clock
# monitor bound in. The kit's cell models run without their specify blocks and
# no SDF is read, so the phases are those of a zero-delay simulation.

if [ $# -ne 3 ]; then
  echo "rate_change: usage: rate_change.sh WORK TOP_NETLIST PARTITION_NETLIST" >&2
  exit 1
fi
work=$1
top=$2
partition=$3

threads=${RATE_CHANGE_THREADS:-4}
seconds=${RATE_CHANGE_SECONDS:-300}
seed=${RATE_CHANGE_SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work"
log=$work/run.log

# INPUTS
bench=(tb/dtc_tb_pkg.sv tb/dtc_host.sv tb/dtc_lanes.sv tb/cresco_dtc_tb.sv
  tests/rate_change/lane_clock_monitor.sv tests/rate_change/lane_clock_bind.sv)
for file in "$top" "$partition" "${bench[@]}"; do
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
  if ! grep -Eq "^ *dtc_antenna +$instance +\(" "$top"; then
    echo "rate_change: no partition $instance in $top" >&2
    exit 1
  fi
done
echo "rate_change: zero-delay functional simulation of $top and $partition, no SDF"
echo "rate_change: switch output net $switch_net (u_clock_switch.u_clock_or Y), lane_clk of u_ant0 to u_ant3"

# FILES
{
  echo "-DFUNCTIONAL"
  echo "-nospecify"
  echo "--timescale 1ns/1ps"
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
set +e
/usr/bin/time -f "rate_change: %e s, %M kB" -o "$work/run.time" \
  timeout "$seconds" poppy sim -f "$work/files.f" --top cresco_dtc_tb --seed "$seed" --threads "$threads" \
    --build-threads "$threads" +test=rate_change > "$log" 2>&1
status=$?
set -e
cat "$work/run.time" 2>/dev/null || true

grep -E '^(FIGURE|PULSE|BENCH FAIL)' "$log" | head -40 || true
if [ $status -eq 124 ]; then
  echo "rate_change: timed out after $seconds s, log in $log" >&2
  exit 1
fi

# VERDICT
# The bench's pass line, the monitor's, and every figure of both must be there
failed=0
if [ $status -ne 0 ]; then
  echo "rate_change: the simulator exited with $status" >&2
  failed=1
fi
if ! grep -q '^BENCH PASS$' "$log"; then
  echo "rate_change: no BENCH PASS" >&2
  failed=1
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
