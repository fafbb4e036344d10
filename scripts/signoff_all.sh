#!/usr/bin/env bash
# Every level from its RTL to GDS, the sign-off command on every configuration of the current release,
# the release runs, the own checks and the hand-off views, one step after another: the engine, release
# 1.1's top, the ECO of release 1.2 on it and the ECO of release 1.3 on that, whose layout is the top
# that is signed off and handed off. With --earlier the sign-off runs and own checks of release 1.1's
# top and release 1.2's ECO run too, as their own releases ran them. Every step runs even when an
# earlier one fails, and the script fails if any did. Each step's status and wall time go to
# build/signoff/steps.tsv.
set -u
cd "$(dirname "$0")/.."
earlier=0
case "${1:-}" in
  --earlier) earlier=1 ;;
  "") ;;
  *) echo "usage: scripts/signoff_all.sh [--earlier]"; exit 2 ;;
esac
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

# A long check on its own cores beside the sign-off runs (the stricter antenna deck of one GDS, on one
# core, and the kit's decks around the kit's macros); collect() waits for it.
background() {
  local name=$1
  shift
  rm -f build/signoff/$name.status build/signoff/$name.seconds
  ( local start=$(date +%s)
    "$@" > build/signoff/step_$name.log 2>&1
    echo $? > build/signoff/$name.status
    echo $(( $(date +%s) - start )) > build/signoff/$name.seconds ) &
}

antenna() {
  local name=$1
  shift
  background antenna-$name scripts/strict_antenna.sh "$@"
}

# The kit's decks around the kit's macros of one GDS (as make kit-drc-engine, kit-drc-top and
# kit-drc-eco run them, without make, which would check stamps beside the foreground steps). At the top
# only its own memories: the engine's are checked in the engine's GDS.
kit_drc() {
  local name=$1 gds=$2 top=$3 out=$4
  shift 4
  background kit-drc-$name python3 scripts/kit_drc.py $gds $top build/kit_drc/$out --jobs 3 "$@"
}

collect() {
  local name=$1
  local status=$(cat build/signoff/$name.status 2>/dev/null || echo missing)
  local seconds=$(cat build/signoff/$name.seconds 2>/dev/null || echo -)
  printf '%s\t%s\t%s\n' $name "$([ "$status" = 0 ] && echo pass || echo "fail $status")" $seconds >> $steps
  tail -3 build/signoff/step_$name.log
  [ "$status" = 0 ] || failed=1
}

# The bad-input case of the kit's decks around the kit's macros, beside the engine's build.
background kit-drc-case make kit-drc-case

# ENGINE
step build-engine make gds-engine views-engine clock-engine
step route-gate-engine tools/route_gate.sh build/savu_engine/8_global_route.log
step floorplan-engine make check-engine
antenna engine savu_engine
kit_drc engine build/savu_engine/final.gds savu_engine savu_engine
step signoff-engine signoff run signoff/savu_engine.toml -j 8 --record
step signoff-engine-bist signoff run signoff/savu_engine_bist.toml --only power,ir -j 8 --out build/signoff/savu_engine_bist.power
step scan-engine make scan-engine

# RELEASE 1.1's TOP AND RELEASE 1.2's ECO
# The start of the ECOs, with their route gates and the ECO stage's bad-input case.
step build-top make gds-top views-top
step route-gate-top tools/route_gate.sh build/savu_tf/8_global_route.log
step floorplan-top make check-top
step build-eco make gds-eco synth-eco
step route-gate-eco make ECO_LEVEL=savu_tf_eco route-gate-eco
step eco-stage-case make eco-stage-case

# RELEASE 1.3: CROSSING REPAIRS ON RELEASE 1.2's ROUTED TOP
# The ECO's layout, the patched RTL's synthesis for its equivalence check, and its views.
step build-sync make gds-sync synth-sync views-eco
step route-gate-sync make route-gate-eco
step sync-stage-case make sync-stage-case
step picture-sync make picture-sync
step floorplan-sync make check-eco
antenna sync savu_tf_sync build/savu_tf_sync/final.gds savu_tf
kit_drc sync build/savu_tf_sync/final.gds savu_tf savu_tf_sync --direct

step signoff-sync signoff run signoff/savu_tf_sync.toml -j 8 --record
step signoff-sync-bist make signoff-eco-bist
step scan-sync make scan-eco
step flat-timing-sync make flat-eco
step flat-boundary-case make flat-boundary-case FLAT_CASE_RUN=savu_tf_sync
step four-state-sync make xcheck-eco
step probe-netlist-sync make probe-netlist-eco

# RELEASE
step release-engine signoff run signoff/savu_engine.toml -j 8 --release --out build/signoff/savu_engine.release
step release-sync signoff run signoff/savu_tf_sync.toml -j 8 --release --out build/signoff/savu_tf_sync.release

# HAND-OFF
# The engine and release 1.3's top, whose written SDCs read back to its sign-off figures.
step handoff make handoff

# EARLIER RELEASES
# Release 1.1's top and release 1.2's ECO, each with its sign-off runs, own checks and hand-off.
if [ $earlier -eq 1 ]; then
  antenna top savu_tf
  kit_drc top build/savu_tf/final.gds savu_tf savu_tf --direct
  step signoff-top signoff run signoff/savu_tf.toml -j 8 --record
  step signoff-top-bist signoff run signoff/savu_tf_bist.toml --only power,ir -j 8 --out build/signoff/savu_tf_bist.power
  step scan-top make scan-top
  step flat-timing make flat
  step four-state make xcheck
  step probe-netlist make probe-netlist
  step release-top signoff run signoff/savu_tf.toml -j 8 --release --out build/signoff/savu_tf.release
  step handoff-top make handoff-top
  antenna eco savu_tf_eco build/savu_tf_eco/final.gds savu_tf
  kit_drc eco build/savu_tf_eco/final.gds savu_tf savu_tf_eco --direct
  step picture-eco make picture-eco
  step floorplan-eco make ECO_LEVEL=savu_tf_eco check-eco
  step views-eco make ECO_LEVEL=savu_tf_eco views-eco
  step signoff-eco signoff run signoff/savu_tf_eco.toml -j 8 --record
  step signoff-eco-bist make ECO_LEVEL=savu_tf_eco signoff-eco-bist
  step scan-eco make ECO_LEVEL=savu_tf_eco scan-eco
  step flat-timing-eco make ECO_LEVEL=savu_tf_eco flat-eco
  step four-state-eco make ECO_LEVEL=savu_tf_eco xcheck-eco
  step probe-netlist-eco make ECO_LEVEL=savu_tf_eco probe-netlist-eco
  step release-eco signoff run signoff/savu_tf_eco.toml -j 8 --release --out build/signoff/savu_tf_eco.release
  step handoff-eco make ECO_LEVEL=savu_tf_eco handoff-eco
fi

wait
collect kit-drc-case
collect antenna-engine
collect kit-drc-engine
collect antenna-sync
collect kit-drc-sync
if [ $earlier -eq 1 ]; then
  collect antenna-top
  collect kit-drc-top
  collect antenna-eco
  collect kit-drc-eco
fi

column -t -s $'\t' $steps
exit $failed
