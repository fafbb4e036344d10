#!/bin/bash
set -u
cd "$(dirname "$0")/.."
if [ $# -lt 1 ]; then
  echo "usage: scripts/flat_timing.sh LEVEL [BLOCK...], such as scripts/flat_timing.sh savu_tf savu_engine"
  exit 2
fi
# Each level's netlist and parasitics come from its sign-off run in FLAT_SIGNOFF (build/signoff), in the
# folder named after the level unless FLAT_LEVEL_RUN names another (savu_tf_eco for the ECO of release
# 1.2, whose top is savu_tf); FLAT_RESULTS (build/flat) holds the results.

# ONE SESSION
if [ "$1" = --session ]; then
  folder=${FLAT_RESULTS:-build/flat}/$FLAT_LEVEL/$2/$3
  mkdir -p $folder
  rm -f $folder/summary.tsv $folder/boundary.tsv
  FLAT_MODE=$2 FLAT_CORNER=$3 sta -no_splash -threads 1 -exit /dev/stdin > $folder/session.log 2>&1 <<'END'
source scripts/flat_timing.tcl
source scripts/clock_report.tcl
END
  status=$?

  # The readers only warn on a name that the netlist lacks, so every warning fails the session.
  warnings=$(grep -c '^Warning' $folder/session.log)
  result=pass
  if [ $status -ne 0 ] || [ $warnings -gt 0 ]; then
    result=FAIL
    echo "$2 $3 failed, $warnings warnings:"
    grep -m 1 '^Error' $folder/session.log
    grep -m 2 '^Warning' $folder/session.log
  fi
  [ -f $folder/summary.tsv ] || printf '%s\t%s\t%s\t-\t-\t-\t-\t-\t-\t-\t-\n' $FLAT_LEVEL $2 $3 > $folder/summary.tsv
  printf '%s\t%s\n' "$(cat $folder/summary.tsv)" $result > $folder/summary.tsv
  if [ $result = FAIL ]; then
    exit 1
  fi
  exit 0
fi

# ALL MODES AND CORNERS
# At most four sessions run at once, each on one thread.
export FLAT_LEVEL=$1
shift
export FLAT_BLOCKS="$*"
out=${FLAT_RESULTS:-build/flat}/$FLAT_LEVEL
for mode in func bist shift; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    echo $mode $corner
  done
done | xargs -P 4 -n 2 "$0" --session
status=$?

# SUMMARY
{
  printf 'level\tmode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\tunannotated\tpartial\tsignoff_setup\tsignoff_hold\tsession\n'
  for mode in func bist shift; do
    cat $out/$mode/slow_1p08V_125C/summary.tsv $out/$mode/fast_1p32V_m40C/summary.tsv
  done
} > $out/summary.tsv
column -t $out/summary.tsv

# The worst path across each block instance's edge, each way, in every session.
if [ -n "$FLAT_BLOCKS" ]; then
  {
    printf 'level\tmode\tcorner\tinstance\tside\tcheck\tslack\tthrough\tstartpoint\tendpoint\n'
    for mode in func bist shift; do
      for corner in slow_1p08V_125C fast_1p32V_m40C; do
        file=$out/$mode/$corner/boundary.tsv
        if [ -s $file ]; then
          cat $file
        else
          echo "FAIL: no boundary paths in $file"
          status=1
        fi
      done
    done
  } > $out/boundary.tsv
fi
if [ $status -ne 0 ]; then
  echo "FAIL: flat timing of $FLAT_LEVEL, see $out/MODE/CORNER/session.log"
  exit 1
fi
