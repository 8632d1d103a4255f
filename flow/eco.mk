# Metal-only ECO rounds on each routed level, included by the Makefile
#
#   make wfg_tile-eco           the tile's round: build/wfg_tile/eco.odb, .def, .v, .gds, eco_filled.gds
#                               and its views
#   make arauca_wfg-eco         the top's round, on the released tiles
#   make arauca_wfg-eco-views   LEF and Liberty of the top's round in build/arauca_wfg/eco_views
#   make eco-signoff            the sign-off command on each round whose list has edits, then
#                               eco-unchanged on the others
#   make eco-unchanged          each round with an empty list against its release, byte for byte
#   make arauca_wfg-eco-image   picture of the top's round in doc/images/arauca_wfg_eco.png
#
# A round reads build/LEVEL/final.odb and applies eco/LEVEL.edits. The top's round, its GDS and
# its sign-off read the released tiles (build/wfg_tile/views and final_filled.gds). A round changes wires
# and spare cells' pins only; an RTL change that it stands for goes into rtl/ with it, so that the
# synthesized netlist and the equivalence check follow the round.

# edit lists
# A list counts its lines other than comments and blank ones. Levels with edits are judged by the
# frozen check of their sign-off, and the others by eco-unchanged.
eco_edit_count = $(shell grep -cv '^ *\(#\|$$\)' eco/$(1).edits)
ECO_EDITED_LEVELS = $(foreach level,$(LEVELS),$(if $(filter-out 0,$(call eco_edit_count,$(level))),$(level)))
ECO_EMPTY_LEVELS = $(filter-out $(ECO_EDITED_LEVELS),$(LEVELS))

# round
# The stamp takes the release's DEF, which its stage writes with the database that the round
# reads. The views and the GDS name the DEF too, because make runs a stage again when one run
# asks for both of its outputs by different rules.
build/%/eco.stamp: private stamp_extra = $(wildcard $(HOOKS)/eco_*.tcl)
build/%/eco.stamp: flow/eco.tcl eco/%.edits build/%/final.def flow/common.tcl flow/%/settings.tcl constraints/%.sdc FORCE
	$(stamp)

build/arauca_wfg/eco.stamp: $(TILE_VIEW_FILES)

build/%/eco.odb build/%/eco.def: build/%/eco.stamp
	ECO_EDITS=eco/$*.edits $(call layout,flow/eco.tcl,build/$*/eco.log)

build/%/eco.v: build/%/eco.def ;

# GDS, with the released blocks
build/%/eco_gds.stamp: private stamp_extra = $(KLAYOUT_TECH) $(gds_layouts)
build/%/eco_gds.stamp: build/%/eco.def flow/stream_gds.py $$(foreach block,$$($$*_BLOCKS),build/$$(block)/final_filled.gds) FORCE
	$(stamp)

build/%/eco.gds: build/%/eco_gds.stamp
	$(call logged,klayout -zz -r flow/stream_gds.py -rd design=build/$*/eco.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(gds_layouts)",build/$*/eco_gds.log)

# The round fills its GDS again after its wires have moved, as the release's fill stage does.
build/%/eco_filled.stamp: private stamp_extra = $(KLAYOUT_TECH) $(FILL_RULES)
build/%/eco_filled.stamp: build/%/eco.gds build/%/eco.def flow/%/density_fill.tcl flow/density_fill.py scripts/check_floorplan.py FORCE
	$(stamp)

build/%/eco_filled.gds: build/%/eco_filled.stamp
	$(call density_fill,eco)

# views of a round, written as the release's are (Makefile, views for the level above), into
# build/LEVEL/eco_views. The top's export also needs the released tiles' views, which its
# configuration names.
eco_view_spef = build/signoff/%_eco.views/parasitics/$(call view_corner,$(1),2).spef

build/signoff/%_eco.views/layout/final.def $(foreach corner,$(VIEW_CORNERS),$(call eco_view_spef,$(corner))): \
        build/%/eco.def build/%/eco_filled.gds constraints/%.sdc signoff/%_eco.toml signoff/%.limits.toml \
        $$(if $$(filter arauca_wfg,$$*),$$(TILE_VIEW_FILES) build/wfg_tile/final_filled.gds)
	@mkdir -p build/signoff
	$(call logged,signoff run signoff/$*_eco.toml --only parasitics -j $(THREADS) --out build/signoff/$*_eco.views,build/signoff/$*_eco.views.log)

define eco_view_rule
build/$(1)/eco_views/$(2): build/%/eco_views/$(2): build/signoff/%_eco.views/layout/final.def $(4) flow/views.tcl \
    constraints/%.sdc $(wildcard $(HOOKS)/views.tcl flow/$(1)/density_fill.tcl)
	@mkdir -p $$(@D)
	VIEW=$(3) VIEW_DIR=$$(@D) VIEW_DEF=$$< VIEW_SPEF=$$(filter %.spef,$$^) $$(call layout,flow/views.tcl,$$(@D)/$(3).log)
endef
eco_view_files = $(foreach view,.lef _slow.lib _typ.lib _fast.lib,build/$(1)/eco_views/$(1)$(view))
$(foreach level,$(LEVELS),$(eval $(call eco_view_rule,$(level),$(level).lef,lef)))
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_rule,$(level),$(level)_$(call view_corner,$(corner),1).lib,$(call view_corner,$(corner),1),$(call eco_view_spef,$(corner))))))

