# RELEASE 1.3: CROSSING REPAIRS
# Repairs of the crossings between the register and the main domain, made as an ECO on the routed top
# of release 1.2, whose patches, stages and results stay as they are. The RTL and bench patches in eco/
# are applied on top of release 1.2's patched copy, in a copy of its own under build/eco_sync, whose
# design description names the patched files. The bench's crossing tests run in its +test=resets run.
SYNC := build/eco_sync
SYNC_PATCHES := eco/sync_rtl.patch $(wildcard eco/sync_tb.patch)

SYNC_DESIGN := .files |= map(sub("^$(ECO)/"; "$(SYNC)/")) | .bench.files |= map(sub("^$(ECO)/"; "$(SYNC)/")) \
  | .model |= sub("^$(ECO)/"; "$(SYNC)/")

$(SYNC)/src.stamp: $(SYNC_PATCHES) $(ECO)/src.stamp $(ECO)/design.json FORCE
	$(call stamp)

$(SYNC)/design.json: $(SYNC)/src.stamp
	rm -rf $(SYNC)/rtl $(SYNC)/tb
	cp -r $(ECO)/rtl $(ECO)/tb $(SYNC)/
	$(foreach patch,$(SYNC_PATCHES),patch -s -p1 -d $(SYNC) < $(patch) &&) true
	jq '$(SYNC_DESIGN)' $(ECO)/design.json > $@

.PHONY: sync-src synth-sync
sync-src: $(SYNC)/design.json

# The patched RTL synthesized as the top of release 1.1 is, for the equivalence check of the ECO's netlist.
$(SYNC)/files.txt: $(SYNC)/design.json
	jq -r '.files[]' $< > $@

$(SYNC)/synth.stamp: $(SYNC)/files.txt tools/synth.tcl constraints/savu_tf/func.sdc constraints/margins.tcl FORCE
	$(call stamp,$$(cat $(SYNC)/files.txt))

$(SYNC)/synth.v: $(SYNC)/synth.stamp
	$(call synthesize,savu_tf,constraints/savu_tf/func.sdc,$(SYNC),$(SYNC)/files.txt,savu_engine)

synth-sync: $(SYNC)/synth.v

# ECO STAGE
# Release 1.2's routed top before its fill takes the new logic in free sites, with every start cell
# locked, and the moved reset pins and the new cells are routed incrementally; the stage fails itself if
# a start cell moved or was removed. Its settings (flow/savu_tf_sync/setup.tcl) read release 1.2's.
SYNC_TOP := build/savu_tf_sync
SYNC_SETUP := flow/savu_tf_sync/setup.tcl $(ECO_SETUP)

$(SYNC_TOP)/11_eco_sync.stamp: $(ECO_TOP)/11_eco_clear_shift.odb flow/savu_tf_sync/eco_sync.tcl \
  flow/savu_tf_eco/eco_lib.tcl $(SYNC_SETUP) $(FLOW_LIB) constraints/savu_tf/func.sdc constraints/margins.tcl FORCE
	$(call stamp)

$(SYNC_TOP)/11_eco_sync.odb: $(SYNC_TOP)/11_eco_sync.stamp
	$(call pnr_stage,savu_tf_sync,flow/savu_tf_sync/eco_sync.tcl,placement power_grid routed antennas clocked timed,$(SYNC_TOP)/11_eco_sync)

# The shift mode's hold on the routed wires, in a session of its own under the shift constraints.
$(SYNC_TOP)/11_eco_sync_shift.stamp: $(SYNC_TOP)/11_eco_sync.odb flow/savu_tf_sync/eco_sync_shift.tcl \
  flow/savu_tf_eco/eco_lib.tcl $(SYNC_SETUP) $(FLOW_LIB) constraints/savu_tf/shift.sdc \
  constraints/savu_tf/shift_engine_reset.sdc constraints/margins.tcl FORCE
	$(call stamp)

$(SYNC_TOP)/11_eco_sync_shift.odb: $(SYNC_TOP)/11_eco_sync_shift.stamp
	$(call pnr_stage,savu_tf_sync,flow/savu_tf_sync/eco_sync_shift.tcl,placement power_grid routed antennas clocked,$(SYNC_TOP)/11_eco_sync_shift)

$(SYNC_TOP)/12_fill.stamp: $(SYNC_TOP)/11_eco_sync_shift.odb flow/fill.tcl $(SYNC_SETUP) $(FLOW_LIB) FORCE
	$(call stamp)

$(SYNC_TOP)/12_fill.odb: $(SYNC_TOP)/12_fill.stamp
	$(call pnr_stage,savu_tf_sync,flow/fill.tcl,placement power_grid routed antennas,$(SYNC_TOP)/12_fill)

$(SYNC_TOP)/final.odb $(SYNC_TOP)/final.def &: $(SYNC_TOP)/12_fill.odb
	cp $(SYNC_TOP)/12_fill.odb $(SYNC_TOP)/final.odb
	cp $(SYNC_TOP)/12_fill.def $(SYNC_TOP)/final.def

