#!/bin/bash
set -euo pipefail

# [--sdf min|max:SDF] WORK TOP_NETLIST PARTITION_NETLIST POINTS
# Leaves test mode on the netlists at every point of POINTS, after a real
# shift of the housekeeping chain has loaded the rate registers. The points
# are split into simulations of TEST_EXIT_CHUNK points, of which
# TEST_EXIT_JOBS run at once. With --sdf the cell and SRAM models keep their
# specify blocks and take the file's delays and check limits; without it
# they run at zero delay. TOP names the top's module (cresco_dtc by default),
# whose design description gives the product's defines, and PARTITION the
# partition's (dtc_antenna).

sdf=
if [ $# -gt 0 ] && [ "$1" = "--sdf" ]; then
  sdf=${2:-}
  shift 2 || true
  if ! [[ "$sdf" =~ ^(min|max):. ]]; then
    echo "test_exit: --sdf needs min:FILE or max:FILE" >&2
    exit 1
  fi
fi
if [ $# -ne 4 ]; then
  echo "test_exit: usage: test_exit.sh [--sdf min|max:SDF] WORK TOP_NETLIST PARTITION_NETLIST POINTS" >&2
  exit 1
fi
work=$1
top=$2
partition=$3
points=$4

threads=${TEST_EXIT_THREADS:-4}
jobs=${TEST_EXIT_JOBS:-3}
chunk=${TEST_EXIT_CHUNK:-40}
seconds=${TEST_EXIT_SECONDS:-900}
chain=24
partition_module=${PARTITION:-dtc_antenna}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work"

# The product's defines, from the bench entry of its design description
design=designs/${TOP:-cresco_dtc}.json
if [ ! -f "$design" ]; then
  echo "test_exit: missing $design" >&2
  exit 1
fi
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design")

# INPUTS
bench=(tb/dtc_tb_pkg.sv tb/dtc_host.sv tests/rate_change/lane_clock_monitor.sv tests/test_exit/test_exit_tb.sv)
for file in "$top" "$partition" "$points" "${bench[@]}" tests/test_exit/scan_chain.py ${sdf:+"${sdf#*:}"}; do
  if [ ! -f "$file" ]; then
    echo "test_exit: missing $file" >&2
    exit 1
  fi
done

# The bench reads both gates, the switch's output gate and the housekeeping mux by instance
for instance in 'sg13g2_lgcp_1 +\\u_clock_switch\.u_gate_a ' 'sg13g2_lgcp_1 +\\u_clock_switch\.u_gate_b ' \
  'sg13g2_nand2_[0-9]+ +\\u_clock_switch\.u_clock_or ' 'sg13g2_buf_[0-9]+ +\\u_hk_clock_mux\.u_drive ' \
  "$partition_module +u_ant0 " "$partition_module +u_ant1 " "$partition_module +u_ant2 " "$partition_module +u_ant3 "; do
  if ! grep -Eq "^ *$instance+\(" "$top"; then
    echo "test_exit: no instance matching '$instance' in $top" >&2
    exit 1
  fi
done

# CHAIN
# Positions count from the chain's scan input, as the netlist's scan data connections give them
python3 tests/test_exit/scan_chain.py "$top" $chain 'u_reg_port.rate_select$*' 'u_reg_port.rate_value$*' \
  > "$work/chain.txt"
length=$(awk '$1 == "length" { print $2 }' "$work/chain.txt")
select_position=$(awk '$1 == "position" && $2 ~ /rate_select/ { print $3 }' "$work/chain.txt")
value_position=$(awk '$1 == "position" && $2 ~ /rate_value/ { print $3 }' "$work/chain.txt")
if ! [[ "$length" =~ ^[0-9]+$ && "$select_position" =~ ^[0-9]+$ && "$value_position" =~ ^[0-9]+$ ]]; then
  echo "test_exit: unreadable chain positions in $work/chain.txt" >&2
  exit 1
fi
echo "test_exit: chain $chain of $length flops, rate_select at $select_position, rate_value at $value_position"

total=$(grep -c . "$points" || true)
if [ "$total" -eq 0 ]; then
  echo "test_exit: no points in $points" >&2
  exit 1
fi
if [ -z "$sdf" ]; then
  echo "test_exit: zero-delay simulation of $top and $partition, $total points"
else
  echo "test_exit: timed simulation of $top and $partition with the ${sdf%%:*} delays of ${sdf#*:}, $total points"
fi

# FILES
memories=RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_1P_64x64_c2_bm_bist
split -d -a 3 -l "$chunk" "$points" "$work/points."
runs=()
for part in "$work"/points.[0-9][0-9][0-9]; do
  run=$work/run${part##*.}
  mkdir -p "$run"
  mv "$part" "$run/points.txt"
  runs+=("$run")
  {
    if [ -z "$sdf" ]; then
      echo "-DFUNCTIONAL"
      echo "-nospecify"
    else
      echo "--timescale-override 1ns/1ps"
      echo "-sdf ${sdf%%:*}:test_exit_tb.dut=${sdf#*:}"
      echo "-sdf_macro $memories"
      echo "+no_notifier"
      echo "-tchk_report $run/timing_checks.txt"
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
  } > "$run/files.f"
done

# RUN
simulate() {
  local run=$1
  local count
  count=$(grep -c . "$run/points.txt")
  set +e
  /usr/bin/time -f "%e s, %M kB" -o "$run/run.time" \
    timeout "$seconds" poppy sim -f "$run/files.f" --top test_exit_tb --seed 1 --threads "$threads" \
      --build-threads "$threads" +points="$run/points.txt" +expected_points="$count" \
      +chain_length="$length" +select_position="$select_position" +value_position="$value_position" \
      > "$run/run.log" 2>&1
  echo $? > "$run/status"
  set -e
}

active=0
for run in "${runs[@]}"; do
  simulate "$run" &
  active=$((active + 1))
  if [ $active -ge "$jobs" ]; then
    wait -n || true
    active=$((active - 1))
  fi
done
wait || true

# VERDICT
# Every simulation must give its verdicts and run all its points; the
# monitor's PULSE line and every point's own line are judged
failed=0
: > "$work/exits.txt"
for run in "${runs[@]}"; do
  name=${run##*/}
  status=$(cat "$run/status" 2>/dev/null || echo none)
  echo "test_exit $name: $(cat "$run/run.time" 2>/dev/null | tail -1), exit $status"
  grep '^EXIT ' "$run/run.log" >> "$work/exits.txt" || true
  if [ "$status" = 124 ]; then
    echo "test_exit $name: timed out after $seconds s, log in $run/run.log" >&2
    failed=1
    continue
  fi
  if ! grep -Eq '^BENCH (PASS|FAIL: [0-9]+ failed checks)' "$run/run.log"; then
    grep -v '^EXIT ' "$run/run.log" | tail -5 >&2 || true
    echo "test_exit $name: the bench gave no verdict (exit $status)" >&2
    failed=1
    continue
  fi
  if ! [[ $status -eq 0 || ($status -eq 1 && -n $(grep -m1 '^BENCH FAIL: ' "$run/run.log")) ]]; then
    echo "test_exit $name: the simulator exited with $status" >&2
    failed=1
  fi
  if ! grep -q '^BENCH PASS$' "$run/run.log"; then
    grep -m1 '^BENCH FAIL: ' "$run/run.log" | sed "s/^/test_exit $name: /" >&2
    failed=1
  fi
  if ! grep -q '^PULSE PASS$' "$run/run.log"; then
    grep -m1 '^PULSE ' "$run/run.log" | sed "s/^/test_exit $name: /" >&2 || echo "test_exit $name: no PULSE verdict" >&2
    failed=1
  fi
  count=$(grep -c . "$run/points.txt")
  done_points=$(grep -c '^EXIT ' "$run/run.log" || true)
  if [ "$done_points" -ne "$count" ]; then
    echo "test_exit $name: $done_points of $count points reported" >&2
    failed=1
  fi
  if [ -n "$sdf" ]; then
    annotation=$(grep -m1 '^\[sdf\] ' "$run/run.log" || true)
    if [ -z "$annotation" ]; then
      echo "test_exit $name: no SDF annotation in the log" >&2
      failed=1
    elif ! [[ "$annotation" =~ \(0\ not\ found,\ 0\ CELLTYPE\ mismatch\) ]] \
      || ! [[ "$annotation" =~ \ 0\ unresolved\) ]] || ! [[ "$annotation" =~ parse\ errors\ 0\; ]]; then
      echo "test_exit $name: incomplete SDF annotation: $annotation" >&2
      failed=1
    fi
    if ! grep -q '^\[tchk\] ' "$run/run.log" || [ ! -f "$run/timing_checks.txt" ]; then
      echo "test_exit $name: no report of the timing checks" >&2
      failed=1
    fi
  fi
done

# SUMMARY
reported=$(grep -c . "$work/exits.txt" || true)
failing=$(grep -c ' FAIL' "$work/exits.txt" || true)
echo "test_exit: $reported of $total points reported, $failing failed"
awk '{ for (i = 1; i < NF; i++) field[$i] = $(i + 1)
    key = "select " field["select"] " value " field["value"]
    count[key]++; if ($0 ~ / FAIL/) failed[key]++
    if (!(key in shortest) || field["switch_ns"] + 0 < shortest[key]) shortest[key] = field["switch_ns"] + 0
    if (!(key in lane) || field["lane_ns"] + 0 < lane[key]) lane[key] = field["lane_ns"] + 0
    if ($0 ~ /both_gates/) both[key]++ }
  END { for (key in count) printf "test_exit: %s: %d points, %d failed, %d with both gates on, shortest phase %.3f ns at the switch, %.3f ns at lane_clk\n",
    key, count[key], failed[key], both[key], shortest[key], lane[key] }' "$work/exits.txt" | sort
grep ' FAIL' "$work/exits.txt" | awk 'NR <= 20' | sed 's/^/test_exit: /' || true
if [ "$reported" -ne "$total" ]; then
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "test_exit: FAIL, logs in $work/run*/run.log" >&2
  exit 1
fi
echo "test_exit: PASS"
