#!/bin/bash
set -euo pipefail

level=$1
stage=$2
description=designs/$level.json

# The checker refuses any path through a symbolic link, and build is one.
build=$(realpath build)
out=$build/equiv/$level
inputs=$out/inputs
rm -rf $out
mkdir -p $inputs

# LIBRARIES
# Views as synthesis reads them: the flow platform's first, then the kit's SRAM folder.
kit_lib() {
  local platform=$FLOW_HOME/platforms/ihp-sg13g2/lib/$1
  if [ -f $platform ]; then
    realpath $platform
  else
    realpath $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$1
  fi
}

libraries=($(kit_lib sg13g2_stdcell_slow_1p08V_125C.lib))
for macro in $(jq -r '.macros[]' $description); do
  libraries+=($(kit_lib ${macro}_slow_1p08V_125C.lib))
done

# NETLIST
# The RTL ties the scan outputs low while the stitched chains drive them, so both sides are
# compared without them.
cat > $out/netlist.tcl <<EOF
read_db $build/$level/$stage.odb
write_verilog $out/netlist.v
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out\[*} [\$bterm getName]]} {
    odb::dbBTerm_destroy \$bterm
  }
}
write_verilog $inputs/netlist.v
EOF
laypnr -no_init -no_splash -exit $out/netlist.tcl > $out/netlist.log 2>&1 || {
  tail -5 $out/netlist.log
  exit 1
}

# REFERENCE
gatesyn ref --top $level --lib "${libraries[*]}" --remove-port scan_out --threads 4 \
  -o $inputs/reference.v --findings $inputs/reference.findings \
  $(jq -r '.files[]' $description) > $out/reference.log 2>&1 || {
  tail -5 $out/reference.log
  exit 1
}

# JOB
# Where the RTL leaves a value open (x, z or an index past the end of an array), the netlist may
# take any value there.
golden_x=free
if grep -q -E '^(x|z|undriven|full_case|parallel_case) ' $inputs/reference.findings; then
  golden_x=dont_care
fi

clocks=$(jq -r '[.clocks[].port] | join(", ")' $description)
libraries_list=$(printf "'%s', " "${libraries[@]}")

cat > $out/job.yaml <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0, test_mode: 0}
hints: ['$build/$level/stages']
threads: 4
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# CHECK
# The checker runs in the real folder with its inputs one folder below. Only exit 0 with an
# equivalent verdict passes, because a real fault can also end as exit 2, no answer.
cd $out
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out || tail -5 eqcheck.out
if [ $status -ne 0 ] || ! jq -e '.verdict == "EQUIVALENT" and .exit_code == 0' report.json > /dev/null 2>&1; then
  echo "equiv: $level $stage fails (exit $status)"
  exit 1
fi
echo "equiv: $level $stage passes"
