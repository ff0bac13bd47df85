#!/bin/bash
set -euo pipefail

# [--sdf min|max:SDF] WORK TOP_NETLIST PARTITION_NETLIST [+PLUSARG ...]
# The lane reset swept across the setup window of a partition's CORR_SHIFT
# clock gate in each cycle of a CORR_SHIFT write. With --sdf the cell and
# SRAM models keep their specify blocks and take the file's delays and check
# limits, and the sweep is placed from the latch's limits in the file;
# without it they run at zero delay. The points are shared out among
# RESET_TIMED_JOBS simulations, and further plusargs reach every one.
# TOP names the top's module (cresco_dtc by default), whose design
# description gives the product's defines, and PARTITION the partition's
# (dtc_antenna).

sdf=
if [ $# -gt 0 ] && [ "$1" = "--sdf" ]; then
  sdf=${2:-}
  shift 2 || true
  if ! [[ "$sdf" =~ ^(min|max):. ]]; then
    echo "reset_timed: --sdf needs min:FILE or max:FILE" >&2
    exit 1
  fi
fi
if [ $# -lt 3 ]; then
  echo "reset_timed: usage: reset_timed.sh [--sdf min|max:SDF] WORK TOP_NETLIST PARTITION_NETLIST [+PLUSARG ...]" >&2
  exit 1
fi
work=$1
top=$2
partition=$3
shift 3
extra=("$@")

jobs=${RESET_TIMED_JOBS:-4}
threads=${RESET_TIMED_THREADS:-1}
seconds=${RESET_TIMED_SECONDS:-1500}
index=${RESET_TIMED_PARTITION:-0}
step=${RESET_TIMED_STEP_PS:-10}
margin=${RESET_TIMED_MARGIN_PS:-60}
partition_module=${PARTITION:-dtc_antenna}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work"

# The product's defines, from the bench entry of its design description
design=designs/${TOP:-cresco_dtc}.json
if [ ! -f "$design" ]; then
  echo "reset_timed: missing $design" >&2
  exit 1
fi
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design")

# INPUTS
bench=(tb/dtc_tb_pkg.sv tb/dtc_host.sv tb/dtc_lanes.sv tests/reset_timed/reset_timed_tb.sv
  tests/rate_change/lane_clock_monitor.sv tests/reset_timed/lane_clock_bind.sv)
for file in "$top" "$partition" "${bench[@]}" tools/reset_timed.py \
  ${sdf:+"${sdf#*:}"}; do
  if [ ! -f "$file" ]; then
    echo "reset_timed: missing $file" >&2
    exit 1
  fi
done
for instance in u_ant0 u_ant1 u_ant2 u_ant3; do
  if ! grep -Eq "^ *$partition_module +$instance +\(" "$top"; then
    echo "reset_timed: no partition $instance in $top" >&2
    exit 1
  fi
done
if ! grep -Eq '^ *sg13g2_nand2_[0-9]+ +\\u_clock_switch\.u_clock_or +\(' "$top"; then
  echo "reset_timed: no output gate u_clock_switch.u_clock_or in $top" >&2
  exit 1
fi
python3 tools/reset_timed.py probes "$top" "$partition" "$index" "$work/probes.sv" "$work/names.tsv"

# WINDOW
# A falling enable violates the latch from setup ps before its clock edge to
# hold ps after it (both signed); the sweep runs margin ps beyond either end
if [ -n "$sdf" ]; then
  read -r setup hold < <(python3 tools/reset_timed.py window "${sdf#*:}" "${sdf%%:*}" "$index")
else
  setup=0
  hold=0
fi
if ! [[ "$setup" =~ ^-?[0-9]+$ && "$hold" =~ ^-?[0-9]+$ ]]; then
  echo "reset_timed: unreadable latch limits '$setup' '$hold'" >&2
  exit 1
fi
from=$(( (setup - margin) / step * step ))
to=$(( (hold + margin) / step * step ))
if [ "$from" -gt $((setup - margin)) ]; then
  from=$((from - step))
fi
if [ "$to" -lt $((hold + margin)) ]; then
  to=$((to + step))
fi
if [ -z "$sdf" ]; then
  echo "reset_timed: zero-delay simulation of $top and $partition, u_ant$index"
else
  echo "reset_timed: timed simulation of $top and $partition with the ${sdf%%:*} delays of ${sdf#*:}, u_ant$index"
fi
echo "reset_timed: latch window $setup to $hold ps of the clock edge, sweep $from to $to ps in $step-ps steps," \
  "$jobs simulations of $threads threads"

# FILES
memories=RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_1P_64x64_c2_bm_bist
runs=()
for ((chunk = 0; chunk < jobs; chunk++)); do
  run=$work/run$chunk
  mkdir -p "$run"
  runs+=("$run")
  {
    if [ -z "$sdf" ]; then
      echo "-DFUNCTIONAL"
      echo "-nospecify"
    else
      echo "--timescale-override 1ns/1ps"
      echo "-sdf ${sdf%%:*}:reset_timed_tb.dut=${sdf#*:}"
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
    echo "$work/probes.sv"
  } > "$run/files.f"
done

# RUN
simulate() {
  local run=$1
  local chunk=$2
  set +e
  /usr/bin/time -f "%e s, %M kB" -o "$run/run.time" \
    timeout "$seconds" poppy sim -f "$run/files.f" --top reset_timed_tb --seed 1 --threads "$threads" \
      --build-threads "$threads" +partition="$index" +from_ps="$from" +to_ps="$to" +step_ps="$step" \
      +setup_ps="$setup" +hold_ps="$hold" +chunk="$chunk" +chunks="$jobs" ${sdf:+"+compare_delay_ns=1.5"} ${sdf:+"+lane_ack_grace_ns=60"} \
      "${extra[@]}" > "$run/run.log" 2>&1
  echo $? > "$run/status"
  set -e
}

for ((chunk = 0; chunk < jobs; chunk++)); do
  simulate "${runs[$chunk]}" "$chunk" &
done
wait || true

# VERDICT
# Every simulation must give its verdicts, and with the SDF a complete
# annotation and a report of the timing checks; the report then judges
# every point of all of them together
failed=0
logs=()
checks=()
for run in "${runs[@]}"; do
  name=${run##*/}
  status=$(cat "$run/status" 2>/dev/null || echo none)
  echo "reset_timed $name: $(cat "$run/run.time" 2>/dev/null | tail -1), exit $status"
  logs+=("$run/run.log")
  checks+=("$run/timing_checks.txt")
  if [ "$status" = 124 ]; then
    echo "reset_timed $name: timed out after $seconds s, log in $run/run.log" >&2
    failed=1
    continue
  fi
  if ! grep -Eq '^BENCH (PASS|FAIL: [0-9]+ failed checks)' "$run/run.log"; then
    tail -5 "$run/run.log" >&2 || true
    echo "reset_timed $name: the bench gave no verdict (exit $status)" >&2
    failed=1
    continue
  fi
  if ! [[ $status -eq 0 || ($status -eq 1 && -n $(grep -m1 '^BENCH FAIL: ' "$run/run.log")) ]]; then
    echo "reset_timed $name: the simulator exited with $status" >&2
    failed=1
  fi
  if [ -n "$sdf" ]; then
    annotation=$(grep -m1 '^\[sdf\] ' "$run/run.log" || true)
    if [ -z "$annotation" ]; then
      echo "reset_timed $name: no SDF annotation in the log" >&2
      failed=1
    elif ! [[ "$annotation" =~ \(0\ not\ found,\ 0\ CELLTYPE\ mismatch\) ]] \
      || ! [[ "$annotation" =~ \ 0\ unresolved\) ]] || ! [[ "$annotation" =~ parse\ errors\ 0\; ]]; then
      echo "reset_timed $name: incomplete SDF annotation: $annotation" >&2
      failed=1
    fi
    if ! grep -q '^\[tchk\] ' "$run/run.log" || [ ! -f "$run/timing_checks.txt" ]; then
      echo "reset_timed $name: no report of the timing checks" >&2
      failed=1
    fi
  else
    printf 't\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by\n' > "$run/timing_checks.txt"
  fi
done

if ! python3 tools/reset_timed.py report "$work" "$work/names.tsv" "$work/summary.txt" \
  --logs "${logs[@]}" --checks "${checks[@]}"; then
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "FAIL" > "$work/verdict.txt"
  echo "reset_timed: FAIL, logs in $work/run*/run.log" >&2
  exit 1
fi
echo "PASS" > "$work/verdict.txt"
echo "reset_timed: PASS"
