#!/usr/bin/env bash
# ============================================================================
# bounded_route.sh
# Runs nextpnr and stops it when router2 has not converged by an iteration
# ============================================================================
# Usage: bounded_route.sh LIMIT LOG STALLED -- command ...
# nextpnr 0.11's router2 sets no iteration limit, and in mode route a build
# can keep one wire overused for good (specification, section 8.3). With
# LIMIT above 0, the router's iteration lines in LOG are read every five
# seconds, and once an iteration at or past LIMIT still has an overused wire
# the command is stopped and STALLED written. The iteration count, not the
# time, decides, so the outcome does not depend on the machine's load.
set -u
limit=$1 log=$2 stalled=$3
shift 3
[ "${1:-}" = "--" ] && shift
rm -f "$stalled"
"$@" &
pid=$!
if [ "$limit" -gt 0 ]; then
  while kill -0 "$pid" 2>/dev/null; do
    sleep 5
    line=$(grep -o 'iter=[0-9]* wires=[0-9]* overused=[0-9]*' "$log" 2>/dev/null | tail -n 1)
    if [[ $line =~ iter=([0-9]+)\ wires=[0-9]+\ overused=([0-9]+) ]] \
       && [ "${BASH_REMATCH[1]}" -ge "$limit" ] && [ "${BASH_REMATCH[2]}" -gt 0 ]; then
      echo "router2 stopped at iteration ${BASH_REMATCH[1]} with ${BASH_REMATCH[2]} wires overused (limit $limit)" > "$stalled"
      kill "$pid" 2>/dev/null
      break
    fi
  done
fi
wait "$pid"
