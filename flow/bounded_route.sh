#!/usr/bin/env bash
# ============================================================================
# bounded_route.sh
# Runs nextpnr and stops it when router2 has not converged by an iteration
# ============================================================================
# Usage: bounded_route.sh LIMIT ARC_LIMIT LOG STALLED FAILING -- command ...
# nextpnr 0.11's router2 sets no iteration limit, and in mode route a build
# can keep one wire overused for good (specification, section 8.3). With
# LIMIT above 0, the router's iteration lines in LOG are read every five
# seconds, and once an iteration at or past LIMIT still has an overused wire
# the command is stopped and STALLED written. With timing-driven rip-up,
# router2 also goes on for good while an arc fails its constraint: with
# ARC_LIMIT above 0, once an iteration at or past ARC_LIMIT has no overused
# wire but arcs that fail, the command is stopped and FAILING written; such a
# build misses its clock targets even before the clock uncertainty. The
# iteration count, not the time, decides, so the outcome does not depend on
# the machine's load.
set -u
limit=$1 arc_limit=$2 log=$3 stalled=$4 failing=$5
shift 5
[ "${1:-}" = "--" ] && shift
rm -f "$stalled" "$failing"
"$@" &
pid=$!
if [ "$limit" -gt 0 ] || [ "$arc_limit" -gt 0 ]; then
  while kill -0 "$pid" 2>/dev/null; do
    sleep 5
    line=$(grep -o 'iter=[0-9]* wires=[0-9]* overused=[0-9]* overuse=[0-9]* tmgfail=[0-9]*' "$log" 2>/dev/null | tail -n 1)
    [[ $line =~ iter=([0-9]+)\ wires=[0-9]+\ overused=([0-9]+)\ overuse=[0-9]+\ tmgfail=([0-9]+) ]] || continue
    iter=${BASH_REMATCH[1]} overused=${BASH_REMATCH[2]} arcs=${BASH_REMATCH[3]}
    if [ "$limit" -gt 0 ] && [ "$iter" -ge "$limit" ] && [ "$overused" -gt 0 ]; then
      echo "router2 stopped at iteration $iter with $overused wires overused (limit $limit)" > "$stalled"
      kill "$pid" 2>/dev/null
      break
    fi
    if [ "$arc_limit" -gt 0 ] && [ "$iter" -ge "$arc_limit" ] && [ "$overused" -eq 0 ] && [ "$arcs" -gt 0 ]; then
      echo "router2 stopped at iteration $iter with $arcs arcs failing and no wire overused (limit $arc_limit)" > "$failing"
      kill "$pid" 2>/dev/null
      break
    fi
  done
fi
wait "$pid"
