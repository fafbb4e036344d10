# FUNCTION
# The bench, mutants and coverage of each level, and the bench of the ECOs' patched copies;
# signoff/pending lists what is still open. The job counts are CI's share of the 15 cores (see
# CONTINUOUS INTEGRATION below), and the top gets the most because its mutants take longest.
.PHONY: function-top function-engine function-eco function-sync xcheck

FUNCTION_JOBS_TOP := 7
FUNCTION_JOBS_ENGINE := 4
FUNCTION_JOBS_ECO := 4

function-top:
	signoff run signoff/savu_tf.toml --only lock,design,bench,mutants,coverage -j $(FUNCTION_JOBS_TOP) \
	  --out build/signoff/savu_tf.function

function-engine:
	signoff run signoff/savu_engine.toml --only lock,design,bench,mutants,coverage -j $(FUNCTION_JOBS_ENGINE) \
	  --out build/signoff/savu_engine.function

function-eco: eco-src
	signoff run signoff/savu_tf_eco.toml --only lock,design,bench -j $(FUNCTION_JOBS_ECO) \
	  --out build/signoff/savu_tf_eco.bench

function-sync: sync-src
	signoff run signoff/savu_tf_sync.toml --only lock,design,bench -j $(FUNCTION_JOBS_ECO) \
	  --out build/signoff/savu_tf_sync.bench

# No control output may be unknown after reset, in a four-state run.
xcheck:
	tools/xcheck.sh

# MACRO PROBE
# The bench again, with monitors bound to the SRAM models: every bin read must be written into an
# engine's bucket queue within 5 cycles, and every macro's BIST pins must follow the march. The
# sign-off bench stays at the ports, so these run here. Each case patches a copy of the RTL and must
# make the probe fail with its own message.
.PHONY: probe probe-netlist probe-cases

PROBE_CASES := bucket_bus_register engine_bist_polarity collar_write_stuck
probe_message_bucket_bus_register := bin-to-queue latency over 5 cycles
probe_message_engine_bist_polarity := march:
probe_message_collar_write_stuck := march:

probe:
	tools/probe.sh build/probe/rtl

probe-netlist: $(TOP)/savu_tf.v $(ENGINE)/savu_engine.v
	tools/probe.sh build/probe/netlist --netlist

probe-cases: $(addprefix probe-case-,$(PROBE_CASES))

probe-case-%: tests/cases/%.patch
	rm -rf build/probe/cases/$*
	mkdir -p build/probe/cases/$*
	cp -r rtl build/probe/cases/$*/
	patch -s -p1 -d build/probe/cases/$* < $<
	if tools/probe.sh build/probe/cases/$*/out build/probe/cases/$*/rtl > build/probe/cases/$*/probe.log 2>&1; then \
	  echo "probe case $*: the probe passed on the patched RTL"; exit 1; \
	fi
	grep -h -m 1 "^PROBE FAIL.*$(probe_message_$*)" build/probe/cases/$*/out/run.*.log | head -1 | grep . \
	  || { tail -5 build/probe/cases/$*/probe.log; echo "probe case $*: no failure with '$(probe_message_$*)'"; exit 1; }
	@echo "probe case $*: fails as expected"

# SCAN
# Each level's chain description is followed flop by flop through its latest netlist, and a pattern is
# flushed through every chain.
.PHONY: scan-engine scan-top

scan-engine: $(ENGINE)/savu_engine_scan_chains.txt
	scripts/scan_shift.py savu_engine

scan-top: $(TOP)/savu_tf_scan_chains.txt $(ENGINE)/savu_engine_scan_chains.txt
	scripts/scan_shift.py savu_tf

# EQUIVALENCE
# The stitched netlist, the last of the flow that CI runs, against the RTL.
.PHONY: equiv-engine

equiv-engine: $(ENGINE)/5_stitch.odb
	tools/equiv.sh savu_engine 5_stitch

# SIGN-OFF
# Both levels from their RTL to GDS, the sign-off command on every configuration with the release runs,
# the own checks and the hand-off views (scripts/signoff_all.sh, which times each step).
.PHONY: signoff

signoff:
	scripts/signoff_all.sh

# ANTENNAS
# The kit's antenna deck with diode credit only where a diode is drawn, on each level's GDS. Sign-off's
# own antenna check reads the database, which states no antenna values for the engine's pins.
.PHONY: antenna-engine antenna-top

antenna-engine: $(ENGINE)/final.gds
	scripts/strict_antenna.sh savu_engine

