#!/usr/bin/env bash
# ============================================================================
# build.sh
# Stand-in for one full-size build of a seed run
# ============================================================================
# Usage: build.sh RUN_FOLDER OUTCOMES NAME=VALUE ...
# Each call adds its NAME=VALUE arguments as a line of calls.txt in
# RUN_FOLDER and ends as the entry of OUTCOMES (comma separated: stall, crash,
# miss or met) that its place in the calls picks.
set -u
run=$1
IFS=, read -ra outcomes <<< "$2"
shift 2
mkdir -p "$run"
echo "$*" >> "$run/calls.txt"
attempt=$(wc -l < "$run/calls.txt")
if [ "$attempt" -gt "${#outcomes[@]}" ]; then
  echo "build.sh: build $attempt, but only ${#outcomes[@]} outcomes given" >&2
  exit 99
fi

# Earlier outputs, as fullsize and bounded_route.sh remove them
rm -rf "$run/route_stalled" "$run/heatmap" "$run/summary.txt" "$run/shell_lock.txt"

case ${outcomes[attempt - 1]} in
  stall)
    mkdir -p "$run/heatmap"
    awk 'BEGIN { for (x = 0; x < 128; x++) { row = ""; for (y = 0; y < 95; y++) row = row (x == 104 && y == 55) ","; print row } }' \
      > "$run/heatmap/iter_congestion_by_coordinate_300.csv"
    echo "router2 stopped at iteration 300 with 1 wires overused (limit 300)" > "$run/route_stalled"
    echo "stand-in build: FAILED" > "$run/summary.txt"
    exit 2
    ;;
  crash)
    exit 134
    ;;
  miss)
    echo "stand-in build: FAILED" > "$run/summary.txt"
    echo "shell placement: unchanged" > "$run/shell_lock.txt"
    exit 2
    ;;
  met)
    echo "stand-in build: met" > "$run/summary.txt"
    echo "shell placement: unchanged" > "$run/shell_lock.txt"
    exit 0
    ;;
esac
echo "build.sh: unknown outcome ${outcomes[attempt - 1]}" >&2
exit 99
