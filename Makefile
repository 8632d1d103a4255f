# arauca-wfg build
#
#   make wfg_tile-synth       synthesis of a level (wfg_tile, arauca_wfg)
#   make wfg_tile-place       floorplan, scan, power grid, global placement and scan stitching
#   make wfg_tile-resize      port buffers, repair and legal placement
#   make wfg_tile-check       the placed level against the floorplan and scan targets
#   make wfg_tile-report      placed timing in each mode, and the floorplan check
#   make wfg_tile-cts         clock tree, and setup and hold repair at both corners
#   make wfg_tile-route       global route, antenna repair and detailed route
#   make wfg_tile-gds         fill, final database, netlist, parasitics and GDS, with timing by mode,
#                             and the GDS with density fill (final_filled.gds)
#   make wfg_tile-views       LEF abstract and Liberty at each corner in build/LEVEL/views
#   make wfg_tile-signoff     the sign-off command on the level's GDS
#   make wfg_tile-image       picture of the routed level in doc/images
#   make wfg_tile-eco         metal-only ECO round on the routed level (flow/eco.mk)
#
# TOP_ROUND=eco points the project's checks and the hand-off at the top's ECO round in place of
# the release (make checks TOP_ROUND=eco).
#
# Each stage writes build/LEVEL/STAGE.odb, .def and .v. A stage runs again only when the content
# of one of its inputs has changed, as recorded in its .stamp file.

SHELL = bash
THREADS ?= 8
export THREADS

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

include tools/tools.mk

# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The layout stages' own copies of the rules, by level
# The layout tool's extraction reads more capacitance from the kit's rules than sign-off's
# OpenRCX does, 4.9% more in the tile and 2.1% at the top over all nets (run arauca_wfg-11), so
# each level's copies hold the capacitance divided by its own factor. The route and final stages
# extract with the nominal copy and time each corner at sign-off's factor. Estimates and setup
# repair read the slow corner's copy, at 1.12 times the nominal capacitance, since setup binds
# there, and hold repair the fast corner's, at 0.88 times.
export RCX_FLOW_RULES = build/rcx/$*.nominal.rules
export RCX_SLOW_RULES = build/rcx/$*.slow.rules
export RCX_FAST_RULES = build/rcx/$*.fast.rules
wfg_tile_RCX_FACTOR = 1.049
arauca_wfg_RCX_FACTOR = 1.021

# Cells that no step may choose. Synthesis also leaves out the scan flops, which come in
# after the floorplan, and latches and delay cells.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SYNTH_DONT_USE = $(DONT_USE_CELLS) sg13g2_sdf* sg13g2_dl* sg13g2_slgcp_1

# levels
LEVELS = wfg_tile arauca_wfg

wfg_tile_RTL = rtl/wfg_pkg.sv rtl/wfg_clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/wfg_tile.sv
wfg_tile_RESETS = rst_core_n
wfg_tile_MACROS =
wfg_tile_BLOCKS =

