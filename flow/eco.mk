# Metal-only ECO round on each routed level, included by the Makefile
#
#   make wfg_tile-eco        the tile's round: build/wfg_tile/eco.odb, .def, .v, .gds, and its views
#   make arauca_wfg-eco      the top's round, on the tiles of the tile's round
#   make eco-signoff         the sign-off command on both rounds, tile first, then eco-unchanged
#   make eco-unchanged       each round with an empty list against its release, byte for byte
#
# A round reads build/LEVEL/final.odb and applies eco/LEVEL.edits. The top's round and its GDS
# read the tile as its own round left it (build/wfg_tile/eco.gds and build/wfg_tile/eco_views),
# which equals the release while the tile's list is empty.

ECO_TILE_VIEWS = build/wfg_tile/eco_views
ECO_TILE_VIEW_FILES = $(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(ECO_TILE_VIEWS)/wfg_tile$(view))

# The top's round takes the tile's views from the tile's round in place of the release's, in
# every list that its stamp, its session and its GDS read.
eco_top_targets = build/arauca_wfg/eco.stamp build/arauca_wfg/eco.odb build/arauca_wfg/eco.def \
    build/arauca_wfg/eco_gds.stamp build/arauca_wfg/eco.gds
eco_view_swap = $(subst $(TILE_VIEWS)/,$(ECO_TILE_VIEWS)/,$(1))
$(eval eco_macro_lefs = $(value MACRO_LEFS))
$(eval eco_slow_libs = $(value SLOW_LIBS))
$(eval eco_fast_libs = $(value FAST_LIBS))
$(eval eco_typ_libs = $(value TYP_LIBS))
$(eco_top_targets): private export MACRO_LEFS = $(call eco_view_swap,$(eco_macro_lefs))
$(eco_top_targets): private export SLOW_LIBS = $(call eco_view_swap,$(eco_slow_libs))
$(eco_top_targets): private export FAST_LIBS = $(call eco_view_swap,$(eco_fast_libs))
$(eco_top_targets): private export TYP_LIBS = $(call eco_view_swap,$(eco_typ_libs))

# round
# The stamp takes the release's DEF, which its stage writes with the database that the round
# reads. The views and the GDS name the DEF too, because make runs a stage again when one run
# asks for both of its outputs by different rules.
build/%/eco.stamp: private stamp_extra = $(wildcard $(HOOKS)/eco_*.tcl)
build/%/eco.stamp: flow/eco.tcl eco/%.edits build/%/final.def flow/common.tcl flow/%/settings.tcl constraints/%.sdc FORCE
	$(stamp)

build/arauca_wfg/eco.stamp: $(ECO_TILE_VIEW_FILES)

build/%/eco.odb build/%/eco.def: build/%/eco.stamp
	ECO_EDITS=eco/$*.edits $(call layout,flow/eco.tcl,build/$*/eco.log)

# GDS, with the blocks' rounds in place of their releases
eco_gds_layouts = $(subst /final.gds,/eco.gds,$(gds_layouts))

build/%/eco_gds.stamp: private stamp_extra = $(KLAYOUT_TECH) $(eco_gds_layouts)
build/%/eco_gds.stamp: build/%/eco.def flow/stream_gds.py $$(foreach block,$$($$*_BLOCKS),build/$$(block)/eco.gds) FORCE
	$(stamp)

build/%/eco.gds: build/%/eco_gds.stamp
	$(call logged,klayout -zz -r flow/stream_gds.py -rd design=build/$*/eco.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(eco_gds_layouts)",build/$*/eco_gds.log)

# views of a block after its round, written as the release's are (Makefile, views for the
# level above), into build/BLOCK/eco_views
eco_view_spef = build/signoff/%_eco.views/parasitics/$(call view_corner,$(1),2).spef

build/signoff/%_eco.views/layout/final.def $(foreach corner,$(VIEW_CORNERS),$(call eco_view_spef,$(corner))): \
        build/%/eco.def build/%/eco.gds constraints/%.sdc signoff/%_eco.toml signoff/%.limits.toml
	@mkdir -p build/signoff
	$(call logged,signoff run signoff/$*_eco.toml --only parasitics -j $(THREADS) --out build/signoff/$*_eco.views,build/signoff/$*_eco.views.log)

define eco_view_rule
build/$(1)/eco_views/$(2): build/%/eco_views/$(2): build/signoff/%_eco.views/layout/final.def $(4) flow/views.tcl \
    constraints/%.sdc $(wildcard $(HOOKS)/views.tcl)
	@mkdir -p $$(@D)
	VIEW=$(3) VIEW_DIR=$$(@D) VIEW_DEF=$$< VIEW_SPEF=$$(filter %.spef,$$^) $$(call layout,flow/views.tcl,$$(@D)/$(3).log)
endef
$(eval $(call eco_view_rule,wfg_tile,wfg_tile.lef,lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_rule,wfg_tile,wfg_tile_$(call view_corner,$(corner),1).lib,$(call view_corner,$(corner),1),$(call eco_view_spef,$(corner)))))

# unchanged rounds
# The sign-off command does not compare a layout with a start that equals it byte for byte
# ("frozen.start is the final layout itself"), so while a list is empty this stands in for its
# frozen check (signoff/pending): the round's DEF, netlist and GDS must equal the release's. A
# list with edits fails here, since its rows in signoff/pending must then go.
ECO_UNCHANGED_FILES = def v gds
ECO_ROUND_NAME ?= eco

eco-unchanged: build/wfg_tile/eco.def build/wfg_tile/eco.gds build/arauca_wfg/eco.def build/arauca_wfg/eco.gds
	@status=0; for level in $(LEVELS); do \
	    edits=$$(grep -cv '^ *\(#\|$$\)' eco/$$level.edits); \
	    if [ "$$edits" != 0 ]; then echo "FAIL  $$level: $$edits edits; its frozen check judges the round"; status=1; continue; fi; \
	    for kind in $(ECO_UNCHANGED_FILES); do \
	        round=build/$$level/$(ECO_ROUND_NAME).$$kind; \
	        if cmp -s $$round build/$$level/final.$$kind; then echo "ok    $$level: $$round equals final.$$kind"; \
	        else echo "FAIL  $$level: $$round differs from final.$$kind"; status=1; fi; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "ECO UNCHANGED PASS"; else echo "ECO UNCHANGED FAIL"; exit 1; fi

# targets
.PHONY: $(addsuffix -eco,$(LEVELS)) eco-signoff eco-unchanged

wfg_tile-eco: build/wfg_tile/eco.gds $(ECO_TILE_VIEW_FILES)

arauca_wfg-eco: build/arauca_wfg/eco.gds

# The sign-off command runs on at most THREADS cores. Each run goes to its end, so that a miss
# of the tile does not hide the top's.
eco-signoff: wfg_tile-eco arauca_wfg-eco
	@status=0; \
	signoff run signoff/wfg_tile_eco.toml -j $(THREADS) || status=1; \
	signoff run signoff/arauca_wfg_eco.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory eco-unchanged || status=1; \
	exit $$status
