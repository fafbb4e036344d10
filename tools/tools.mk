# SYNTHESIS
# $(1) top, $(2) constraints, $(3) output folder, $(4) file list, $(5) black boxes
define synthesize
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(3)/synth.log 2>&1
endef

# PLACE AND ROUTE
# Every stage runs under --no-guess, so that a constraint that matches nothing or an endpoint left
# unconstrained stops it. These may pass: LPN-0082 (no extraction rules, before routing), STA-3792 and
# STA-3793 (engine pins that share a net or are tied, which the engine's timing model cannot see),
# STA-1556 (a report without a corner takes the first, where the clock stage loads two), DRT-9890 (LEF
# rules that no routing step holds: preferred enclosures, metal density and current density, which
# the fill and the sign-off decks judge instead), and ANT-9312 (the engine's test_mode pin drives no
# gate inside the engine, so its abstract gives no gate area; the top puts a diode at the pin anyway).
PNR_ALLOW := LPN-0082,STA-3792,STA-3793,STA-1556,DRT-9890,ANT-9312

# $(1) level, $(2) stage script, $(3) laypnr's end-of-run checks, $(4) log and record without suffix
define pnr_stage
	LEVEL=$(1) STAGE_SCRIPT=$(2) STAGE_CHECKS="$(3)" \
	  laypnr --run-record $(4).json --no-guess --allow $(PNR_ALLOW) -exit tools/stage.tcl > $(4).log 2>&1 \
	  || { tail -20 $(4).log; exit 1; }
endef

# VIEW SESSIONS
# As pnr_stage, with the messages that a level's view sessions may also pass. The top's timing model
# cannot hold the path exceptions of its constraints that use -through or -to (LPN-0006: the delay
# bounds and hold false paths between its two clock domains), so the model leaves them out and is
# stricter than the constraints on those paths; the level that reads it sees them as timed paths.
PNR_VIEWS_ALLOW_savu_tf := LPN-0006
# The ECOs of release 1.2 (flow/savu_tf_eco) and 1.3 (flow/savu_tf_sync) write the same top's views,
# with the same constraints.
PNR_VIEWS_ALLOW_savu_tf_eco := $(PNR_VIEWS_ALLOW_savu_tf)
PNR_VIEWS_ALLOW_savu_tf_sync := $(PNR_VIEWS_ALLOW_savu_tf)

define pnr_views_stage
	LEVEL=$(1) STAGE_SCRIPT=$(2) STAGE_CHECKS="" \
	  laypnr --run-record $(3).json --no-guess --allow $(PNR_ALLOW)$(if $(PNR_VIEWS_ALLOW_$(1)),$(comma)$(PNR_VIEWS_ALLOW_$(1))) \
	  -exit tools/stage.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef
comma := ,
