#!/usr/bin/env bash
# ============================================================================
# same_replies.sh
# Two runs of one case, replies, results and link training compared
# ============================================================================
set -uo pipefail
[ $# -eq 2 ] || { echo "usage: same_replies.sh <run folder> <run folder>"; exit 2; }

status=0
for name in replies.txt results.txt links.txt; do
  first=$1/$name second=$2/$name
  if [ ! -s "$first" ] || [ ! -s "$second" ]; then
    echo "FAIL $name: missing or empty in $([ -s "$first" ] && echo "$2" || echo "$1")"
    status=1
    continue
  fi
  lines=$(wc -l < "$first") bytes=$(wc -c < "$first")
  if cmp -s "$first" "$second"; then
    echo "same $name: $lines lines, $bytes bytes, sha256 $(sha256sum < "$first" | cut -c1-16)"
  else
    echo "FAIL $name differs: $lines against $(wc -l < "$second") lines, first at $(cmp "$first" "$second" | sed 's/.*: //')"
    status=1
  fi
done
exit $status
