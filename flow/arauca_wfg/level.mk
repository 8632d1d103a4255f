# arauca_wfg: the tiles as hard macros, and the top's own scan stitching

# The tiles are read by the views of the routed tile.
TILE_VIEWS = build/wfg_tile/views
TILE_VIEW_FILES = $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(TILE_VIEWS)/wfg_tile$(view))

# The layout stages, reports and checks of the top read the tile views beside the SRAMs';
# synthesis keeps the tiles as black boxes. Each list is extended in its own definition, so
# that it stays exactly as it was for every other target (the stamps hold it).
top_layout = $(filter-out build/arauca_wfg/synth.%,$(filter build/arauca_wfg/% doc/images/arauca_wfg_% arauca_wfg-%,$@))
$(eval export MACRO_LEFS = $(value MACRO_LEFS)$$(if $$(top_layout), $(TILE_VIEWS)/wfg_tile.lef))
$(eval export SLOW_LIBS = $(value SLOW_LIBS)$$(if $$(top_layout), $(TILE_VIEWS)/wfg_tile_slow.lib))
$(eval export FAST_LIBS = $(value FAST_LIBS)$$(if $$(top_layout), $(TILE_VIEWS)/wfg_tile_fast.lib))
$(eval export TYP_LIBS = $(value TYP_LIBS)$$(if $$(top_layout), $(TILE_VIEWS)/wfg_tile_typ.lib))

build/arauca_wfg/floorplan.stamp: $(TILE_VIEW_FILES) flow/arauca_wfg/macros.tcl flow/arauca_wfg/pins.tcl
build/arauca_wfg/grid.stamp: flow/arauca_wfg/macros.tcl flow/arauca_wfg/regions.tcl

# Chains of the top pass through the tiles' own chains, so the top stitches by its own script.
build/arauca_wfg/stitch.stamp: flow/arauca_wfg/scan_stitch.tcl

build/arauca_wfg/stitch.odb: build/%/stitch.odb: build/%/stitch.stamp
	$(call layout,flow/arauca_wfg/scan_stitch.tcl,build/$*/stitch.log)

build/arauca_wfg/stitch.def: build/arauca_wfg/stitch.odb ;

# Pictures: the legal placement, and the overflow of a global route of it. The generic
# picture is too narrow to show the top's cells.
doc/images/arauca_wfg_placed.png: doc/images/%_placed.png: build/%/resize.def flow/arauca_wfg/image.tcl
	@mkdir -p $(@D)
	STAGE=resize IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(call logged,openroad -no_splash -exit flow/arauca_wfg/image.tcl,build/$*/image.log)

build/arauca_wfg/congestion.rpt: build/%/congestion.rpt: build/%/resize.odb flow/arauca_wfg/congestion.tcl flow/%/settings.tcl
	$(call layout,flow/arauca_wfg/congestion.tcl,build/$*/congestion.log)

doc/images/arauca_wfg_congestion.png: doc/images/%_congestion.png: build/%/congestion.rpt scripts/congestion_map.py
	python3 scripts/congestion_map.py build/$*/resize.def $< $@ --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

.PHONY: arauca_wfg-congestion
arauca_wfg-congestion: doc/images/arauca_wfg_congestion.png
