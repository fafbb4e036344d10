#!/usr/bin/env bash
# Detailed routing starts only from a global route with no gcell edge short of real tracks.
set -euo pipefail
log=$1
if [[ ! -s $log ]]; then
  echo "route gate: no global route log at $log" >&2
  exit 1
fi

# Each route ends with GRT-9010 (edges over the adjusted capacity, and whether all have free tracks).
# A full route's last overflow line (GRT-9038) ahead of it gives the edges short of real tracks; an
# incremental route prints none.
summary=$(awk '
  /\[INFO GRT-9038\]/ { last = $0 }
  /\[INFO GRT-9010\]/ {
    routes++
    short = 0
    if (last != "") {
      if (last !~ /, [0-9]+ edges short of tracks\./) { print "unparsed: " last; bad = 1; next }
      match(last, /, [0-9]+ edges short/)
      short = substr(last, RSTART + 2, RLENGTH - 14) + 0
    }
    if (short > 0 || $0 !~ /all have free tracks/) { print "route " routes ": " short " edges short; " $0; bad = 1 }
    else { print "route " routes ": 0 edges short" }
    last = ""
  }
  END { if (routes == 0) { print "no route summary"; bad = 1 } exit bad }' "$log") && status=0 || status=$?
echo "$summary" | sed 's/^/route gate: /'
if [[ $status -ne 0 ]]; then
  echo "route gate: FAIL $log" >&2
  exit 1
fi
echo "route gate: PASS $log"
