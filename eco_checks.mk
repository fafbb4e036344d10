# ECOS: VIEWS, OWN CHECKS AND HAND-OFF
# An ECO's layout gets the views, the own checks and the hand-off that release 1.1's top gets in the
# Makefile and checks.mk, for one ECO at a time: release 1.3's (savu_tf_sync) unless ECO_LEVEL names
# release 1.2's (make ECO_LEVEL=savu_tf_eco ...). Each ECO's settings keep the level savu_tf and move
# the build folder, so the flow's scripts run with LEVEL=$(ECO_LEVEL) read build/$(ECO_LEVEL)/final.odb
# and write savu_tf's views there. Each check writes its results in a folder named after the ECO;
# release 1.1's targets and results stay as they are.
ECO_LEVEL ?= savu_tf_sync
ifeq ($(ECO_LEVEL),savu_tf_sync)
CHECK_TOP := $(SYNC_TOP)
CHECK_SOURCE := $(SYNC)
CHECK_SETUP := $(SYNC_SETUP)
CHECK_ROUTED := $(SYNC_TOP)/11_eco_sync_shift.odb
CHECK_ROUTE_LOGS := $(SYNC_TOP)/11_eco_sync.log $(SYNC_TOP)/11_eco_sync_shift.log
else ifeq ($(ECO_LEVEL),savu_tf_eco)
CHECK_TOP := $(ECO_TOP)
CHECK_SOURCE := $(ECO)
CHECK_SETUP := $(ECO_SETUP)
CHECK_ROUTED := $(ECO_TOP)/11_eco_clear_shift.odb
CHECK_ROUTE_LOGS := $(ECO_TOP)/11_eco_clear.log $(ECO_TOP)/11_eco_clear_shift.log
else
$(error ECO_LEVEL must be savu_tf_sync or savu_tf_eco, not $(ECO_LEVEL))
endif

ECO_VIEWS := $(CHECK_TOP)/savu_tf.lef $(CHECK_TOP)/savu_tf.v $(foreach corner,$(CORNERS),$(CHECK_TOP)/savu_tf_$(corner).lib \
  $(CHECK_TOP)/parasitics/views_$(corner).spef)
ECO_SDCS := $(foreach mode,$(MODES),$(CHECK_TOP)/sdc/$(mode).sdc)
ECO_SCAN_CHAINS := $(CHECK_TOP)/savu_tf_scan_chains.txt
ECO_HANDOFF := build/handoff/$(ECO_LEVEL)
# The ECO's whole sign-off run (signoff run signoff/$(ECO_LEVEL).toml --record) under build/signoff,
# which flat timing and the readback read. Another run folder of the same configuration, such as an
# --only parasitics run with its own --out, can stand in while working: make flat-eco ECO_RUN=NAME.
ECO_RUN := $(ECO_LEVEL)

.PHONY: views-eco scan-chains-eco sdc-eco readback-eco handoff-eco
.PHONY: route-gate-eco check-eco scan-eco xcheck-eco probe-netlist-eco flat-eco trace-clock-eco antenna-eco kit-drc-eco signoff-eco-bist

# VIEWS
# One corner a session, as the top's. The ECO's settings source the top's, so both count in the stamp.
$(CHECK_TOP)/views.stamp: $(CHECK_TOP)/final.odb flow/views.tcl flow/abstract.tcl $(FLOW_LIB) $(CHECK_SETUP) \
  constraints/savu_tf/func.sdc FORCE
	$(call stamp)

$(ECO_VIEWS) &: $(CHECK_TOP)/views.stamp
	CORNER=slow_1p08V_125C $(call pnr_views_stage,$(ECO_LEVEL),flow/views.tcl,$(CHECK_TOP)/views_slow)
	CORNER=typ_1p20V_25C $(call pnr_views_stage,$(ECO_LEVEL),flow/views.tcl,$(CHECK_TOP)/views_typ)
	CORNER=fast_1p32V_m40C $(call pnr_views_stage,$(ECO_LEVEL),flow/views.tcl,$(CHECK_TOP)/views_fast)

views-eco: $(ECO_VIEWS)

