#!/bin/bash
set -u

# SCRIPT OUT
# The script's inputs come from the environment. OUT.tsv, the script's
# result, stands only if the session ended cleanly.

script=$1
out=$2
threads=${TIMING_THREADS:-4}
limit=${TIMING_TIME_LIMIT:-900}

mkdir -p "$(dirname "$out")"
rm -f "$out.tsv"
TIMING_OUT=$out timeout "$limit" "${PNR_EXE:-laypnr}" -exit -no_init -threads "$threads" "$script" > "$out.log" 2>&1
status=$?

# Every warning or error fails the session. The netlists that the checks
# read keep the antenna diodes, so every node of the extracted wires finds
# its pin. Two warnings of the extraction's reading stand. STA-3280: one
# pair of nodes is listed twice, for two stretches of the same two wires
# side by side, and the timer sums the two coupling capacitances. STA-3493:
# a coupling capacitance joins two nodes of one net, and the timer counts
# it to ground at both, which can only slow the net.
others=$(grep -E '^\[(WARNING|ERROR)|^Error' "$out.log" \
  | grep -v -E '^\[WARNING STA-3280\] .*: several entries for .* are summed\.$' \
  | grep -v -E '^\[WARNING STA-3493\] .*: a capacitor joins two nodes of net .* and counts at both\. Told once a file\.$')

if [ $status -eq 124 ]; then
  echo "$out: the session ran past $limit s"
elif [ $status -ne 0 ]; then
  echo "$out: the session failed (exit $status)"
elif [ -n "$others" ]; then
  echo "$out: the session warned"
elif [ ! -s "$out.tsv" ]; then
  echo "$out: the session wrote no result"
else
  grep -E '^(clock measures|flat timing)' "$out.log"
  exit 0
fi
awk 'NR <= 20' <<<"$others"
tail -5 "$out.log"
rm -f "$out.tsv"
exit 1
