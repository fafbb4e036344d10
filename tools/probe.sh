#!/bin/bash
# usage: [PROBE_DESIGN=DESIGN_JSON] [PROBE_NETLIST=TOP_NETLIST] tools/probe.sh OUT [RTL_FOLDER | --netlist]
# The design description (design.json unless given) names the bench, its runs and the clock; with
# --netlist the top's routed netlist is PROBE_NETLIST (build/savu_tf/savu_tf.v unless given) beside the
# engine's. The ECO of release 1.2 gives its patched copy's description and its own netlist.
set -eu
out=$1
source=${2:-rtl}
design=${PROBE_DESIGN:-design.json}
top_netlist=${PROBE_NETLIST:-build/savu_tf/savu_tf.v}
[ -f "$design" ] || { echo "probe: no design description $design" >&2; exit 1; }
mkdir -p $out
rm -f $out/run.*.log
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period=$(jq -r '.clocks[0].period_ns' "$design")

# FILES
{
  if [ "$source" = --netlist ]; then
    for netlist in $top_netlist build/savu_engine/savu_engine.v; do
      [ -f $netlist ] || { echo "probe: no netlist $netlist" >&2; exit 1; }
      echo $netlist
    done
    echo $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    echo $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  else
    [ -d "$source" ] || { echo "probe: no RTL folder $source" >&2; exit 1; }
    jq -r '.files[]' "$design" | sed "s|^rtl/|$source/|"
    echo tests/models/sg13g2_slgcp_1.v
    echo tests/models/sg13g2_mux2_2.v
  fi
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    echo $kit/sg13g2_sram/verilog/$macro.v
  done
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  jq -r '.bench.files[]' "$design"
  echo tests/probe/macro_probe.sv
} > $out/files.f

options="+define+FUNCTIONAL --timescale 1ns/1ps --top savu_tf_tb --threads 1 --build-threads 1 --cache $out/cache"
if [ "$source" = --netlist ]; then
  options="$options -nospecify"
fi

# RUNS
# One run for each plusargs entry of the bench, with the first clock's period last.
status=0
worst=-1
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$out/run.$name.log
  # The simulator exits 1 on $error and on a failed assertion, also in the RTL.
  code=0
  poppy sim -f $out/files.f $options $plusargs +period_ns=$period > $log 2>&1 || code=$?
  figure=$(sed -n 's/^FIGURE bin_to_queue_cycles \(-\?[0-9]*\)$/\1/p' $log | tail -1)
  verdict=pass
  if [ $code -ne 0 ] || ! grep -q "^BENCH PASS" $log || grep -q "^BENCH FAIL\|^PROBE FAIL\|Error\|error:" $log \
    || [ -z "$figure" ]; then
    verdict=FAIL
    status=1
  fi
  echo "probe: $name bin_to_queue_cycles ${figure:-none} $verdict"
  if [ -n "$figure" ] && [ "$figure" -gt "$worst" ]; then
    worst=$figure
  fi
done < <(jq -r '.bench.plusargs[]' "$design")

if [ $status -ne 0 ]; then
  grep -h "PROBE FAIL\|BENCH FAIL" $out/run.*.log | head -10
  echo "probe: FAIL, worst bin_to_queue_cycles $worst"
  exit 1
fi
echo "probe: pass, worst bin_to_queue_cycles $worst"
