# RELEASE 1.2: COUNTER CLEAR
# The change is made as an ECO on the routed top of release 1.1, whose RTL, bench, constraints and flow
# stay as they are. The RTL and bench patches in eco/ are applied to a copy under build/eco, and the
# copy's design description names the patched files.
ECO := build/eco
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

$(ECO)/src.stamp: $(ECO_PATCHES) $(wildcard rtl/*.v) $(wildcard tb/*.sv) design.json FORCE
	$(call stamp)

$(ECO)/design.json: $(ECO)/src.stamp
	rm -rf $(ECO)/rtl $(ECO)/tb
	cp -r rtl tb $(ECO)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO) < $(patch) &&) true
	jq '.files |= map("$(ECO)/" + .) | .bench.files |= map("$(ECO)/" + .) | .model = "$(ECO)/" + .model' \
	  design.json > $@

.PHONY: eco-src synth-eco
eco-src: $(ECO)/design.json

# The patched RTL synthesized as the top of release 1.1 is, for the equivalence check of the ECO's netlist.
$(ECO)/files.txt: $(ECO)/design.json
	jq -r '.files[]' $< > $@

$(ECO)/synth.stamp: $(ECO)/files.txt tools/synth.tcl constraints/savu_tf/func.sdc constraints/margins.tcl FORCE
	$(call stamp,$$(cat $(ECO)/files.txt))

$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call synthesize,savu_tf,constraints/savu_tf/func.sdc,$(ECO),$(ECO)/files.txt,savu_engine)

synth-eco: $(ECO)/synth.v

# ECO STAGE
# The routed top of release 1.1 before its fill takes the new logic in free sites, with every start cell
# locked, and is routed incrementally; the stage fails itself if a start cell moved or was removed. The
# ECO's settings (flow/savu_tf_eco/setup.tcl) read the top's and add its own.
ECO_TOP := build/savu_tf_eco
ECO_SETUP := flow/savu_tf_eco/setup.tcl flow/savu_tf/setup.tcl

$(ECO_TOP)/11_eco_clear.stamp: $(TOP)/11_eco_shift.odb flow/savu_tf_eco/eco_clear.tcl flow/savu_tf_eco/eco_lib.tcl \
  $(ECO_SETUP) $(FLOW_LIB) \
  constraints/savu_tf/func.sdc constraints/margins.tcl FORCE
	$(call stamp)

$(ECO_TOP)/11_eco_clear.odb: $(ECO_TOP)/11_eco_clear.stamp
	$(call pnr_stage,savu_tf_eco,flow/savu_tf_eco/eco_clear.tcl,placement power_grid routed antennas clocked timed,$(ECO_TOP)/11_eco_clear)

# The shift mode's hold on the routed wires, in a session of its own under the shift constraints, which
# ends without the unconstrained-endpoint check for the reason given at the top's clock stage.
$(ECO_TOP)/11_eco_clear_shift.stamp: $(ECO_TOP)/11_eco_clear.odb flow/savu_tf_eco/eco_clear_shift.tcl \
  flow/savu_tf_eco/eco_lib.tcl $(ECO_SETUP) $(FLOW_LIB) constraints/savu_tf/shift.sdc \
  constraints/savu_tf/shift_engine_reset.sdc constraints/margins.tcl FORCE
	$(call stamp)

$(ECO_TOP)/11_eco_clear_shift.odb: $(ECO_TOP)/11_eco_clear_shift.stamp
	$(call pnr_stage,savu_tf_eco,flow/savu_tf_eco/eco_clear_shift.tcl,placement power_grid routed antennas clocked,$(ECO_TOP)/11_eco_clear_shift)

$(ECO_TOP)/12_fill.stamp: $(ECO_TOP)/11_eco_clear_shift.odb flow/fill.tcl $(ECO_SETUP) $(FLOW_LIB) FORCE
	$(call stamp)

$(ECO_TOP)/12_fill.odb: $(ECO_TOP)/12_fill.stamp
	$(call pnr_stage,savu_tf_eco,flow/fill.tcl,placement power_grid routed antennas,$(ECO_TOP)/12_fill)

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def &: $(ECO_TOP)/12_fill.odb
	cp $(ECO_TOP)/12_fill.odb $(ECO_TOP)/final.odb
	cp $(ECO_TOP)/12_fill.def $(ECO_TOP)/final.def

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ENGINE)/final.gds flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$< -rd top=savu_tf -rd lefs="$(TOP_LEFS)" \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks=$(ENGINE)/final.gds -rd tech=$(KIT)/sg13g2.lyt -rd out=$@ > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

.PHONY: eco-top gds-eco
eco-top: $(ECO_TOP)/11_eco_clear.odb
gds-eco: $(ECO_TOP)/final.gds

# PICTURE OF THE CHANGE
# The cells around the change, with the cells that both ECO sessions added in red.
ECO_ADDED := $(ECO_TOP)/reports/11_eco_clear_added.txt $(ECO_TOP)/reports/11_eco_clear_shift_added.txt

$(ECO_TOP)/eco_area.png: $(ECO_TOP)/final.def scripts/eco_picture.py
	cat $(ECO_ADDED) > $(ECO_TOP)/reports/added.txt
	echo "$(TOP_LEFS)" | python3 scripts/eco_picture.py $< $(ECO_TOP)/reports/added.txt $@

.PHONY: picture-eco
picture-eco: $(ECO_TOP)/eco_area.png

# BAD-INPUT CASE OF THE STAGE'S OWN CHECK
# A copy of the ECO stage that moves one start cell by one site must fail at its own check of the
# start cells. It writes into a folder of its own.
.PHONY: eco-stage-case
eco-stage-case: $(TOP)/11_eco_shift.odb tests/cases/eco_moves_start_cell.patch
	rm -rf build/eco-case
	mkdir -p build/eco-case/script
	cp -r flow build/eco-case/script/
	patch -s -p1 -d build/eco-case/script < tests/cases/eco_moves_start_cell.patch
	if ( export ECO_BUILD=build/eco-case/out; \
	  $(call pnr_stage,savu_tf_eco,build/eco-case/script/flow/savu_tf_eco/eco_clear.tcl,,build/eco-case/stage) ) \
	  > build/eco-case/make.log 2>&1; then \
	  echo "eco stage case: the stage passed with a moved start cell"; exit 1; \
	fi
	grep -m 1 "eco: 11_eco_clear moved or removed start cells" build/eco-case/stage.log \
	  || { tail -5 build/eco-case/stage.log; echo "eco stage case: no failure at the start cell check"; exit 1; }
	@echo "eco stage case: fails as expected"

# BAD-INPUT CASE OF THE PATCHED BENCH
# A copy of the patched RTL whose clear snapshot loads the synchronized request in place of the
# acknowledge, so that CLEAR_BUSY can fall with counters snapped before the cut. The patched bench's
# +test=resets run, alone, must fail in its test-mode sweep. The bench runs through the macro probe's
# script, which also fails on any bench failure.
.PHONY: eco-bench-case
ECO_BENCH_CASE := build/eco-bench-case

eco-bench-case: $(ECO)/design.json tests/cases/eco_clear_snapshot_request.patch
	rm -rf $(ECO_BENCH_CASE)
	mkdir -p $(ECO_BENCH_CASE)
	cp -r $(ECO)/rtl $(ECO_BENCH_CASE)/
	patch -s -p1 -d $(ECO_BENCH_CASE) < tests/cases/eco_clear_snapshot_request.patch
	jq '.files |= map(sub("^$(ECO)/rtl/"; "$(ECO_BENCH_CASE)/rtl/")) | .bench.plusargs |= map(select(. == "+test=resets"))' \
	  $(ECO)/design.json > $(ECO_BENCH_CASE)/design.json
	test "$$(jq '.bench.plusargs | length' $(ECO_BENCH_CASE)/design.json)" = 1 \
	  || { echo "eco bench case: the bench has no +test=resets run"; exit 1; }
	jq -r '.files[]' $(ECO_BENCH_CASE)/design.json | grep -qx "$(ECO_BENCH_CASE)/rtl/cfg_sync.v" \
	  || { echo "eco bench case: the design does not read the patched cfg_sync.v"; exit 1; }
	if PROBE_DESIGN=$(ECO_BENCH_CASE)/design.json tools/probe.sh $(ECO_BENCH_CASE)/out $(ECO_BENCH_CASE)/rtl \
	  > $(ECO_BENCH_CASE)/probe.log 2>&1; then \
	  echo "eco bench case: the patched bench passed with the snapshot loading the request"; exit 1; \
	fi
	grep -h -m 1 "^BENCH FAIL.*test mode sweep" $(ECO_BENCH_CASE)/out/run.*.log | head -1 | grep . \
	  || { tail -5 $(ECO_BENCH_CASE)/probe.log; echo "eco bench case: no failure in the test-mode sweep"; exit 1; }
	@echo "eco bench case: fails as expected"

