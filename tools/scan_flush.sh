#!/bin/bash
set -euo pipefail

# BENCH WORK REPORT:OFFSET[,OFFSET...]... -- NETLIST...
# A chain report row gives its chain's length at each offset. The kit's cell
# models run in four states without their specify blocks, so a cut chain shows
# as X or Z. TOP names the top's module (cresco_dtc by default), whose design
# description gives the product's defines.

bench=$1
work=$2
shift 2

reports=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  reports+=("$1")
  shift
done
if [ $# -le 1 ]; then
  echo "scan_flush: no netlist after --" >&2
  exit 1
fi
shift

threads=${SCAN_THREADS:-4}
seconds=${SCAN_SECONDS:-300}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work"
log=$work/run.log

# EXPECTED LENGTHS
lengths=()
for entry in "${reports[@]}"; do
  report=${entry%%:*}
  offsets=${entry#*:}
  if [ ! -f "$report" ]; then
    echo "scan_flush: missing chain report $report" >&2
    exit 1
  fi
  rows=0
  while IFS=$'\t' read -r chain tree flops rest; do
    if [ "$chain" = "chain" ]; then
      continue
    fi
    if ! [[ "$chain" =~ ^[0-9]+$ && "$flops" =~ ^[0-9]+$ ]]; then
      echo "scan_flush: unreadable row in $report: $chain $tree $flops" >&2
      exit 1
    fi
    for offset in ${offsets//,/ }; do
      lengths+=("+length$((chain + offset))=$flops")
    done
    rows=$((rows + 1))
  done < "$report"
  if [ $rows -eq 0 ]; then
    echo "scan_flush: no chains in $report" >&2
    exit 1
  fi
done

# The product's defines, from the bench entry of its design description
design=designs/${TOP:-cresco_dtc}.json
if [ ! -f "$design" ]; then
  echo "scan_flush: missing $design" >&2
  exit 1
fi
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design")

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
  for netlist in "$@"; do
    if [ ! -f "$netlist" ]; then
      echo "scan_flush: missing netlist $netlist" >&2
      exit 1
    fi
    echo "$netlist"
  done
  echo "tests/scan/scan_stream.sv"
  echo "tests/scan/$bench.sv"
} > "$work/files.f"

# RUN
set +e
/usr/bin/time -f "scan_flush $bench: %e s, %M kB" -o "$work/run.time" \
  timeout "$seconds" poppy sim -f "$work/files.f" --top "$bench" --seed 1 --threads "$threads" \
    --build-threads "$threads" "${lengths[@]}" > "$log" 2>&1
status=$?
set -e
cat "$work/run.time" 2>/dev/null || true

grep -E '^SCAN' "$log" | awk 'NR <= 60' || true
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1 || true)
if [ $status -eq 124 ]; then
  echo "scan_flush $bench: timed out after $seconds s" >&2
  exit 1
fi
if [ $status -ne 0 ] || [[ "$verdict" != "SCAN PASS"* ]]; then
  grep -v '^SCAN' "$log" | tail -5 >&2 || true
  echo "scan_flush $bench: FAIL (exit $status), log in $log" >&2
  exit 1
fi
echo "scan_flush $bench: PASS"
