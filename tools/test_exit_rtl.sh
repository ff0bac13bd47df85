#!/bin/bash
set -euo pipefail

# WORK RTL_ROOT
# The top bench's test_exit run on the RTL under RTL_ROOT (the folder that
# holds rtl/), with the files in the order of designs/TOP.json, and that
# description's bench module and defines (TOP from the environment,
# cresco_dtc by default)

if [ $# -ne 2 ]; then
  echo "test_exit_rtl: usage: test_exit_rtl.sh WORK RTL_ROOT" >&2
  exit 1
fi
work=$1
root=$2

threads=${TEST_EXIT_THREADS:-4}
seconds=${TEST_EXIT_SECONDS:-300}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design=designs/${TOP:-cresco_dtc}.json
if [ ! -f "$design" ]; then
  echo "test_exit_rtl: missing $design" >&2
  exit 1
fi
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

rm -rf "$work"
mkdir -p "$work"
log=$work/run.log

# FILES
{
  echo "--timescale 1ns/1ps"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
    RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/$model.v"
  done
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["bench"].get("defines", []):
    print("+define+" + name)
for name in design["files"]:
    print(sys.argv[2] + "/" + name)
for name in design["bench"]["files"]:
    print(name)' "$design" "$root"
} > "$work/files.f"
while read -r file; do
  if [[ "$file" != [-+]* && ! -f "$file" ]]; then
    echo "test_exit_rtl: missing $file" >&2
    exit 1
  fi
done < "$work/files.f"

# RUN
set +e
/usr/bin/time -f "test_exit_rtl: %e s, %M kB" -o "$work/run.time" \
  timeout "$seconds" poppy sim -f "$work/files.f" --top "$bench_top" --seed 1 --threads "$threads" \
    --build-threads "$threads" +test=test_exit > "$log" 2>&1
status=$?
set -e
cat "$work/run.time" 2>/dev/null || true

grep -E '^(FIGURE|BENCH FAIL:|BENCH PASS)' "$log" || true
grep -E '^BENCH FAIL at ' "$log" | awk 'NR <= 10' || true
if [ $status -eq 124 ]; then
  echo "test_exit_rtl: timed out after $seconds s, log in $log" >&2
  exit 1
fi
exits=$(awk '$1 == "FIGURE" && $2 == "test_mode_exits" { print $3 }' "$log")
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || [ "${exits:-0}" -lt 48 ]; then
  echo "test_exit_rtl: FAIL (exit $status, ${exits:-no} exits), log in $log" >&2
  exit 1
fi
echo "test_exit_rtl: PASS"
