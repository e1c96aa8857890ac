#!/usr/bin/env bash
# ============================================================================
# bounded_route.sh
# Runs nextpnr and stops it when router2 has not converged by an iteration
# ============================================================================
# Usage: bounded_route.sh LIMIT ARC_LIMIT LOG STALLED FAILING [PLACE_LIMIT PLACED] -- command ...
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
# The static placer can also stay in its strict legalisation for good. With
# PLACE_LIMIT above 0, a command that spends PLACE_LIMIT seconds of its own
# CPU time there, with the log's last line still the legalisation's, is
# stopped and PLACED written. CPU time, not wall time, so the load of the
# machine does not decide either.
set -u
limit=$1 arc_limit=$2 log=$3 stalled=$4 failing=$5
shift 5
place_limit=0 placed=/dev/null
if [ "${1:-}" != "--" ] && [ $# -ge 2 ]; then
  place_limit=$1 placed=$2
  shift 2
fi
[ "${1:-}" = "--" ] && shift
rm -f "$stalled" "$failing"
[ "$placed" = /dev/null ] || rm -f "$placed"
"$@" &
pid=$!

# utime and stime (fields 14 and 15 of /proc/PID/stat), read after the
# command name, which may hold spaces
ticks=$(getconf CLK_TCK)
cpu_seconds() {
  local stat fields
  stat=$(cat /proc/"$1"/stat 2>/dev/null) || return 1
  read -ra fields <<< "${stat##*) }"
  echo $(( (fields[11] + fields[12]) / ticks ))
}

legalising_since=
if [ "$limit" -gt 0 ] || [ "$arc_limit" -gt 0 ] || [ "$place_limit" -gt 0 ]; then
  while kill -0 "$pid" 2>/dev/null; do
    sleep 5
    if [ "$place_limit" -gt 0 ]; then
      last=$(tail -n 1 "$log" 2>/dev/null)
      if [[ $last == "Info: Strict legalising "* ]]; then
        if ! now=$(cpu_seconds "$pid"); then
          kill -0 "$pid" 2>/dev/null || break
          echo "placer bound cannot read the CPU time of process $pid" > "$placed"
          kill "$pid" 2>/dev/null
          break
        fi
        [ -n "$legalising_since" ] || legalising_since=$now
        if [ $(( now - legalising_since )) -ge "$place_limit" ]; then
          echo "placer stopped in strict legalisation after $(( now - legalising_since )) s of CPU time (limit $place_limit)" > "$placed"
          kill "$pid" 2>/dev/null
          break
        fi
      else
        legalising_since=
      fi
    fi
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
