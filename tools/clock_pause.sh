#!/bin/bash
set -euo pipefail

# WORK TEST min|max:SDF TOP_NETLIST PARTITION_NETLIST [+PLUSARG ...]
# The clock-pause bench on the netlists that the timer links, annotated with
# the timer's SDF of both levels, with the lane-clock monitor bound in and
# the timing checks reported. TEST is pause_a or pause_b (the selected clock
# pauses and restarts), leave_a or leave_b (the host selects the other clock
# while this one is paused) or leave_b_reset (rst_hk_n while B is selected
# and paused). Further plusargs reach the bench and override the sweep.
# TOP names the top's module (cresco_dtc by default), whose design
# description gives the product's defines, and PARTITION the partition's
# (dtc_antenna).

if [ $# -lt 5 ]; then
  echo "clock_pause: usage: clock_pause.sh WORK TEST min|max:SDF TOP_NETLIST PARTITION_NETLIST [+PLUSARG ...]" >&2
  exit 1
fi
work=$1
test=$2
sdf=$3
top=$4
partition=$5
shift 5
extra=("$@")

threads=${CLOCK_PAUSE_THREADS:-4}
seconds=${CLOCK_PAUSE_SECONDS:-900}
seed=${CLOCK_PAUSE_SEED:-1}
partition_module=${PARTITION:-dtc_antenna}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

if ! [[ "$sdf" =~ ^(min|max):. ]]; then
  echo "clock_pause: the SDF must be given as min:FILE or max:FILE" >&2
  exit 1
fi

# SWEEPS BY TEST
# Each fine sweep runs around the clear of the enable that the calibration
# found, or around the flag's edge where the enable stays on, and again four
# periods earlier. A pause of the selected clock is then swept over pause
# lengths of 200 to 400 ns. A pause that ends in a change of side is swept
# coarsely from 120 ns before the clear, when the restarted clock may be
# seen present again in time.
case "$test" in
  pause_a | pause_b)
    sweep=(+fine_from_ps=-400 +fine_to_ps=400 +fine_step_ps=10 +later_edge=4 +coarse_from_ns=200 +coarse_to_ns=400
      +coarse_step_ns=1.25 +coarse_around=pause)
    ;;
  leave_a | leave_b | leave_b_reset)
    sweep=(+fine_from_ps=-400 +fine_to_ps=400 +fine_step_ps=10 +later_edge=4 +coarse_from_ns=-120 +coarse_to_ns=10
      +coarse_step_ns=1.25 +coarse_around=clear)
    ;;
  *)
    echo "clock_pause: unknown test $test" >&2
    exit 1
    ;;
esac

rm -rf "$work"
mkdir -p "$work"
log=$work/run.log

# The product's defines, from the bench entry of its design description
design=designs/${TOP:-cresco_dtc}.json
if [ ! -f "$design" ]; then
  echo "clock_pause: missing $design" >&2
  exit 1
fi
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design")

# INPUTS
bench=(tb/dtc_tb_pkg.sv tb/dtc_host.sv tb/dtc_lanes.sv tests/clock_pause/clock_pause_tb.sv
  tests/rate_change/lane_clock_monitor.sv tests/clock_pause/lane_clock_bind.sv)
for file in "$top" "$partition" "${bench[@]}" "${sdf#*:}" tools/clock_pause.py; do
  if [ ! -f "$file" ]; then
    echo "clock_pause: missing $file" >&2
    exit 1
  fi
done
for instance in u_ant0 u_ant1 u_ant2 u_ant3; do
  if ! grep -Eq "^ *$partition_module +$instance +\(" "$top"; then
    echo "clock_pause: no partition $instance in $top" >&2
    exit 1
  fi
done
if ! grep -Eq '^ *sg13g2_nand2_[0-9]+ +\\u_clock_switch\.u_clock_or +\(' "$top"; then
  echo "clock_pause: no output gate u_clock_switch.u_clock_or in $top" >&2
  exit 1
fi

# The probes reach the gate latches' pins, the presence flags and the
# presence counters' top bits by their netlist names
python3 tools/clock_pause.py probes "$top" "$work/probes.sv" "$work/names.tsv"

echo "clock_pause: $test on $top and $partition with the ${sdf%%:*} delays of ${sdf#*:}"
echo "clock_pause: timing checks are reported to $work/timing_checks.txt and leave their notifiers at rest"

