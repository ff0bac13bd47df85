#!/bin/bash
set -euo pipefail

# LEVEL BUILD_DIR RTL...
# Scan enable is held low, and the scan outputs are taken off both designs,
# since the RTL drives them low and the stitched netlist from the chains.
# EQUIVALENCE_NETLIST names the netlist (placed.v by default) and
# EQUIVALENCE_WORK the folder of the job; EQUIVALENCE_DROP_CELLS and
# EQUIVALENCE_DROP_INSTANCES name the cells that scripts/strip_cells.py
# takes off the netlist first.

level=$1
build=$2
shift 2

# eqcheck refuses paths through a symbolic link, and inputs in its own folder
work=$(realpath "$build")/${EQUIVALENCE_WORK:-eqcheck}
netlist=${EQUIVALENCE_NETLIST:-$build/placed.v}
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
lib_args=()
for lib in $EQUIVALENCE_LIBS; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $EQUIVALENCE_BOXES; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$level" "${lib_args[@]}" "${box_args[@]}" \
  --remove-port "$EQUIVALENCE_SCAN_OUT" --findings "$work/findings.txt" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
read -r -a drop_cells <<< "${EQUIVALENCE_DROP_CELLS:-}"
read -r -a drop_instances <<< "${EQUIVALENCE_DROP_INSTANCES:-}"
python3 scripts/strip_cells.py "$netlist" --cells "${drop_cells[@]}" \
  --instances "${drop_instances[@]}" > "$work/cells.v" 2> "$work/cells.log" \
  || { cat "$work/cells.log"; exit 1; }
cat "$work/cells.log"
python3 tools/strip_ports.py "$work/cells.v" "$level" "$EQUIVALENCE_SCAN_OUT" > "$work/in/net.v"
cp -r "$build/synth_stages" "$work/in/stages"

# JOB
libs=$(for lib in $EQUIVALENCE_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clocks=$(printf "'%s', " $EQUIVALENCE_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [${libs%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clocks%, }]"
  if [ "$(echo $EQUIVALENCE_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $EQUIVALENCE_THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass: 2 means no answer, which may hide a real difference
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck on $level ($netlist) ended with $status" >&2
  exit 1
fi
touch pass
