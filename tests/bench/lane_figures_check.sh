#!/bin/bash
# Lane figures script check

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 RTL_BENCH_LOG FINAL_NETLIST_LOG" >&2
  exit 2
fi
rtl_log=$1
netlist_log=$2
script=$(dirname "$0")/../../scripts/lane_figures.py
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Report the two logs
echo "lane_figures_check: figures of $rtl_log and $netlist_log"
python3 "$script" "$rtl_log" "$netlist_log" > "$scratch/table.rst"
grep -q '^15 ' "$scratch/table.rst" || { echo "lane_figures_check: no row for lane 15 in the table"; exit 1; }

# Drop one lane's figure, which must stop the script with its name
grep -v '^FIGURE latency_lane_7_cycles ' "$netlist_log" > "$scratch/missing.log"
if python3 "$script" "$rtl_log" "$scratch/missing.log" > /dev/null 2> "$scratch/missing.err"; then
  echo "lane_figures_check: a log without latency_lane_7_cycles was accepted"
  exit 1
fi
grep -q 'lacks FIGURE latency_lane_7_cycles' "$scratch/missing.err" || {
  echo "lane_figures_check: the missing figure was not named"; cat "$scratch/missing.err"; exit 1; }
echo "lane_figures_check: a log without latency_lane_7_cycles was refused, as it must be"
echo "lane_figures_check: passed"
