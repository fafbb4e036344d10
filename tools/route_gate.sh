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
# An incremental route with overflow opens with GRT-0752 (the nets rerouted and the overflow that they
# left) and must end with its own GRT-9010; one that leaves gcell edges with more wires than free
# tracks says so in place of that summary ("Incremental routing left N tracks of overflow ..."), and
# one that starts from overflowing routes says so too. Each global_route command ends with its LPN-0001
# timing line. An incremental route with no overflow prints no summary; given a congestion report
# file, it warns that it stored no congestion markers (GRT-1279), which stands for its summary. A
# GRT-0752 or GRT-9038 line that the gate cannot read, or an incremental route without an end, fails.
summary=$(awk '
  function fail(text) { print text; bad = 1 }
  /\[INFO GRT-9038\]/ { last = $0 }
  /\[INFO GRT-0752\]/ {
    if (open) { fail("route " routes + 1 ": incremental route without a summary before: " $0); routes++ }
    if ($0 !~ /Incremental routing of [0-9]+ nets left an overflow of [0-9]+\. /) { fail("unparsed: " $0) }
    open = 1
    next
  }
  /already in memory overflow/ { fail("route " routes + 1 ": starts from overflowing routes: " $0); next }
  /more wires than free tracks/ && !/\[INFO GRT-9010\]/ {
    routes++
    fail("route " routes ": edges short of tracks: " $0)
    open = 0; summarized = 1; last = ""
    next
  }
  /\[INFO GRT-9010\]/ {
    routes++
    short = 0
    if (last != "") {
      if (last !~ /, [0-9]+ edges short of tracks\./) { print "unparsed: " last; bad = 1; open = 0; next }
      match(last, /, [0-9]+ edges short/)
      short = substr(last, RSTART + 2, RLENGTH - 14) + 0
    }
    if (short > 0 || $0 !~ /all have free tracks/) { print "route " routes ": " short " edges short; " $0; bad = 1 }
    else { print "route " routes ": 0 edges short" }
    last = ""
    open = 0
    summarized = 1
  }
  /\[WARNING GRT-1279\] This global route stored no congestion markers\./ {
    if (!summarized && !open && last == "") { routes++; print "route " routes ": 0 edges short, no congestion marker stored" }
  }
  /\[INFO LPN-0001\] global_route:/ {
    if (open) { routes++; fail("route " routes ": incremental route ended without a summary") }
    open = 0
    summarized = 0
  }
  END {
    if (open) { routes++; fail("route " routes ": incremental route without a summary at the end of the log") }
    if (routes == 0) { print "no route summary"; bad = 1 }
    exit bad
  }' "$log") && status=0 || status=$?
echo "$summary" | sed 's/^/route gate: /'
if [[ $status -ne 0 ]]; then
  echo "route gate: FAIL $log" >&2
  exit 1
fi
echo "route gate: PASS $log"
