#!/bin/bash
set -euo pipefail

# WORK RTL_ROOT RUN [CASE_ROOT]
# One run of the top bench (+test=RUN) on the RTL under RTL_ROOT (the folder
# that holds rtl/), with the files, bench top and bench defines of
# designs/DESIGN.json (BENCH_RTL_DESIGN, default cresco_dtc). The run starts
# in CASE_ROOT, the folder that holds tests/cases (default: the repository
# root). The design starts in two states from a random state, as in the
# sign-off mutant check, so that a register without reset holds a value and
# not X.

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "bench_rtl: usage: bench_rtl.sh WORK RTL_ROOT RUN [CASE_ROOT]" >&2
  exit 1
fi
repo=$(pwd)
work=$(realpath -m "$1")
root=$(realpath "$2")
run=$3
cases=$(realpath "${4:-.}")

threads=${BENCH_RTL_THREADS:-4}
seconds=${BENCH_RTL_SECONDS:-300}
seed=${BENCH_RTL_SEED:-1}
design=${BENCH_RTL_DESIGN:-cresco_dtc}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
if [ ! -f "designs/$design.json" ]; then
  echo "bench_rtl: no designs/$design.json" >&2
  exit 1
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "designs/$design.json")
bench=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "designs/$design.json")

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
    print(sys.argv[3] + "/" + name)' "designs/$design.json" "$root" "$repo"
} > "$work/files.f"
while read -r file; do
  if [[ "$file" != -* && "$file" != +* && ! -f "$file" ]]; then
    echo "bench_rtl: missing $file" >&2
    exit 1
  fi
done < "$work/files.f"
if [ ! -d "$cases/tests/cases" ]; then
  echo "bench_rtl: no tests/cases in $cases" >&2
  exit 1
fi

# RUN
set +e
(cd "$cases" && /usr/bin/time -f "bench_rtl $run: %e s, %M kB" -o "$work/run.time" \
  timeout "$seconds" poppy sim -f "$work/files.f" --top "$bench" --seed "$seed" --threads "$threads" \
    --build-threads "$threads" --two-state=random:"$seed" --two-state-module "$top" \
    +test="$run" > "$log" 2>&1)
status=$?
set -e
cat "$work/run.time" 2>/dev/null || true

grep -E '^(FIGURE|BENCH FAIL:|BENCH PASS)' "$log" || true
grep -E '^BENCH FAIL at ' "$log" | awk 'NR <= 10' || true
if [ $status -eq 124 ]; then
  echo "bench_rtl: timed out after $seconds s, log in $log" >&2
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
  echo "bench_rtl $run: FAIL (exit $status), log in $log" >&2
  exit 1
fi
echo "bench_rtl $run: PASS"
