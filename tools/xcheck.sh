#!/bin/sh
# usage: [XCHECK_DESIGN=DESIGN_JSON] [XCHECK_OUT=FOLDER] tools/xcheck.sh [SIMULATOR OPTIONS]
# The design description (design.json unless given) names the RTL; the ECO of release 1.2 gives the
# patched copy's (build/eco/design.json) and a results folder of its own.
set -eu
design=${XCHECK_DESIGN:-design.json}
out=${XCHECK_OUT:-build/xcheck}
[ -f "$design" ] || { echo "xcheck: no design description $design" >&2; exit 1; }
mkdir -p $out
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))"
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    echo $kit/sg13g2_sram/verilog/$macro.v
  done
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  echo tests/models/sg13g2_slgcp_1.v
  echo tests/models/sg13g2_mux2_2.v
  echo tests/xcheck/reset_x_tb.sv
} > $out/files.f
poppy sim -f $out/files.f +define+FUNCTIONAL --top reset_x_tb --seed 1 "$@" > $out/run.log 2>&1 || {
  tail -20 $out/run.log
  exit 1
}
grep -q "^XCHECK PASS" $out/run.log || {
  tail -20 $out/run.log
  exit 1
}
echo "xcheck: pass"