# SCAN CHAIN DESCRIPTION
# Traced through the ECO's final database, whose new flops joined the chains of their neighbours; the
# engines' chains come from the engine's description.
$(CHECK_TOP)/scan_chains.stamp: $(CHECK_TOP)/final.odb $(ENGINE)/savu_engine_scan_chains.txt $(ENGINE_VIEWS) \
  flow/scan_chains.tcl $(FLOW_LIB) $(CHECK_SETUP) constraints/savu_tf/func.sdc constraints/margins.tcl FORCE
	$(call stamp)

$(ECO_SCAN_CHAINS): $(CHECK_TOP)/scan_chains.stamp
	$(call pnr_views_stage,$(ECO_LEVEL),flow/scan_chains.tcl,$(CHECK_TOP)/scan_chains)

scan-chains-eco: $(ECO_SCAN_CHAINS)

# WRITTEN CONSTRAINTS
# The timer writes each mode's constraints as it read them on the ECO's routed layout, with the
# parasitics of the ECO's sign-off run, one session after another, and the reasons of the source's
# exceptions are carried into them.
$(CHECK_TOP)/sdc.stamp: $(CHECK_TOP)/final.odb flow/handoff_sdc.tcl $(FLOW_LIB) $(CHECK_SETUP) \
  $(foreach mode,$(MODES),constraints/savu_tf/$(mode).sdc) constraints/margins.tcl $(call signoff_spefs,$(ECO_RUN)) FORCE
	$(call stamp)

define eco_sdc_rules
$(foreach mode,$(MODES),$(CHECK_TOP)/sdc/$(mode).written.sdc) &: $(CHECK_TOP)/sdc.stamp $(ECO_VIEWS)
	mkdir -p $(CHECK_TOP)/sdc
	$(foreach mode,$(MODES),MODE=$(mode) SIGNOFF_PARASITICS=build/signoff/$(ECO_RUN)/parasitics \
	  $$(call pnr_views_stage,$(ECO_LEVEL),flow/handoff_sdc.tcl,$(CHECK_TOP)/sdc/$(mode))
	)
endef

$(eval $(eco_sdc_rules))

$(CHECK_TOP)/sdc/%.sdc: $(CHECK_TOP)/sdc/%.written.sdc constraints/savu_tf/%.sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py constraints/savu_tf/$*.sdc $< $@

sdc-eco: $(ECO_SDCS)

# Each written SDC timed alone on the ECO's final netlist with its sign-off run's parasitics, against
# that run's figures (build/signoff/$(ECO_LEVEL)/report.json), which must come from the same final DEF.
readback-eco: $(ECO_SDCS) $(CHECK_TOP)/savu_tf.v $(ENGINE_VIEWS)
	scripts/readback_timing.py savu_tf --build $(ECO_LEVEL) --run $(ECO_RUN)

# ENGINE BUDGETS ON THE ECO'S TOP
# What the ECO's routed top gives each engine port group, measured as budgets-engine measures it on
# release 1.1's top (flow/budgets.tcl, one mode and corner a session, the top's own extraction), in
# the budgets folder of the ECO's build. The engine alone is unchanged, so its sessions are release 1.1's.
ECO_BUDGETS := $(foreach mode,$(MODES),$(CHECK_TOP)/budgets/$(mode).txt)

