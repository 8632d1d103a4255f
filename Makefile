# arauca-wfg build
#
#   make wfg_tile-synth       synthesis of a level (wfg_tile, arauca_wfg)
#   make wfg_tile-place       floorplan, scan, power grid, global placement and scan stitching
#   make wfg_tile-resize      port buffers, repair and legal placement
#   make wfg_tile-check       the placed level against the floorplan and scan targets
#   make wfg_tile-report      placed timing in each mode, and the floorplan check
#   make wfg_tile-image       picture of the placed level in doc/images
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
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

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

# content stamps
# A stamp holds the hashes of its inputs and is rewritten only when they change, so that
# make sees a stage's inputs as new only when their content is.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo '$(RTL) $(RESETS) $(BLOCKS) $(SLOW_LIBS) $(SYNTH_EFFORT) $(SYNTH_MARGIN)' >> $@.new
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
# STAGE_rules: name, script, database read
define stage_rules
build/%/$(1).stamp: $(2) $(3) flow/common.tcl flow/%/settings.tcl constraints/%.sdc FORCE
	$$(stamp)

build/%/$(1).odb build/%/$(1).def: build/%/$(1).stamp
	$$(call layout,$(subst %,$$*,$(2)),build/$$*/$(1).log)
endef

$(eval $(call stage_rules,floorplan,flow/%/floorplan.tcl,build/%/synth.v))
$(eval $(call stage_rules,scan,flow/scan_swap.tcl,build/%/floorplan.odb))
$(eval $(call stage_rules,grid,flow/%/grid.tcl,build/%/scan.odb))
$(eval $(call stage_rules,place,flow/place.tcl,build/%/grid.odb))
$(eval $(call stage_rules,stitch,flow/scan_stitch.tcl,build/%/place.odb))
$(eval $(call stage_rules,resize,flow/resize.tcl,build/%/stitch.odb))

# reports and pictures
build/%/stitch.func.rpt: build/%/stitch.odb flow/report.tcl
	STAGE=stitch REPORT_MODE=func $(call layout,flow/report.tcl,build/$*/report.func.log)

build/%/stitch.shift.rpt: build/%/stitch.odb flow/report.tcl
	STAGE=stitch REPORT_MODE=shift $(call layout,flow/report.tcl,build/$*/report.shift.log)

doc/images/%_placed.png: build/%/stitch.def flow/image.tcl
	@mkdir -p $(@D)
	STAGE=stitch IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(call logged,openroad -no_splash -exit flow/image.tcl,build/$*/image.log)

# targets by level
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-place $(level)-resize $(level)-check $(level)-report $(level)-image)

$(addsuffix -synth,$(LEVELS)): %-synth: build/%/synth.v

$(addsuffix -place,$(LEVELS)): %-place: build/%/stitch.def

$(addsuffix -resize,$(LEVELS)): %-resize: build/%/resize.def

$(addsuffix -check,$(LEVELS)): %-check: build/%/stitch.def
	python3 scripts/check_floorplan.py $* $< --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

$(addsuffix -report,$(LEVELS)): %-report: build/%/stitch.func.rpt build/%/stitch.shift.rpt %-check
	@grep -h "^mode\|^setup\|^hold\|^Design area" $(filter %.rpt,$^)

$(addsuffix -image,$(LEVELS)): %-image: doc/images/%_placed.png

clean-%:
	rm -rf build/$*
