#!/usr/bin/env bash
# Every level from its RTL to GDS, the sign-off command on every configuration, the release runs, the
# own checks and the hand-off views, one step after another: release 1.1's engine and top, then the ECO
# of release 1.2 on that top. Every step runs even when an earlier one fails, and the script fails if
# any did. Each step's status and wall time go to build/signoff/steps.tsv.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
steps=build/signoff/steps.tsv
printf 'step\tstatus\tseconds\n' > $steps
failed=0

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name: $*"
  "$@" > build/signoff/step_$name.log 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  printf '%s\t%s\t%s\n' "$name" "$([ $status -eq 0 ] && echo pass || echo "fail $status")" "$seconds" >> $steps
  tail -3 build/signoff/step_$name.log
  [ $status -eq 0 ] || failed=1
}

# ENGINE
step build-engine make gds-engine views-engine clock-engine
step route-gate-engine tools/route_gate.sh build/savu_engine/8_global_route.log
step floorplan-engine make check-engine
step signoff-engine signoff run signoff/savu_engine.toml -j 8 --record
step signoff-engine-bist signoff run signoff/savu_engine_bist.toml --only power,ir -j 8 --out build/signoff/savu_engine_bist.power
step scan-engine make scan-engine

# TOP
step build-top make gds-top views-top
step route-gate-top tools/route_gate.sh build/savu_tf/8_global_route.log
step floorplan-top make check-top

# The antenna decks run on one core beside the sign-off runs.
antenna_start=$(date +%s)
( scripts/strict_antenna.sh savu_engine > build/signoff/step_antenna-engine.log 2>&1; echo $? > build/signoff/antenna-engine.status
  scripts/strict_antenna.sh savu_tf > build/signoff/step_antenna-top.log 2>&1; echo $? > build/signoff/antenna-top.status ) &
antenna=$!

step signoff-top signoff run signoff/savu_tf.toml -j 8 --record
step signoff-top-bist signoff run signoff/savu_tf_bist.toml --only power,ir -j 8 --out build/signoff/savu_tf_bist.power
step scan-top make scan-top
step flat-timing scripts/flat_timing.sh savu_tf savu_engine
step flat-boundary-case make flat-boundary-case
step four-state make xcheck
step probe-netlist make probe-netlist

# RELEASE
step release-engine signoff run signoff/savu_engine.toml -j 8 --release --out build/signoff/savu_engine.release
step release-top signoff run signoff/savu_tf.toml -j 8 --release --out build/signoff/savu_tf.release

# HAND-OFF
# Release 1.1's top alone; `make handoff` gives release 1.2's, after the ECO's sign-off run below.
step handoff-top make handoff-top

# RELEASE 1.2: COUNTER CLEAR ECO ON THE ROUTED TOP
# The ECO's layout from release 1.1's routed top, the patched RTL's synthesis for its equivalence
# check, and its views.
step build-eco make gds-eco synth-eco views-eco
step route-gate-eco make route-gate-eco
step eco-stage-case make eco-stage-case
step picture-eco make picture-eco
step floorplan-eco make check-eco

# The ECO's antenna deck runs on one core beside its sign-off runs, once release 1.1's decks are done.
rm -f build/signoff/antenna-eco.status build/signoff/antenna-eco.seconds
antenna_eco_start=$(date +%s)
( while kill -0 $antenna 2> /dev/null; do sleep 30; done
  antenna_eco_start=$(date +%s)
  scripts/strict_antenna.sh savu_tf_eco build/savu_tf_eco/final.gds savu_tf > build/signoff/step_antenna-eco.log 2>&1
  echo $? > build/signoff/antenna-eco.status
  echo $(( $(date +%s) - antenna_eco_start )) > build/signoff/antenna-eco.seconds ) &
antenna_eco=$!

step signoff-eco signoff run signoff/savu_tf_eco.toml -j 8 --record
step signoff-eco-bist signoff run signoff/savu_tf_eco_bist.toml --only power,ir -j 8 --out build/signoff/savu_tf_eco_bist.power
step scan-eco make scan-eco
step flat-timing-eco make flat-eco
step four-state-eco make xcheck-eco
step probe-netlist-eco make probe-netlist-eco
step release-eco signoff run signoff/savu_tf_eco.toml -j 8 --release --out build/signoff/savu_tf_eco.release

# HAND-OFF OF RELEASE 1.2
# The engine and the ECO's top, whose written SDCs read back to the ECO's sign-off figures.
step handoff make handoff

wait $antenna
antenna_seconds=$(( $(date +%s) - antenna_start ))
for level in engine top; do
  status=$(cat build/signoff/antenna-$level.status 2>/dev/null || echo missing)
  printf 'antenna-%s\t%s\t%s\n' $level "$([ "$status" = 0 ] && echo pass || echo "fail $status")" $antenna_seconds >> $steps
  tail -3 build/signoff/step_antenna-$level.log
  [ "$status" = 0 ] || failed=1
done
wait $antenna_eco
status=$(cat build/signoff/antenna-eco.status 2>/dev/null || echo missing)
antenna_eco_seconds=$(cat build/signoff/antenna-eco.seconds 2>/dev/null || echo $(( $(date +%s) - antenna_eco_start )))
printf 'antenna-eco\t%s\t%s\n' "$([ "$status" = 0 ] && echo pass || echo "fail $status")" $antenna_eco_seconds >> $steps
tail -3 build/signoff/step_antenna-eco.log
[ "$status" = 0 ] || failed=1

column -t -s $'\t' $steps
exit $failed
