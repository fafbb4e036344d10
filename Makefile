SHELL := bash
.SUFFIXES:
.DELETE_ON_ERROR:

include tools/tools.mk

ENGINE := build/savu_engine
TOP := build/savu_tf
NOTES := build/flow-notes
FLOW_LIB := $(wildcard flow/lib/*.tcl)
ENGINE_VIEWS := $(ENGINE)/savu_engine.lef $(ENGINE)/savu_engine_slow_1p08V_125C.lib \
  $(ENGINE)/savu_engine_typ_1p20V_25C.lib $(ENGINE)/savu_engine_fast_1p32V_m40C.lib
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: all synth-engine place-engine views-engine views-top synth-top place-top clock-engine clock-top
.PHONY: global-route-engine route-engine gds-engine global-route-top route-top gds-top
.PHONY: check-engine check-top early-engine early-top early-top-netlist pictures ci clean-engine clean-top FORCE

all: place-engine place-top

synth-engine: $(ENGINE)/synth.v
place-engine: $(ENGINE)/6_place.odb
views-engine: $(ENGINE_VIEWS)
synth-top: $(TOP)/synth.v
place-top: $(TOP)/6_place.odb
clock-engine: $(ENGINE)/7_clock.odb
clock-top: $(TOP)/7_clock.odb
global-route-engine: $(ENGINE)/8_global_route.odb
route-engine: $(ENGINE)/final.odb
gds-engine: $(ENGINE)/final.gds
global-route-top: $(TOP)/8_global_route.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# INPUT STAMPS
# A stamp holds a hash of its inputs' content and is rewritten only when that hash changes, so that a
# stage runs again after an edit and never for a newer date alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# SYNTHESIS
# The file list comes from the level's design description, and each RTL file counts in the stamp.
define synthesis_rules
build/$(1)/files.txt: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@jq -r '.files[]' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/synth.stamp: build/$(1)/files.txt tools/synth.tcl constraints/$(1)/func.sdc constraints/margins.tcl FORCE
	$$(call stamp,$$$$(cat build/$(1)/files.txt))

build/$(1)/synth.v: build/$(1)/synth.stamp
	$$(call synthesize,$(1),constraints/$(1)/func.sdc,build/$(1),build/$(1)/files.txt,$(3))
endef

$(eval $(call synthesis_rules,savu_engine,designs/savu_engine.json,))
$(eval $(call synthesis_rules,savu_tf,design.json,savu_engine))

# LAYOUT STAGES
# $(1) level, $(2) stage, $(3) script, $(4) inputs, $(5) checks that end the stage
define stage_rules
build/$(1)/$(2).stamp: $(4) $(3) $(FLOW_LIB) flow/$(1)/setup.tcl constraints/$(1)/func.sdc constraints/margins.tcl FORCE
	$$(call stamp)

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	$$(call pnr_stage,$(1),$(3),$(5),build/$(1)/$(2))
endef

$(eval $(call stage_rules,savu_engine,1_floorplan,flow/savu_engine/floorplan.tcl,$(ENGINE)/synth.v,clocked timed))
$(eval $(call stage_rules,savu_engine,2_scan,flow/scan.tcl,$(ENGINE)/1_floorplan.odb,clocked))
$(eval $(call stage_rules,savu_engine,3_pdn,flow/savu_engine/pdn.tcl,$(ENGINE)/2_scan.odb,power_grid))
$(eval $(call stage_rules,savu_engine,4_global_place,flow/global_place.tcl,$(ENGINE)/3_pdn.odb,clocked))
$(eval $(call stage_rules,savu_engine,5_stitch,flow/stitch.tcl,$(ENGINE)/4_global_place.odb,clocked))
$(eval $(call stage_rules,savu_engine,6_place,flow/place.tcl,$(ENGINE)/5_stitch.odb,placement power_grid clocked timed))
$(eval $(call stage_rules,savu_engine,7_clock,flow/savu_engine/clock.tcl,$(ENGINE)/6_place.odb,placement power_grid clocked timed))
$(eval $(call stage_rules,savu_engine,8_global_route,flow/global_route.tcl,$(ENGINE)/7_clock.odb,placement power_grid clocked timed))
$(eval $(call stage_rules,savu_engine,9_antennas,flow/antennas.tcl,$(ENGINE)/8_global_route.odb,placement power_grid clocked timed))
$(eval $(call stage_rules,savu_engine,10_route,flow/detail_route.tcl,$(ENGINE)/9_antennas.odb,placement power_grid routed route_violations antennas clocked timed))
$(eval $(call stage_rules,savu_engine,11_eco,flow/savu_engine/eco.tcl,$(ENGINE)/10_route.odb,placement power_grid routed route_violations antennas clocked timed))
$(eval $(call stage_rules,savu_engine,12_fill,flow/fill.tcl,$(ENGINE)/11_eco.odb,placement power_grid routed route_violations antennas))

$(eval $(call stage_rules,savu_tf,1_floorplan,flow/savu_tf/floorplan.tcl,$(TOP)/synth.v $(ENGINE_VIEWS),clocked timed))
$(eval $(call stage_rules,savu_tf,2_scan,flow/scan.tcl,$(TOP)/1_floorplan.odb,clocked))
$(eval $(call stage_rules,savu_tf,3_pdn,flow/savu_tf/pdn.tcl,$(TOP)/2_scan.odb,power_grid))
$(eval $(call stage_rules,savu_tf,4_global_place,flow/global_place.tcl,$(TOP)/3_pdn.odb,clocked))
$(eval $(call stage_rules,savu_tf,5_stitch,flow/stitch.tcl,$(TOP)/4_global_place.odb,clocked))
$(eval $(call stage_rules,savu_tf,6_place,flow/place.tcl,$(TOP)/5_stitch.odb,placement power_grid clocked timed))
# The top's clock stage runs two sessions: the tree and its repair in functional mode, then the shift
# mode alone, which delays scan_clk into the register domain's tree and repairs the reset bypass.
# The shift session ends without the unconstrained-endpoint check, which the functional session ran:
# under the shift constraints it counts 34 pins that only a reset pin reaches through the bypass (the
# first stages of the reset pipelines and synchronous resets, and the engines' rst_n), and sign-off
# times the reset paths of that mode itself.
$(TOP)/7_clock.stamp: $(TOP)/6_place.odb flow/savu_tf/clock.tcl flow/shift.tcl $(FLOW_LIB) flow/savu_tf/setup.tcl \
  constraints/savu_tf/func.sdc constraints/savu_tf/shift.sdc constraints/margins.tcl FORCE
	$(call stamp)

$(TOP)/7_clock.odb: $(TOP)/7_clock.stamp
	$(call pnr_stage,savu_tf,flow/savu_tf/clock.tcl,placement power_grid clocked timed,$(TOP)/7_clock_func)
	$(call pnr_stage,savu_tf,flow/shift.tcl,placement power_grid clocked,$(TOP)/7_clock)
$(eval $(call stage_rules,savu_tf,8_global_route,flow/global_route.tcl,$(TOP)/7_clock.odb,placement power_grid clocked timed))
$(eval $(call stage_rules,savu_tf,9_antennas,flow/antennas.tcl,$(TOP)/8_global_route.odb,placement power_grid clocked timed))
# The top's first detailed route leaves antenna faults on its long wires, which the ECO stage repairs,
# so rules and antennas are judged after that stage.
$(eval $(call stage_rules,savu_tf,10_route,flow/detail_route.tcl,$(TOP)/9_antennas.odb,placement power_grid routed clocked timed))
# The router's marker count is read from the stage's report, and the sign-off routing check judges
# the routed top.
$(eval $(call stage_rules,savu_tf,11_eco,flow/savu_tf/eco.tcl,$(TOP)/10_route.odb,placement power_grid routed antennas clocked timed))
# The engines' reset budget and the shift mode's hold, repaired on the routed wires in a session of its
# own under the shift constraints, which ends without the unconstrained-endpoint check for the reason
# given at the clock stage.
$(TOP)/11_eco_shift.stamp: $(TOP)/11_eco.odb flow/savu_tf/eco_shift.tcl $(FLOW_LIB) flow/savu_tf/setup.tcl \
  constraints/savu_tf/shift.sdc constraints/savu_tf/shift_engine_reset.sdc constraints/margins.tcl FORCE
	$(call stamp)

$(TOP)/11_eco_shift.odb: $(TOP)/11_eco_shift.stamp
	$(call pnr_stage,savu_tf,flow/savu_tf/eco_shift.tcl,placement power_grid routed antennas clocked,$(TOP)/11_eco_shift)
$(eval $(call stage_rules,savu_tf,12_fill,flow/fill.tcl,$(TOP)/11_eco_shift.odb,placement power_grid routed antennas))

# FINAL DATABASE
# The last stage that changed the routed engine gives the database that sign-off and the views read.
ENGINE_LAST := $(ENGINE)/12_fill

$(ENGINE)/final.odb $(ENGINE)/final.def &: $(ENGINE_LAST).odb
	cp $(ENGINE_LAST).odb $(ENGINE)/final.odb
	cp $(ENGINE_LAST).def $(ENGINE)/final.def

TOP_LAST := $(TOP)/12_fill

$(TOP)/final.odb $(TOP)/final.def &: $(TOP_LAST).odb
	cp $(TOP_LAST).odb $(TOP)/final.odb
	cp $(TOP_LAST).def $(TOP)/final.def

# GDS
# The kit's cell and SRAM layouts fill the cells of the routed DEF.
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ENGINE_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
  $(KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
ENGINE_CELL_GDS := $(KIT)/gds/sg13g2_stdcell.gds \
  $(KIT)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(KIT_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

$(ENGINE)/final.gds: $(ENGINE)/final.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$< -rd top=savu_engine -rd lefs="$(ENGINE_LEFS)" \
	  -rd cells="$(ENGINE_CELL_GDS)" -rd tech=$(KIT)/sg13g2.lyt -rd out=$@ > $(ENGINE)/gds.log 2>&1 \
	  || { tail -20 $(ENGINE)/gds.log; exit 1; }

# The engine's own GDS fills the engine cells of the top, after the kit's layouts.
TOP_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
  $(KIT_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(ENGINE)/savu_engine.lef
TOP_CELL_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(KIT_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

$(TOP)/final.gds: $(TOP)/final.def $(ENGINE)/final.gds flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$< -rd top=savu_tf -rd lefs="$(TOP_LEFS)" \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks=$(ENGINE)/final.gds -rd tech=$(KIT)/sg13g2.lyt -rd out=$@ > $(TOP)/gds.log 2>&1 \
	  || { tail -20 $(TOP)/gds.log; exit 1; }

# VIEWS
# The top places against the routed engine's abstract and timing model. The abstract also obstructs
# the engine's wide supply shapes grown by the wide-metal spacing, which a LEF obstruction alone
# does not ask of the top's router (flow/abstract.tcl). Each session writes one corner's timing
# model and parasitics, and the netlist; the top's views serve the level that integrates it.
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
level_views = build/$(1)/$(1).lef build/$(1)/$(1).v $(foreach corner,$(CORNERS),build/$(1)/$(1)_$(corner).lib \
  build/$(1)/parasitics/views_$(corner).spef)
ENGINE_ALL_VIEWS := $(call level_views,savu_engine)
TOP_VIEWS := $(call level_views,savu_tf)

define views_rules
build/$(1)/views.stamp: build/$(1)/final.odb flow/views.tcl flow/abstract.tcl $(FLOW_LIB) flow/$(1)/setup.tcl FORCE
	$$(call stamp)

$(2) &: build/$(1)/views.stamp
	CORNER=slow_1p08V_125C $$(call pnr_views_stage,$(1),flow/views.tcl,build/$(1)/views_slow)
	CORNER=typ_1p20V_25C $$(call pnr_views_stage,$(1),flow/views.tcl,build/$(1)/views_typ)
	CORNER=fast_1p32V_m40C $$(call pnr_views_stage,$(1),flow/views.tcl,build/$(1)/views_fast)
endef

$(eval $(call views_rules,savu_engine,$(ENGINE_ALL_VIEWS)))
$(eval $(call views_rules,savu_tf,$(TOP_VIEWS)))

views-top: $(TOP_VIEWS)

# HAND-OFF
# Each level's GDS, abstract, timing models, netlist, parasitics, stand-alone constraints of every mode
# and scan chain description in one folder, the engine's budgets with it, and a manifest of their hashes
# and of the commit they came from.
.PHONY: handoff handoff-engine handoff-top readback-engine readback-top
.PHONY: sdc-engine sdc-top scan-chains-engine scan-chains-top budgets-engine

MODES := func bist shift
level_sdcs = $(foreach mode,$(MODES),build/$(1)/sdc/$(mode).sdc)

# Release 1.2 hands off the engine and the ECO's top (handoff-eco, eco_checks.mk); release 1.1's top
# stays handoff-top.
handoff: handoff-engine handoff-eco

# The timer writes each mode's constraints as it read them on the routed layout, with the parasitics of
# a sign-off run of the level (the third argument, a folder under build/signoff): the engine's own
# run, and for release 1.1's top, which make signoff signs off only with --earlier but whose written
# SDCs the engine budgets read, a parasitics-only run of its own. The sessions run one after another,
# because each writes the patched SRAM view into the level's kit folder.
signoff_spefs = $(foreach corner,$(CORNERS),build/signoff/$(1)/parasitics/$(corner).spef)

define handoff_sdc_rules
build/$(1)/sdc.stamp: build/$(1)/final.odb flow/handoff_sdc.tcl $(FLOW_LIB) flow/$(1)/setup.tcl \
  $(foreach mode,$(MODES),constraints/$(1)/$(mode).sdc) constraints/margins.tcl $(call signoff_spefs,$(3)) FORCE
	$$(call stamp)

$(foreach mode,$(MODES),build/$(1)/sdc/$(mode).written.sdc) &: build/$(1)/sdc.stamp $(2)
	mkdir -p build/$(1)/sdc
	$(foreach mode,$(MODES),MODE=$(mode) SIGNOFF_PARASITICS=build/signoff/$(3)/parasitics \
	  $$(call pnr_views_stage,$(1),flow/handoff_sdc.tcl,build/$(1)/sdc/$(mode))
	)

build/$(1)/sdc/%.sdc: build/$(1)/sdc/%.written.sdc constraints/$(1)/%.sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py constraints/$(1)/$$*.sdc $$< $$@
endef

$(eval $(call handoff_sdc_rules,savu_engine,$(ENGINE_ALL_VIEWS),savu_engine))
$(eval $(call handoff_sdc_rules,savu_tf,$(TOP_VIEWS),savu_tf.parasitics))

# Release 1.1's top's extraction by sign-off, in a folder of its own, redone when its inputs change.
$(TOP)/signoff_parasitics.stamp: build/savu_tf/synth.v $(TOP)/final.def $(TOP)/final.gds $(ENGINE_ALL_VIEWS) \
  $(ENGINE)/final.gds signoff/savu_tf.toml signoff/savu_tf.limits.toml signoff/savu_tf.sources.toml design.json \
  $(foreach mode,$(MODES),constraints/savu_tf/$(mode).sdc) constraints/margins.tcl FORCE
	$(call stamp)

$(call signoff_spefs,savu_tf.parasitics) &: $(TOP)/signoff_parasitics.stamp
	signoff run signoff/savu_tf.toml --only parasitics -j 8 --out build/signoff/savu_tf.parasitics

sdc-engine: $(call level_sdcs,savu_engine)
sdc-top: $(call level_sdcs,savu_tf)

# Each written SDC timed alone on the final netlist with the sign-off run's parasitics, against that
# run's figures.
readback-engine: $(call level_sdcs,savu_engine) $(ENGINE)/savu_engine.v
	scripts/readback_timing.py savu_engine

readback-top: $(call level_sdcs,savu_tf) $(TOP)/savu_tf.v $(ENGINE_VIEWS)
	scripts/readback_timing.py savu_tf

# SCAN CHAIN DESCRIPTIONS
# Traced through the final database. The top takes the engines' chains from the engine's description.
$(ENGINE)/savu_engine_scan_chains.txt: $(ENGINE)/final.odb flow/scan_chains.tcl $(FLOW_LIB) flow/savu_engine/setup.tcl \
  constraints/savu_engine/func.sdc constraints/margins.tcl
	$(call pnr_views_stage,savu_engine,flow/scan_chains.tcl,$(ENGINE)/scan_chains)

$(TOP)/savu_tf_scan_chains.txt: $(TOP)/final.odb $(ENGINE)/savu_engine_scan_chains.txt $(ENGINE_VIEWS) flow/scan_chains.tcl \
  $(FLOW_LIB) flow/savu_tf/setup.tcl constraints/savu_tf/func.sdc constraints/margins.tcl
	$(call pnr_views_stage,savu_tf,flow/scan_chains.tcl,$(TOP)/scan_chains)

scan-chains-engine: $(ENGINE)/savu_engine_scan_chains.txt
scan-chains-top: $(TOP)/savu_tf_scan_chains.txt

# ENGINE BUDGETS
# What the routed top gives each engine port group in every mode, at the slow and fast corners, set
# against the engine's own insertion delay and port slack. One corner a session, one after another.
ENGINE_BUDGETS := $(foreach mode,$(MODES),$(ENGINE)/budgets/$(mode).txt)
BUDGET_CORNERS := slow_1p08V_125C fast_1p32V_m40C

define budget_session
MODE=$(1) CORNER=$(2) BUDGET_OUT=$(ENGINE)/budgets/raw/$(1)_$(2)_$(3).tsv \
	  $(call pnr_views_stage,$(3),flow/budgets.tcl,$(ENGINE)/budgets/raw/$(1)_$(2)_$(3))
endef

define budget_rules
$(ENGINE_BUDGETS) &: $(TOP)/final.odb $(ENGINE)/final.odb $(TOP_VIEWS) $(ENGINE_ALL_VIEWS) $(call level_sdcs,savu_engine) \
  $(call level_sdcs,savu_tf) flow/budgets.tcl scripts/budgets.py $(FLOW_LIB) flow/savu_tf/setup.tcl flow/savu_engine/setup.tcl
	mkdir -p $(ENGINE)/budgets/raw
	$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),$(foreach level,savu_engine savu_tf,$$(call budget_session,$(mode),$(corner),$(level))
	)))python3 scripts/budgets.py
endef

$(eval $(budget_rules))

budgets-engine: $(ENGINE_BUDGETS)

# GATHERING
define handoff_rules
$(2): build/$(1)/final.gds $(3) $(call level_sdcs,$(1)) build/$(1)/$(1)_scan_chains.txt $(4) readback-$(5)
	rm -rf build/handoff/$(1)
	mkdir -p build/handoff/$(1)/sdc
	cp build/$(1)/final.gds build/handoff/$(1)/$(1).gds
	cp build/$(1)/$(1).lef build/$(1)/$(1).v $(foreach corner,$(CORNERS),build/$(1)/$(1)_$(corner).lib) build/handoff/$(1)/
	$(foreach corner,$(CORNERS),cp build/$(1)/parasitics/views_$(corner).spef build/handoff/$(1)/$(1)_$(corner).spef;)
	$(foreach mode,$(MODES),cp build/$(1)/sdc/$(mode).sdc build/handoff/$(1)/sdc/$(1)_$(mode).sdc;)
	cp build/$(1)/$(1)_scan_chains.txt build/handoff/$(1)/
	$(if $(4),mkdir -p build/handoff/$(1)/budgets && cp $(4) build/handoff/$(1)/budgets/)
	cp build/$(1)/readback/summary.tsv build/handoff/$(1)/readback.tsv
	scripts/manifest.sh build/handoff/$(1)
endef

$(eval $(call handoff_rules,savu_engine,handoff-engine,$(ENGINE_ALL_VIEWS),$(ENGINE_BUDGETS),engine))
$(eval $(call handoff_rules,savu_tf,handoff-top,$(TOP_VIEWS),,top))

# SUPPLY FEED POINTS
# Sign-off feeds the top at its TopMetal2 strap ends on the west and east die edges. The points follow
# the routed layout, so this rewrites the committed, generated file that the top's configuration
# includes; commit it with the layout change that moved them.
.PHONY: sources-top
sources-top: $(TOP)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $(TOP)/final.def signoff/savu_tf.sources.toml

# CHECKS
# The floorplan check reads the placed DEF in OpenROAD itself.
check-engine: $(ENGINE)/6_place.odb
	set -o pipefail; LEVEL=savu_engine $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ENGINE)/check_floorplan.log | grep "^check_floorplan"

check-top: $(TOP)/6_place.odb
	set -o pipefail; LEVEL=savu_tf $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log | grep "^check_floorplan"

early-engine: $(ENGINE)/6_place.odb
	signoff run signoff/savu_engine.toml --early $(ENGINE)/6_place.def -j 4

early-top: $(TOP)/6_place.odb
	signoff run signoff/savu_tf.toml --early $(TOP)/6_place.def

# The top is not placed in CI, so its constraints are held to the limits on its netlist.
early-top-netlist: $(TOP)/synth.v $(ENGINE_VIEWS)
	signoff run signoff/savu_tf.toml --early $(TOP)/synth.v -j 4

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) --jobs=3 --keep-going --output-sync=target --no-print-directory ci-lanes

# PICTURES
pictures: $(NOTES)/savu_engine_place.png $(NOTES)/savu_tf_place.png $(NOTES)/savu_engine_route.png

$(NOTES)/%_place.png: build/%/6_place.odb flow/picture.tcl
	@mkdir -p $(NOTES)
	LEVEL=$* DEF=build/$*/6_place.def IMAGE=$@ $(OPENROAD) flow/picture.tcl > build/$*/picture.log 2>&1

$(NOTES)/%_route.png: build/%/final.odb flow/picture.tcl
	@mkdir -p $(NOTES)
	LEVEL=$* DEF=build/$*/final.def IMAGE=$@ $(OPENROAD) flow/picture.tcl > build/$*/picture_route.log 2>&1

clean-engine:
	rm -rf $(ENGINE)

clean-top:
	rm -rf $(TOP)

# Own checks, after the level folders are named
include checks.mk
include eco.mk
include eco_sync.mk
# Views, own checks and hand-off of an ECO's top
include eco_checks.mk