antenna-top: $(TOP)/final.gds
	scripts/strict_antenna.sh savu_tf

# KIT DRC AROUND THE KIT'S MACROS
# Sign-off's DRC takes the kit's memories as black boxes, so nothing holds their shapes against their
# neighbours. The kit's main and extra decks run on a window around each memory instance of a level's
# GDS, with the memory's layout in it (scripts/kit_drc.py); KIT_DRC_JOBS windows run side by side, each
# with two deck processes. At the top only its own memories: the engine's are checked in its GDS.
KIT_DRC_JOBS ?= 3
.PHONY: kit-drc-engine kit-drc-top kit-drc-case

kit-drc-engine: $(ENGINE)/final.gds scripts/kit_drc.py
	python3 scripts/kit_drc.py $< savu_engine build/kit_drc/savu_engine --jobs $(KIT_DRC_JOBS)

kit-drc-top: $(TOP)/final.gds scripts/kit_drc.py
	python3 scripts/kit_drc.py $< savu_tf build/kit_drc/savu_tf --direct --jobs $(KIT_DRC_JOBS)

# Bad-input case: two memories back to back with no seam must fail at both rules that they break.
KIT_DRC_CASE := build/kit_drc/abutted_memories
kit-drc-case: scripts/kit_drc.py tests/cases/abutted_memories.py
	rm -rf $(KIT_DRC_CASE)
	mkdir -p $(KIT_DRC_CASE)
	python3 tests/cases/abutted_memories.py $(KIT_DRC_CASE)/case.gds
	if python3 scripts/kit_drc.py $(KIT_DRC_CASE)/case.gds abutted_memories $(KIT_DRC_CASE)/out \
	  --jobs $(KIT_DRC_JOBS) > $(KIT_DRC_CASE)/kit_drc.log 2>&1; then \
	  echo "kit drc case: abutted memories passed"; exit 1; \
	fi
	for rule in NW.b M2.b; do \
	  grep -m 1 "^kit_drc: $$rule: " $(KIT_DRC_CASE)/kit_drc.log \
	    || { tail -5 $(KIT_DRC_CASE)/kit_drc.log; echo "kit drc case: no $$rule marker"; exit 1; }; \
	done
	@echo "kit drc case: fails as expected"

# FLAT TIMING
# Both levels' final netlists and parasitics, linked flat, in every mode and corner.
.PHONY: flat-engine flat

flat-engine:
	scripts/flat_timing.sh savu_engine

flat:
	scripts/flat_timing.sh savu_tf savu_engine

# One session with no timed path across u_engine0's edge must stop at the boundary paths. It reads the
# top's sign-off run that FLAT_CASE_RUN names (release 1.1's unless given).
.PHONY: flat-boundary-case
FLAT_CASE_RUN := savu_tf

flat-boundary-case:
	rm -rf build/flat-case
	if FLAT_SDC=tests/flat/boundary_false.sdc FLAT_RESULTS=build/flat-case FLAT_LEVEL=savu_tf FLAT_BLOCKS=savu_engine \
	  FLAT_LEVEL_RUN=$(FLAT_CASE_RUN) \
	  scripts/flat_timing.sh --session func slow_1p08V_125C > build/flat-case.log 2>&1; then \
	  echo "flat boundary case: the session passed with no path across u_engine0"; exit 1; \
	fi
	grep -m 1 "boundary: no setup path into u_engine0" build/flat-case/savu_tf/func/slow_1p08V_125C/session.log \
	  || { tail -5 build/flat-case.log; echo "flat boundary case: no failure at the boundary paths"; exit 1; }
	@echo "flat boundary case: fails as expected"

# CONTINUOUS INTEGRATION
# make ci builds three lanes side by side: the top's function check, the engine's, and the layout lane
# with the short simulations and the bench of release 1.3's patched copy. The layout sessions, synthesis and equivalence
# check take four threads each, as do the early runs, so the lanes' cores add up to 15.
.PHONY: ci-lanes ci-layout

ci-lanes: function-top function-engine ci-layout

# The lane builds one target at a time, because the floorplan check and every layout session of the
# engine write the same copies of the kit's SRAM views (build/savu_engine/kit). Make before 4.4 reads
# this as .NOTPARALLEL for the whole run, which is slower but still correct.
.NOTPARALLEL: ci-layout
ci-layout: check-engine equiv-engine early-engine early-top-netlist xcheck probe probe-cases function-sync eco-bench-case \
  sync-bench-case
