# FUNCTION
# The bench, mutants and coverage of each level; signoff/pending lists what is still open.
.PHONY: function-top function-engine xcheck

function-top:
	signoff run signoff/savu_tf.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/savu_tf.function

function-engine:
	signoff run signoff/savu_engine.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/savu_engine.function

# No control output may be unknown after reset, in a four-state run.
xcheck:
	tools/xcheck.sh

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
# Every level from its RTL to GDS, then the sign-off command and the own checks.
# Each step runs even when an earlier one fails, and the target fails if any did.
# The engine's run comes first, since the top's levels check reads it.
.PHONY: signoff signoff-engine signoff-top

signoff: signoff-engine signoff-top

signoff-engine: $(ENGINE)/final.gds $(ENGINE_VIEWS) $(ENGINE)/7_clock.odb
	status=0; \
	signoff run signoff/savu_engine.toml -j 8 || status=1; \
	signoff run signoff/savu_engine_bist.toml --only power,ir -j 8 --out build/signoff/savu_engine_bist.power || status=1; \
	scripts/scan_shift.py savu_engine || status=1; \
	scripts/strict_antenna.sh savu_engine || status=1; \
	exit $$status

signoff-top: signoff-engine $(TOP)/final.gds
	status=0; \
	signoff run signoff/savu_tf.toml -j 8 || status=1; \
	signoff run signoff/savu_tf_bist.toml --only power,ir -j 8 --out build/signoff/savu_tf_bist.power || status=1; \
	scripts/scan_shift.py savu_tf || status=1; \
	scripts/flat_timing.sh savu_tf savu_engine || status=1; \
	scripts/strict_antenna.sh savu_tf || status=1; \
	exit $$status

# ANTENNAS
# The kit's antenna deck with diode credit only where a diode is drawn, on each level's GDS. Sign-off's
# own antenna check reads the database, which states no antenna values for the engine's pins.
.PHONY: antenna-engine antenna-top

antenna-engine: $(ENGINE)/final.gds
	scripts/strict_antenna.sh savu_engine

antenna-top: $(TOP)/final.gds
	scripts/strict_antenna.sh savu_tf

# FLAT TIMING
# Both levels' final netlists and parasitics, linked flat, in every mode and corner.
.PHONY: flat-engine flat

flat-engine:
	scripts/flat_timing.sh savu_engine

flat:
	scripts/flat_timing.sh savu_tf savu_engine