arauca_wfg_RTL = rtl/wfg_pkg.sv $(filter-out rtl/wfg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
arauca_wfg_RESETS = rst_core_n rst_apb_n
arauca_wfg_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
arauca_wfg_BLOCKS = wfg_tile

# round of the top that the project's checks and the hand-off read
# final is the release. eco is the top's ECO round, and the tiles stay at their release. A
# round's results go to folders named LEVEL_eco.
TOP_ROUND ?= final
$(if $(filter-out final eco,$(TOP_ROUND)),$(error TOP_ROUND is final or eco, not $(TOP_ROUND)))
eco_round = $(filter eco,$(TOP_ROUND))
round_of = $(if $(and $(eco_round),$(filter arauca_wfg,$(1))),eco,final)
round_name = $(1)$(if $(filter eco,$(call round_of,$(1))),_eco)
round_views = build/$(1)/$(if $(filter eco,$(call round_of,$(1))),eco_views,views)

# Per level, from the stem of the rule that runs: build/LEVEL/...
export LEVEL = $*
export TOP = $*
export BUILD_DIR = build/$*
export OUT_DIR = build/$*
export SDC = constraints/$*.sdc
export RTL = $($*_RTL)
export RESETS = $($*_RESETS)
export BLOCKS = $($*_BLOCKS)
export MACRO_LEFS = $(foreach macro,$($*_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export SLOW_LIBS = $(CELL_SLOW) $(foreach macro,$($*_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS = $(CELL_FAST) $(foreach macro,$($*_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIBS = $(CELL_TYP) $(foreach macro,$($*_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# content stamps
# A stamp holds the hashes of every file that its stage reads: its prerequisites, the level's
# scripts, the layout tool's hooks, and the LEF and Liberty of the cells, SRAMs and blocks. It
# is rewritten only when one of them changes, so that make sees a stage's inputs as new only
# when their content is. The hooks of the views and of the ECO round, and the density fill's
# settings, are read by those alone.
stage_hooks = $(filter-out $(HOOKS)/views.tcl $(HOOKS)/eco_%.tcl,$(wildcard $(HOOKS)/*))
stamp_reads = $(sort $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS) \
    $(stage_hooks) $(filter-out flow/$*/density_fill.tcl,$(wildcard flow/$*/*.tcl)) $(stamp_extra))

define stamp
@mkdir -p $(@D)
@sha256sum $(sort $(filter-out FORCE,$^) $(stamp_reads)) > $@.new
@echo 'settings: $(RESETS) $(BLOCKS) $(SYNTH_EFFORT) $(SYNTH_MARGIN)' >> $@.new
@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
build/%/synth.stamp: $$($$*_RTL) tools/synth.tcl constraints/%.sdc FORCE
	$(stamp)

build/%/synth.v: build/%/synth.stamp
	$(synthesize)

# layout stages
build/rcx/%.nominal.rules: $(RCX_RULES) scripts/rcx_corner_rules.py Makefile
	@mkdir -p $(@D)
	python3 scripts/rcx_corner_rules.py $< $$(python3 -c 'print(1 / $($*_RCX_FACTOR))') $@

build/rcx/%.slow.rules: $(RCX_RULES) scripts/rcx_corner_rules.py Makefile
	@mkdir -p $(@D)
	python3 scripts/rcx_corner_rules.py $< $$(python3 -c 'print(1.12 / $($*_RCX_FACTOR))') $@

build/rcx/%.fast.rules: $(RCX_RULES) scripts/rcx_corner_rules.py Makefile
	@mkdir -p $(@D)
	python3 scripts/rcx_corner_rules.py $< $$(python3 -c 'print(0.88 / $($*_RCX_FACTOR))') $@

# STAGE_rules: name, script, database read
define stage_rules
build/%/$(1).stamp: $(2) $(3) flow/common.tcl flow/%/settings.tcl constraints/%.sdc build/rcx/%.nominal.rules build/rcx/%.slow.rules build/rcx/%.fast.rules FORCE
	$$(stamp)

build/%/$(1).odb build/%/$(1).def: build/%/$(1).stamp
	$$(call layout,$(subst %,$$*,$(2)),build/$$*/$(1).log)
endef

$(eval $(call stage_rules,floorplan,flow/%/floorplan.tcl,build/%/synth.v))
$(eval $(call stage_rules,scan,flow/scan_swap.tcl,build/%/floorplan.odb))
$(eval $(call stage_rules,grid,flow/%/grid.tcl,build/%/scan.odb))
$(eval $(call stage_rules,place,flow/place.tcl,build/%/grid.odb))
build/%/place.stamp: private stamp_extra = flow/spares.tcl
$(eval $(call stage_rules,stitch,flow/scan_stitch.tcl,build/%/place.odb))
$(eval $(call stage_rules,resize,flow/resize.tcl,build/%/stitch.odb))
build/%/resize.stamp: private stamp_extra = flow/planned_trees.tcl
$(eval $(call stage_rules,cts,flow/cts.tcl,build/%/resize.odb))
$(eval $(call stage_rules,groute,flow/global_route.tcl,build/%/cts.odb))
$(eval $(call stage_rules,antenna,flow/antenna.tcl,build/%/groute.odb))
$(eval $(call stage_rules,route,flow/detailed_route.tcl,build/%/antenna.odb))
$(eval $(call stage_rules,fill,flow/fill.tcl,build/%/route.odb))
$(eval $(call stage_rules,final,flow/final.tcl,build/%/fill.odb))

# reports and pictures
build/%/stitch.func.rpt: build/%/stitch.odb flow/report.tcl
	STAGE=stitch REPORT_MODE=func $(call layout,flow/report.tcl,build/$*/report.func.log)

build/%/stitch.shift.rpt: build/%/stitch.odb flow/report.tcl
	STAGE=stitch REPORT_MODE=shift $(call layout,flow/report.tcl,build/$*/report.shift.log)

# The final reports load one corner each, with the sign-off command's extraction of it, as
# sign-off does, and join for each mode.
define final_report_rule
build/%/final.$(1).$(2).rpt: build/%/final.odb build/signoff/%.views/parasitics/$(3).spef flow/report.tcl
	STAGE=final REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_SPEF=$$(filter %.spef,$$^) \
	    $$(call layout,flow/report.tcl,build/$$*/final.$(1).$(2).log)
endef
$(foreach mode,func shift,$(foreach corner,slow:slow_1p08V_125C fast:fast_1p32V_m40C, \
    $(eval $(call final_report_rule,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))))

build/%/final.func.rpt: build/%/final.func.slow.rpt build/%/final.func.fast.rpt
	cat $^ > $@

build/%/final.shift.rpt: build/%/final.shift.slow.rpt build/%/final.shift.fast.rpt
	cat $^ > $@

doc/images/%_placed.png: build/%/stitch.def flow/image.tcl
	@mkdir -p $(@D)
	STAGE=stitch IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(call logged,openroad -no_splash -exit flow/image.tcl,build/$*/image.log)

# The top's picture is as wide as the page allows, since its die is 2.5 times as wide as tall.
PICTURE_WIDTH = $(if $(filter arauca_wfg,$*),800,640)

# The script also writes the picture's caption, which names the colours, beside its log.
doc/images/%.png: build/%/final.gds flow/picture.py
	@mkdir -p $(@D)
	$(call logged,klayout -zz -r flow/picture.py -rd gds=$< -rd out=$@ -rd width=$(PICTURE_WIDTH) \
	    -rd caption=build/$*/picture.caption,build/$*/picture.log)

# A corner of the filled level, where the output strip meets the first tile at the top
FILL_PICTURE_BOX = $(if $(filter arauca_wfg,$*),170 0 250 40,0 0 80 40)

doc/images/%_fill.png: build/%/final_filled.gds flow/fill_picture.py
	@mkdir -p $(@D)
	$(call logged,klayout -zz -r flow/fill_picture.py -rd gds=$< -rd out=$@ -rd box="$(FILL_PICTURE_BOX)" -rd width=800 \
	    -rd caption=build/$*/fill_picture.caption,build/$*/fill_picture.log)

# GDS, with the cells' own layouts in place of their abstracts
# Blocks go in with their density fill.
gds_layouts = $(CELL_GDS) $(foreach macro,$($*_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(foreach block,$($*_BLOCKS),build/$(block)/final_filled.gds)

build/%/gds.stamp: private stamp_extra = $(KLAYOUT_TECH) $(gds_layouts)
build/%/gds.stamp: build/%/final.def flow/stream_gds.py $$(foreach block,$$($$*_BLOCKS),build/$$(block)/final_filled.gds) FORCE
	$(stamp)

build/%/final.gds: build/%/gds.stamp
	$(call logged,klayout -zz -r flow/stream_gds.py -rd design=build/$*/final.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(gds_layouts)",build/$*/gds.log)

# density fill, a stage of its own after the final one
# The fill goes into a copy of the level's GDS (flow/density_fill.py), by the kit's tables of fill
# rules, and flow/LEVEL/density_fill.tcl gives its layers and keep-outs. A round of the ECO flow fills
# its own GDS in the same way (flow/eco.mk).
FILL_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
fill_lefs_of = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
    $(foreach block,$($(1)_BLOCKS),build/$(block)/views/$(block).lef)
fill_lefs = $(call fill_lefs_of,$*)

# density_fill: round (final or eco)
define density_fill
$(call logged,klayout -zz -r flow/density_fill.py -rd gds=build/$*/$(1).gds -rd design=build/$*/$(1).def \
    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(fill_lefs)" -rd settings=flow/$*/density_fill.tcl -rd rules="$(FILL_RULES)" \
    -rd out=$@,build/$*/$(1)_filled.log)
endef

build/%/final_filled.stamp: private stamp_extra = $(KLAYOUT_TECH) $(FILL_RULES)
build/%/final_filled.stamp: build/%/final.gds build/%/final.def flow/%/density_fill.tcl flow/density_fill.py scripts/check_floorplan.py FORCE
	$(stamp)

build/%/final_filled.gds: build/%/final_filled.stamp
	$(call density_fill,final)

# views for the level above, one session each
# Every view reads the level's layout as the sign-off command exports it, and each Liberty view
# that command's extraction at its corner. The command's parasitics check alone writes both, into
# a folder of its own, in under a minute for the tile and under two for the top on two cores.
VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
view_corner = $(word $(2),$(subst :, ,$(1)))
view_spef = build/signoff/%.views/parasitics/$(call view_corner,$(1),2).spef

build/signoff/%.views/layout/final.def $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner))): \
        build/%/final.def constraints/%.sdc signoff/%.toml signoff/%.limits.toml \
        $$(foreach block,$$($$*_BLOCKS),$$(foreach view,.lef _slow.lib _typ.lib _fast.lib,build/$$(block)/views/$$(block)$$(view)))
	@mkdir -p build/signoff
	$(call logged,signoff run signoff/$*.toml --only parasitics -j $(THREADS) --out build/signoff/$*.views,build/signoff/$*.views.log)

define view_rule
build/$(1)/views/$(2): build/%/views/$(2): build/signoff/%.views/layout/final.def $(4) flow/views.tcl constraints/%.sdc \
    $(wildcard $(HOOKS)/views.tcl flow/$(1)/density_fill.tcl)
	@mkdir -p $$(@D)
	VIEW=$(3) VIEW_DIR=$$(@D) VIEW_DEF=$$< VIEW_SPEF=$$(filter %.spef,$$^) $$(call layout,flow/views.tcl,build/$$*/views/$(3).log)
endef
view_liberty_rule = $(call view_rule,$(1),$(1)_$(call view_corner,$(2),1).lib,$(call view_corner,$(2),1),$(call view_spef,$(2)))
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level),$(level).lef,lef)))
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty_rule,$(level),$(corner)))))

# targets by level
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-place $(level)-resize $(level)-check $(level)-report $(level)-image)
.PHONY: $(foreach level,$(LEVELS),$(level)-cts $(level)-route $(level)-gds $(level)-views $(level)-signoff)

$(addsuffix -synth,$(LEVELS)): %-synth: build/%/synth.v

$(addsuffix -place,$(LEVELS)): %-place: build/%/stitch.def

$(addsuffix -resize,$(LEVELS)): %-resize: build/%/resize.def

$(addsuffix -check,$(LEVELS)): %-check: build/%/stitch.def
	python3 scripts/check_floorplan.py $* $< --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

$(addsuffix -report,$(LEVELS)): %-report: build/%/stitch.func.rpt build/%/stitch.shift.rpt %-check
	@grep -h "^mode\|^setup\|^hold\|^Design area" $(filter %.rpt,$^)

$(addsuffix -cts,$(LEVELS)): %-cts: build/%/cts.def

$(addsuffix -route,$(LEVELS)): %-route: build/%/route.def

$(addsuffix -gds,$(LEVELS)): %-gds: build/%/final_filled.gds build/%/final.func.rpt build/%/final.shift.rpt
	@grep -h "^mode\|^setup\|^hold\|^corner\|^Design area" $(filter %.rpt,$^)

$(addsuffix -views,$(LEVELS)): %-views: $$(foreach view,.lef _slow.lib _typ.lib _fast.lib,build/$$*/views/$$*$$(view))

# The sign-off command runs on at most THREADS cores, and its whole run takes tens of minutes.
$(addsuffix -signoff,$(LEVELS)): %-signoff: build/%/synth.v build/%/final.def build/%/final_filled.gds
	signoff run signoff/$*.toml -j $(THREADS)

# Power and static drop during a memory test, from the bench's run mbist_faults, for the
# integration notes. Only the power and drop checks run.
.PHONY: arauca_wfg-test-power
arauca_wfg-test-power: build/arauca_wfg/synth.v build/arauca_wfg/final.def build/arauca_wfg/final_filled.gds
	signoff run signoff/arauca_wfg_test_power.toml --only power,ir -j $(THREADS) --out build/signoff/arauca_wfg_test_power

$(addsuffix -image,$(LEVELS)): %-image: doc/images/%.png doc/images/%_fill.png

$(addsuffix -placed-image,$(LEVELS)): %-placed-image: doc/images/%_placed.png

clean-%:
	rm -rf build/$*

include flow/arauca_wfg/level.mk

# metal-only ECO rounds on the routed levels
include flow/eco.mk

# project checks outside the sign-off command
# The benches run clk_core at design.json's period, which the vectors in tests/cases follow.
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in \
    json.load(open("design.json"))["clocks"] if clock["port"] == "clk_core"))')

include tests/xreset/xreset.mk
include tests/reset_skew/reset_skew.mk
include tests/scan/scan.mk
include tests/array/array.mk
include tb/mutants/mutants.mk
include tests/fourstate/fourstate.mk
include ci.mk
include scripts/checks.mk