define eco_budget_rules
$(ECO_BUDGETS) &: $(CHECK_TOP)/final.odb $(ECO_VIEWS) $(ECO_SDCS) $(ENGINE_BUDGETS) flow/budgets.tcl scripts/budgets.py \
  $(FLOW_LIB) $(CHECK_SETUP)
	rm -rf $(CHECK_TOP)/budgets
	mkdir -p $(CHECK_TOP)/budgets/raw
	cp $(ENGINE)/budgets/raw/*_savu_engine.tsv $(CHECK_TOP)/budgets/raw/
	$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),MODE=$(mode) CORNER=$(corner) \
	  BUDGET_OUT=$(CHECK_TOP)/budgets/raw/$(mode)_$(corner)_savu_tf.tsv \
	  $$(call pnr_views_stage,$(ECO_LEVEL),flow/budgets.tcl,$(CHECK_TOP)/budgets/raw/$(mode)_$(corner)_savu_tf)
	))python3 scripts/budgets.py --raw $(CHECK_TOP)/budgets/raw --out $(CHECK_TOP)/budgets --top $(ECO_LEVEL)
endef

$(eval $(eco_budget_rules))

.PHONY: budgets-eco
budgets-eco: $(ECO_BUDGETS)

# HAND-OFF
# The ECO's top: its GDS, abstract, timing models, netlist, parasitics, written constraints of every
# mode, scan chain description, readback and the engine budgets that it gives, with a manifest, in a
# folder of its own. `make handoff` gives release 1.3's with the engine's; release 1.1's top stays `make
# handoff-top`. The engine's own hand-off keeps the budgets measured on release 1.1's top; an ECO's new
# flops on the clock tree and its new neighbours of the engines' nets move them by a few ps, so each
# ECO's are measured again and travel with its top.
handoff-eco: $(CHECK_TOP)/final.gds $(ECO_VIEWS) $(ECO_SDCS) $(ECO_SCAN_CHAINS) $(ECO_BUDGETS) readback-eco
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/sdc
	cp $(CHECK_TOP)/final.gds $(ECO_HANDOFF)/savu_tf.gds
	cp $(CHECK_TOP)/savu_tf.lef $(CHECK_TOP)/savu_tf.v $(foreach corner,$(CORNERS),$(CHECK_TOP)/savu_tf_$(corner).lib) $(ECO_HANDOFF)/
	$(foreach corner,$(CORNERS),cp $(CHECK_TOP)/parasitics/views_$(corner).spef $(ECO_HANDOFF)/savu_tf_$(corner).spef;)
	$(foreach mode,$(MODES),cp $(CHECK_TOP)/sdc/$(mode).sdc $(ECO_HANDOFF)/sdc/savu_tf_$(mode).sdc;)
	cp $(ECO_SCAN_CHAINS) $(ECO_HANDOFF)/
	mkdir -p $(ECO_HANDOFF)/budgets && cp $(ECO_BUDGETS) $(ECO_HANDOFF)/budgets/
	cp $(CHECK_TOP)/readback/summary.tsv $(ECO_HANDOFF)/readback.tsv
	scripts/manifest.sh $(ECO_HANDOFF)

# ROUTE GATE
# An ECO routes incrementally on the routed top: the gate reads every incremental global route of its
# stages, the new logic's and its repair's, and the shift session's.
route-gate-eco: $(CHECK_ROUTED)
	$(foreach log,$(CHECK_ROUTE_LOGS),tools/route_gate.sh $(log) &&) true

# FLOORPLAN AND UTILIZATION
# The ECO has no placement stage of its own: the check reads its routed DEF, whose fill cells count
# neither as cells nor in the channels.
# Utilization is judged as placed: release 1.1's placed cells and the cells that the ECOs added since
# its routed top (scripts/check_floorplan.tcl); the routed figure is printed beside it.
check-eco: $(CHECK_TOP)/final.odb $(TOP)/6_place.odb $(TOP)/11_eco_shift.odb
	set -o pipefail; LEVEL=$(ECO_LEVEL) DEF=$(CHECK_TOP)/final.def PLACED_DEF=$(TOP)/6_place.def \
	  START_DEF=$(TOP)/11_eco_shift.def $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CHECK_TOP)/check_floorplan.log | grep "^check_floorplan"

# SCAN
# The regenerated description followed flop by flop through the netlist of the ECO's latest database,
# and a pattern flushed through every chain (results in build/scan/$(ECO_LEVEL)).
scan-eco: $(ECO_SCAN_CHAINS) $(ENGINE)/savu_engine_scan_chains.txt
	scripts/scan_shift.py savu_tf --build $(ECO_LEVEL)

# FOUR-STATE RESET
# The patched copy of the RTL; no control output may be unknown after reset.
xcheck-eco: $(CHECK_SOURCE)/design.json
	XCHECK_DESIGN=$(CHECK_SOURCE)/design.json XCHECK_OUT=build/xcheck-$(ECO_LEVEL) tools/xcheck.sh

# MACRO PROBE
# The patched bench with the probe on the ECO's routed netlist and the engine's.
probe-netlist-eco: $(CHECK_TOP)/savu_tf.v $(ENGINE)/savu_engine.v $(CHECK_SOURCE)/design.json
	PROBE_DESIGN=$(CHECK_SOURCE)/design.json PROBE_NETLIST=$(CHECK_TOP)/savu_tf.v tools/probe.sh build/probe/netlist-$(ECO_LEVEL) --netlist

# FLAT TIMING
# The ECO's final netlist and parasitics from its sign-off run with the engine's from its own, linked
# flat, in every mode and corner (results in build/flat-eco/savu_tf).
flat-eco:
	FLAT_LEVEL_RUN=$(ECO_RUN) FLAT_RESULTS=build/flat-$(ECO_LEVEL) scripts/flat_timing.sh savu_tf savu_engine

# CLOCK TRACE
# reg_clk's insertion on release 1.2's top against release 1.1's, flat at the slow corner in func: the
# clock path cell by cell to each layout's earliest and latest reg_clk register and to one register of
# both, the load of the tree's nets on those paths in both sign-off extractions with the nets that
# couple to them most, and which nets of the tree and of those neighbours are new or have other wires
# (results in build/trace-clock-eco). A trace for the integration notes, not a check.
TRACE_CLOCK := reg_clk
TRACE_PIN := u_cfg_sync.status_reg[170]$$_DFFE_PP0P_/CLK
# The nets on the paths to the earliest register (clkbuf_3_4_0 on) and the latest (clkbuf_3_2_0 on) of
# the ECO's top, and a pattern for every net of the tree, the ECO's new leaf net included.
TRACE_NETS := _00884_ clknet_0__00884_ clknet_2_0_0__00884_ clknet_3_4_0__00884_ clknet_4_9__f__00884_ \
  clknet_leaf_53__00884_ clknet_3_2_0__00884_ clknet_4_4__f__00884_ clknet_leaf_26__00884_
TRACE_TREE := __00884_$$|^eco_clear_clock
TRACE_SPEF := parasitics/slow_1p08V_125C.spef
trace-clock-eco:
	mkdir -p build/trace-clock-eco
	for run in savu_tf savu_tf_eco; do \
	  FLAT_LEVEL=savu_tf FLAT_LEVEL_RUN=$$run FLAT_BLOCKS=savu_engine FLAT_RESULTS=build/trace-clock-eco/flat.$$run \
	    TRACE_CLOCK=$(TRACE_CLOCK) TRACE_PIN='$(TRACE_PIN)' TRACE_OUT=build/trace-clock-eco/$$run \
	    sta -no_splash -threads 1 -exit scripts/clock_path.tcl > build/trace-clock-eco/$$run.log 2>&1 & \
	done; \
	status=0; for job in 1 2; do wait -n || status=1; done; \
	grep -h '^clock_path' build/trace-clock-eco/savu_tf.log build/trace-clock-eco/savu_tf_eco.log; \
	grep -h -m 1 '^Error' build/trace-clock-eco/savu_tf.log build/trace-clock-eco/savu_tf_eco.log; \
	[ $$status -eq 0 ]
	set -o pipefail; scripts/spef_net.py --def $(TOP)/final.def $(ECO_TOP)/final.def --tree '$(TRACE_TREE)' \
	  build/signoff/savu_tf/$(TRACE_SPEF) build/signoff/savu_tf_eco/$(TRACE_SPEF) $(TRACE_NETS) \
	  | tee build/trace-clock-eco/nets.txt

# ANTENNAS
# The stricter deck on the ECO's GDS, whose top cell stays savu_tf (results in build/antenna/$(ECO_LEVEL)).
antenna-eco: $(CHECK_TOP)/final.gds
	scripts/strict_antenna.sh $(ECO_LEVEL) $(CHECK_TOP)/final.gds savu_tf

kit-drc-eco: $(CHECK_TOP)/final.gds scripts/kit_drc.py
	python3 scripts/kit_drc.py $< savu_tf build/kit_drc/$(ECO_LEVEL) --direct --jobs $(KIT_DRC_JOBS)

# BIST POWER
# The march test's power and IR drop on the ECO's layout.
signoff-eco-bist:
	signoff run signoff/$(ECO_LEVEL)_bist.toml --only power,ir -j 8 --out build/signoff/$(ECO_LEVEL)_bist.power