# FILES
# As in the rate-change run, the SRAMs are timed at their pins and the
# override gives every module the 1-ps step.
memories=RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_1P_64x64_c2_bm_bist
{
  echo "--timescale-override 1ns/1ps"
  echo "-sdf ${sdf%%:*}:clock_pause_tb.dut=${sdf#*:}"
  echo "-sdf_macro $memories"
  echo "+no_notifier"
  echo "-tchk_report $work/timing_checks.txt"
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
} > "$work/files.f"

# RUN
set +e
/usr/bin/time -f "clock_pause: %e s, %M kB" -o "$work/run.time" \
  timeout "$seconds" poppy sim -f "$work/files.f" --top clock_pause_tb --seed "$seed" --threads "$threads" \
    --build-threads "$threads" +test="$test" +compare_delay_ns=1.5 "${extra[@]}" "${sweep[@]}" > "$log" 2>&1
status=$?
set -e
cat "$work/run.time" 2>/dev/null || true
grep -E '^(PLAN|CALIBRATION|FIGURE|PULSE|BENCH FAIL|\[sdf\]|\[tchk\])' "$log" | awk 'NR <= 30' || true
if [ $status -eq 124 ]; then
  echo "clock_pause: timed out after $seconds s, log in $log" >&2
  exit 1
fi

# VERDICT
failed=0

# Every cell and wire of the file must land on the netlists
annotation=$(grep -m1 '^\[sdf\] ' "$log" || true)
if [ -z "$annotation" ]; then
  echo "clock_pause: no SDF annotation in the log" >&2
  failed=1
elif ! [[ "$annotation" =~ \(0\ not\ found,\ 0\ CELLTYPE\ mismatch\) ]] \
  || ! [[ "$annotation" =~ \ 0\ unresolved\) ]] || ! [[ "$annotation" =~ parse\ errors\ 0\; ]]; then
  echo "clock_pause: incomplete SDF annotation" >&2
  failed=1
fi

# The bench's own checks, less the one that assumes zero delay: chan_valid
# low within 0.5 ns of the lane reset's assertion, which the reset tree
# takes longer to reach. At most four of those (two falling edges of each
# sample clock after the run's one lane reset) are allowed.
if ! grep -Eq '^BENCH (PASS|FAIL: [0-9]+ failed checks)' "$log"; then
  echo "clock_pause: the bench gave no verdict" >&2
  failed=1
fi
if ! [[ $status -eq 0 || ($status -eq 1 && -n $(grep -m1 '^BENCH FAIL: ' "$log")) ]]; then
  echo "clock_pause: the simulator exited with $status" >&2
  failed=1
fi
zero_delay='chan_valid is [01]+ while rst_lane_n is asserted$'
late_valid=$(grep -c '^BENCH FAIL at .*: '"$zero_delay" "$log" || true)
if [ "$late_valid" -gt 4 ]; then
  echo "clock_pause: chan_valid high in lane reset at $late_valid sample-clock edges, four allowed" >&2
  failed=1
fi
others=$(grep '^BENCH FAIL at ' "$log" | grep -Ev ': ('"$zero_delay"'|lane-clock (high|low) phase of [0-9.]+ ns at [a-z0-9_]+, under 3.5 ns)$' || true)
if [ -n "$others" ]; then
  awk 'NR <= 5' <<<"$others" >&2
  echo "clock_pause: the bench failed on more than the lane clock" >&2
  failed=1
fi

# The lane-clock monitor, every point
if ! grep -q '^PULSE PASS$' "$log"; then
  grep '^PULSE ' "$log" | awk 'NR <= 5' >&2 || true
  echo "clock_pause: no PULSE PASS" >&2
  failed=1
fi
for point in switch_output u_ant0_lane_clk u_ant1_lane_clk u_ant2_lane_clk u_ant3_lane_clk; do
  for phase in high low; do
    if ! grep -Eq "^FIGURE lane_clock_${phase}_ns_$point [0-9.]+$" "$log"; then
      echo "clock_pause: no $phase phase figure at $point" >&2
      failed=1
    fi
  done
done

# The timing checks at the gates' latches and the enable flops, by event
if ! grep -q '^\[tchk\] ' "$log" || [ ! -f "$work/timing_checks.txt" ]; then
  echo "clock_pause: no report of the timing checks" >&2
  failed=1
elif ! python3 tools/clock_pause.py report "$test" "$log" "$work/timing_checks.txt" "$work/names.tsv" \
  "$work/summary.txt"; then
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "FAIL" > "$work/verdict.txt"
  echo "clock_pause: FAIL, log in $log" >&2
  exit 1
fi
echo "PASS" > "$work/verdict.txt"
echo "clock_pause: PASS"
