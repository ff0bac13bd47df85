#!/bin/bash
set -euo pipefail

# VIEW WORK FILE...
# The kit's cell models run without their specify blocks, since the netlists
# carry no delays, and every register starts at X. TOP names the top's
# module (cresco_dtc by default), whose design description gives the
# product's defines.

view=$1
work=$2
shift 2

threads=${XCHECK_THREADS:-4}
seconds=${XCHECK_SECONDS:-300}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$work"
list=$work/$view.f

# The product's defines, from the bench entry of its design description
design=designs/${TOP:-cresco_dtc}.json
if [ ! -f "$design" ]; then
  echo "xcheck: missing $design" >&2
  exit 1
fi
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design")
log=$work/$view.log

# FILES
{
  echo "-DFUNCTIONAL"
  echo "-nospecify"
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
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "xcheck: missing $file" >&2
      exit 1
    fi
    echo "$file"
  done
  echo "tests/xcheck/cresco_dtc_xcheck_tb.sv"
} > "$list"

# RUN
set +e
/usr/bin/time -f "xcheck $view: %e s, %M kB" -o "$work/$view.time" \
  timeout "$seconds" poppy sim -f "$list" --top cresco_dtc_xcheck_tb --seed 1 --threads "$threads" \
    --build-threads "$threads" ${XCHECK_PLUSARGS:-} > "$log" 2>&1
status=$?
set -e
cat "$work/$view.time" 2>/dev/null || true

grep -E '^XCHECK' "$log" | awk 'NR <= 30' || true
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -1 || true)
if [ $status -eq 124 ]; then
  echo "xcheck $view: timed out after $seconds s" >&2
  exit 1
fi
if [ $status -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
  grep -v '^XCHECK' "$log" | tail -5 >&2 || true
  echo "xcheck $view: FAIL (exit $status), log in $log" >&2
  exit 1
fi
echo "xcheck $view: PASS"