# unchanged rounds
# The sign-off command does not compare a layout with a start that equals it byte for byte
# ("frozen.start is the final layout itself"), so while a list is empty this stands in for its
# frozen check (signoff/pending): the round's DEF, netlist and GDS, the filled one too, must
# equal the release's.
ECO_UNCHANGED_FILES = .def .v .gds _filled.gds
ECO_ROUND_NAME ?= eco

eco-unchanged: $(foreach level,$(ECO_EMPTY_LEVELS),build/$(level)/eco.def build/$(level)/eco_filled.gds)
	@status=0; \
	$(foreach level,$(ECO_EDITED_LEVELS),echo "note  $(level): $(call eco_edit_count,$(level)) edits, judged by the frozen check of its sign-off";) \
	for level in $(ECO_EMPTY_LEVELS); do \
	    for kind in $(ECO_UNCHANGED_FILES); do \
	        round=build/$$level/$(ECO_ROUND_NAME)$$kind; \
	        if cmp -s $$round build/$$level/final$$kind; then echo "ok    $$level: $$round equals final$$kind"; \
	        else echo "FAIL  $$level: $$round differs from final$$kind"; status=1; fi; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "ECO UNCHANGED PASS"; else echo "ECO UNCHANGED FAIL"; exit 1; fi

# targets
.PHONY: $(addsuffix -eco,$(LEVELS)) $(addsuffix -eco-views,$(LEVELS)) eco-signoff eco-unchanged

wfg_tile-eco: build/wfg_tile/eco_filled.gds $(call eco_view_files,wfg_tile)

arauca_wfg-eco: build/arauca_wfg/eco_filled.gds

$(addsuffix -eco-views,$(LEVELS)): %-eco-views: $$(call eco_view_files,$$*)

# The top's sign-off reads the released tile's own sign-off report. The sign-off command runs on
# at most THREADS cores, and each run goes to its end, so that one miss does not hide the next.
eco-signoff: $(foreach level,$(ECO_EDITED_LEVELS),$(level)-eco) build/signoff/wfg_tile/report.json
	@status=0; \
	$(foreach level,$(ECO_EDITED_LEVELS),signoff run signoff/$(level)_eco.toml -j $(THREADS) || status=1;) \
	$(MAKE) --no-print-directory eco-unchanged || status=1; \
	exit $$status

# picture of the top's round, with the spare clusters and the rerouted nets marked
doc/images/arauca_wfg_eco.png: build/arauca_wfg/eco.gds build/arauca_wfg/eco.def eco/arauca_wfg.edits flow/eco_picture.py
	@mkdir -p $(@D)
	$(call logged,klayout -zz -r flow/eco_picture.py -rd gds=build/arauca_wfg/eco.gds -rd routed=build/arauca_wfg/eco.def \
	    -rd edits=eco/arauca_wfg.edits -rd log=build/arauca_wfg/eco.log -rd out=$@ -rd width=800 \
	    -rd caption=build/arauca_wfg/eco_picture.caption,build/arauca_wfg/eco_picture.log)

.PHONY: arauca_wfg-eco-image
arauca_wfg-eco-image: doc/images/arauca_wfg_eco.png