$(SYNC_TOP)/final.gds: $(SYNC_TOP)/final.def $(ENGINE)/final.gds flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$< -rd top=savu_tf -rd lefs="$(TOP_LEFS)" \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks=$(ENGINE)/final.gds -rd tech=$(KIT)/sg13g2.lyt -rd out=$@ > $(SYNC_TOP)/gds.log 2>&1 \
	  || { tail -20 $(SYNC_TOP)/gds.log; exit 1; }

.PHONY: sync-top gds-sync
sync-top: $(SYNC_TOP)/11_eco_sync.odb
gds-sync: $(SYNC_TOP)/final.gds

# PICTURE OF THE CHANGE
# The cells around the change, with the cells that both sessions of this ECO added in red.
SYNC_ADDED := $(SYNC_TOP)/reports/11_eco_sync_added.txt $(SYNC_TOP)/reports/11_eco_sync_shift_added.txt

$(SYNC_TOP)/eco_area.png: $(SYNC_TOP)/final.def scripts/eco_picture.py
	cat $(SYNC_ADDED) > $(SYNC_TOP)/reports/added.txt
	echo "$(TOP_LEFS)" | python3 scripts/eco_picture.py $< $(SYNC_TOP)/reports/added.txt $@

.PHONY: picture-sync picture-seam
picture-sync: $(SYNC_TOP)/eco_area.png

# PICTURE OF THE SPINE SEAM
# NWell, Metal2, Metal4 and Metal5 where the first column of the spine's memory rows face each other.
$(SYNC_TOP)/seam.png: $(SYNC_TOP)/final.gds scripts/gds_picture.py
	python3 scripts/gds_picture.py $< savu_tf 50 1186 80 1203 $@

picture-seam: $(SYNC_TOP)/seam.png

# BAD-INPUT CASE OF THE STAGE'S OWN CHECK
# A copy of the stage that moves one start cell by one site must fail at its own check of the start
# cells. It writes into a folder of its own.
.PHONY: sync-stage-case
sync-stage-case: $(ECO_TOP)/11_eco_clear_shift.odb tests/cases/sync_moves_start_cell.patch
	rm -rf build/sync-case
	mkdir -p build/sync-case/script
	cp -r flow build/sync-case/script/
	patch -s -p1 -d build/sync-case/script < tests/cases/sync_moves_start_cell.patch
	if ( export ECO_BUILD=build/sync-case/out; \
	  $(call pnr_stage,savu_tf_sync,build/sync-case/script/flow/savu_tf_sync/eco_sync.tcl,,build/sync-case/stage) ) \
	  > build/sync-case/make.log 2>&1; then \
	  echo "sync stage case: the stage passed with a moved start cell"; exit 1; \
	fi
	grep -m 1 "eco: 11_eco_sync moved or removed start cells" build/sync-case/stage.log \
	  || { tail -5 build/sync-case/stage.log; echo "sync stage case: no failure at the start cell check"; exit 1; }
	@echo "sync stage case: fails as expected"

# BAD-INPUT CASE OF THE CROSSING TESTS
# Release 1.2's RTL, which lacks the repairs, with release 1.3's bench and with release 1.3's assertion
# that the status snapshot never reloads during an open transfer: the +test=resets run alone must
# fail in each of the four groups of its crossing tests, the last through the assertion. The bench runs through the macro
# probe's script, which also fails on any bench failure.
.PHONY: sync-bench-case
SYNC_BENCH_CASE := build/sync-bench-case
SYNC_BENCH_MESSAGES := "BENCH FAIL.*while reg_rst_n is low: bucket" "BENCH FAIL.*second request .* DROP0 to DROP5 read" \
  "BENCH FAIL.*test mode, DROP0 read held over reg_rst_n" "status snapshot loaded while the register side had not captured"

sync-bench-case: $(SYNC)/design.json tests/cases/sync_unrepaired_assertion.patch
	rm -rf $(SYNC_BENCH_CASE)
	mkdir -p $(SYNC_BENCH_CASE)
	cp -r $(ECO)/rtl $(SYNC_BENCH_CASE)/
	patch -s -p1 -d $(SYNC_BENCH_CASE) < tests/cases/sync_unrepaired_assertion.patch
	jq '.files |= map(sub("^$(SYNC)/rtl/"; "$(SYNC_BENCH_CASE)/rtl/")) | .bench.plusargs |= map(select(. == "+test=resets"))' \
	  $(SYNC)/design.json > $(SYNC_BENCH_CASE)/design.json
	test "$$(jq '.bench.plusargs | length' $(SYNC_BENCH_CASE)/design.json)" = 1 \
	  || { echo "sync bench case: the bench has no +test=resets run"; exit 1; }
	if PROBE_DESIGN=$(SYNC_BENCH_CASE)/design.json tools/probe.sh $(SYNC_BENCH_CASE)/out $(SYNC_BENCH_CASE)/rtl \
	  > $(SYNC_BENCH_CASE)/probe.log 2>&1; then \
	  echo "sync bench case: the crossing tests passed on release 1.2's RTL"; exit 1; \
	fi
	for message in $(SYNC_BENCH_MESSAGES); do \
	  grep -h -m 1 "$$message" $(SYNC_BENCH_CASE)/out/run.*.log | grep . \
	    || { echo "sync bench case: no failure with '$$message'"; exit 1; }; \
	done
	@echo "sync bench case: fails as expected"
