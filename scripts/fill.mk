# Density fill: the kit's density rules, two abutted filled instances, and timing with the fill,
# included by scripts/checks.mk
#
#   make density                  the kit's density rules on the filled tile and instance
#   make check-fill-abutment      the kit's DRC deck across the shared edge of two filled instances
#   make fill-extraction          whether the extraction sees fill drawn in the database
#   make fill-bound               timing, power and drop of both levels with the fill grounded
#   make check-fill-bound         flat timing and clock insertion with the grounded fill

FILL_DIR = $(CHECKS_DIR)/fill
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

# density rules
# Each level runs the deck with the density rules in a configuration of its own, so that the
# rules that belong to the level above stand open there alone (signoff/pending).
DENSITY_LEVELS = wfg_tile arauca_wfg

# DENSITY_BUILT=1 takes the filled layouts as they are, so that this can run beside another make
# that holds their stamps.
.PHONY: density
density: $(if $(DENSITY_BUILT),,$(foreach level,$(DENSITY_LEVELS),build/$(level)/final_filled.gds))
	@mkdir -p build/signoff
	@for level in $(DENSITY_LEVELS); do \
	    { signoff run signoff/$${level}_density.toml --only drc -j $(THREADS) --out build/signoff/$${level}_density \
	        > build/signoff/$${level}_density.log 2>&1; echo $$? > build/signoff/$${level}_density.status; } & \
	done; wait
	@status=0; for level in $(DENSITY_LEVELS); do \
	    grep "rule/\|SIGNOFF" build/signoff/$${level}_density.log | tail -12; \
	    sed -n 's/.*: Memory Usage ([0-9]*K) : \(.*Density % = .*\)/  \1/p' build/signoff/$${level}_density/drc/density.log; \
	    [ "$$(cat build/signoff/$${level}_density.status)" = 0 ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "DENSITY PASS"; else echo "DENSITY FAIL"; exit 1; fi

# two abutted instances
# The instance beside itself, as on the exciter die, in a strip across the shared edge, with the
# main deck of the kit. FILL_ABUT_GDS is the filled instance, and the bad input fills the strip's
# two sides again without the margin at the die edge.
FILL_ABUT_GDS ?= build/arauca_wfg/$(call round_of,arauca_wfg)_filled.gds
FILL_ABUT_DIR ?= $(FILL_DIR)/abutment$(if $(eco_round),_eco)

CHECKS += check-fill-abutment
checks-broken: broken-fill-abutment

check-fill-abutment:
	@mkdir -p $(FILL_ABUT_DIR)
	@$(call logged,klayout -zz -r scripts/abutment_strip.py -rd gds=$(FILL_ABUT_GDS) -rd out=$(FILL_ABUT_DIR)/strip.gds,$(FILL_ABUT_DIR)/strip.log)
	@# The deck counts a relative report path from the input's folder.
	@$(call logged,klayout -b -r $(KIT_DRC) -rd input=$(abspath $(FILL_ABUT_DIR))/strip.gds -rd topcell=arauca_wfg_strip \
	    -rd report=$(abspath $(FILL_ABUT_DIR))/strip.lyrdb -rd log=$(abspath $(FILL_ABUT_DIR))/drc.log -rd run_mode=flat \
	    -rd threads=$(THREADS),$(FILL_ABUT_DIR)/drc.out)
	@grep -q "completed" $(FILL_ABUT_DIR)/drc.out || { echo "FILL ABUTMENT FAIL: the deck did not finish"; exit 1; }
	@klayout -zz -r scripts/abutment_strip.py -rd report=$(FILL_ABUT_DIR)/strip.lyrdb -rd strip=$(FILL_ABUT_DIR)/strip.gds \
	    > $(FILL_ABUT_DIR)/result.txt 2>&1 || true
	@$(call verdict,FILL ABUTMENT,$(FILL_ABUT_DIR)/result.txt,^FILL ABUTMENT)

# The bad input: the instance's own fill, again in 40 um at each edge with no margin.
FILL_BROKEN_DIR = $(BROKEN_DIR)/fill_abutment
fill_die = $(shell awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' build/arauca_wfg/final.def)
fill_east = $(shell awk '/^DIEAREA/ { print $$7 / 1000 - 40; exit }' build/arauca_wfg/final.def)

.PHONY: broken-fill-abutment
broken-fill-abutment:
	@mkdir -p $(FILL_BROKEN_DIR)
	@$(call logged,klayout -zz -r flow/density_fill.py -rd gds=build/arauca_wfg/final.gds -rd design=build/arauca_wfg/final.def \
	    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(call fill_lefs_of,arauca_wfg)" -rd settings=flow/arauca_wfg/density_fill.tcl \
	    -rd rules="$(FILL_RULES)" -rd no_margin=1 \
	    -rd windows="0 0 40 $(word 2,$(fill_die)) $(fill_east) 0 $(fill_die)" \
	    -rd out=$(FILL_BROKEN_DIR)/no_margin.gds,$(FILL_BROKEN_DIR)/fill.log)
	@$(call must_fail,$(MAKE) --no-print-directory check-fill-abutment FILL_ABUT_GDS=$(FILL_BROKEN_DIR)/no_margin.gds \
	    FILL_ABUT_DIR=$(FILL_BROKEN_DIR)/check,fill-abutment)

# extraction and the fill
# The level's DEF is written again with its fill, once as the DEF's own FILLS and once as pieces
# of VSS, and the sign-off command's extraction reads each. fill_as: fills or ground
build/%/fill_shapes.txt: build/%/final_filled.gds scripts/fill_shapes.py
	$(call logged,klayout -zz -r scripts/fill_shapes.py -rd gds=$< -rd out=$@,build/$*/fill_shapes.log)

build/%/final_fills.def: build/%/fill_shapes.txt build/%/final.def scripts/fill_parasitics.tcl
	FILL_AS=fills FILL_DEF=build/$*/final.def FILL_LEFS="$(fill_lefs)" FILL_SHAPES=$< FILL_OUT=$@ \
	    $(call logged,openroad -no_splash -exit scripts/fill_parasitics.tcl,build/$*/final_fills.log)

build/%/final_ground.def: build/%/fill_shapes.txt build/%/final.def scripts/fill_parasitics.tcl
	FILL_AS=ground FILL_DEF=build/$*/final.def FILL_LEFS="$(fill_lefs)" FILL_SHAPES=$< FILL_OUT=$@ \
	    $(call logged,openroad -no_splash -exit scripts/fill_parasitics.tcl,build/$*/final_ground.log)

# Whether the extraction sees fill: the tile's DEF with its fill as FILLS, extracted by the
# sign-off command and by the layout flow's engine, each against the same DEF without the fill.
FILL_EXTRACTION_DIR = build/signoff/wfg_tile_fill_fills

.PHONY: fill-extraction
fill-extraction: build/wfg_tile/final_fills.def build/signoff/wfg_tile.views/parasitics/slow_1p08V_125C.spef build/rcx/wfg_tile.nominal.rules
	@mkdir -p $(FILL_DIR)
	@signoff run signoff/wfg_tile_fill.toml -D fill=fills --only parasitics -j $(THREADS) --out $(FILL_EXTRACTION_DIR) \
	    > $(FILL_EXTRACTION_DIR).log 2>&1 || { tail -5 $(FILL_EXTRACTION_DIR).log; exit 1; }
	@for def in final final_fills; do \
	    FILL_LEFS="$(call fill_lefs_of,wfg_tile)" FILL_DEF=build/wfg_tile/$$def.def FILL_RULES=build/rcx/wfg_tile.nominal.rules \
	        FILL_SPEF=$(FILL_DIR)/flow_$$def.spef $(call layout,scripts/fill_extract.tcl,$(FILL_DIR)/flow_$$def.log) || exit 1; \
	done
	@{ echo "sign-off extraction, slow corner:"; python3 scripts/spef_compare.py build/signoff/wfg_tile.views/parasitics/slow_1p08V_125C.spef \
	    $(FILL_EXTRACTION_DIR)/parasitics/slow_1p08V_125C.spef --worst 3; \
	    echo "flow extraction, nominal:"; grep -h "^fill:" $(FILL_DIR)/flow_final.log $(FILL_DIR)/flow_final_fills.log; \
	    python3 scripts/spef_compare.py $(FILL_DIR)/flow_final.spef $(FILL_DIR)/flow_final_fills.spef --worst 3; } | tee $(FILL_DIR)/extraction.txt

# timing, power and drop with the fill grounded, at both levels
# Each level's sign-off timing and power run on the DEF with its fill as VSS. The flat timing
# and the insertion then read those extractions (VIEW_SIGNOFF_level). The grounded pieces split
# VSS, which the drop analysis refuses, so the drop is the release's scaled by the power
# (scripts/fill_drop.py), the fill being no part of the grid.
FILL_BOUND_SIGNOFF = build/signoff/$(1)_fill_ground
fill_bound_views = VIEW_SIGNOFF_wfg_tile=$(call FILL_BOUND_SIGNOFF,wfg_tile) VIEW_SIGNOFF_arauca_wfg=$(call FILL_BOUND_SIGNOFF,arauca_wfg)

.PHONY: fill-bound check-fill-bound
fill-bound: build/wfg_tile/final_ground.def build/arauca_wfg/final_ground.def
	@status=0; for level in $(LEVELS); do \
	    signoff run signoff/$${level}_fill.toml --only timing,power -j $(THREADS) --out build/signoff/$${level}_fill_ground \
	        > build/signoff/$${level}_fill_ground.log 2>&1 || status=1; \
	    grep "SIGNOFF" build/signoff/$${level}_fill_ground.log; \
	done; exit $$status

check-fill-bound:
	@mkdir -p $(FILL_DIR)
	@$(MAKE) --no-print-directory check-flat-timing $(fill_bound_views) FLAT_DIR=$(FILL_DIR)/flat
	@$(MAKE) --no-print-directory check-clock-insertion $(fill_bound_views) CLOCK_DIR=$(FILL_DIR)/clock
	@for level in $(LEVELS); do python3 scripts/fill_drop.py build/signoff/$$level/report.json \
	    $(call FILL_BOUND_SIGNOFF,$${level})/report.json 2>&1; done > $(FILL_DIR)/drop.txt; cat $(FILL_DIR)/drop.txt
	@test "$$(grep -c '^FILL DROP PASS' $(FILL_DIR)/drop.txt)" = $(words $(LEVELS)) || { echo "FILL DROP FAIL"; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do for level in $(LEVELS); do \
	    echo "$$level $$corner:"; python3 scripts/spef_compare.py build/signoff/$$level.views/parasitics/$$corner.spef \
	        $(call FILL_BOUND_SIGNOFF,$${level})/parasitics/$$corner.spef --worst 5; \
	done; done > $(FILL_DIR)/bound_nets.txt; grep -h "^nets \|^[a-z_]* [a-z0-9_]*:" $(FILL_DIR)/bound_nets.txt

# The bad input: the tile's bound with twenty times its power.
.PHONY: broken-fill-drop
checks-broken: broken-fill-drop
broken-fill-drop:
	@mkdir -p $(BROKEN_DIR)
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['power_mw'] *= 20; \
	    json.dump(report, open(sys.argv[2], 'w'))" $(call FILL_BOUND_SIGNOFF,wfg_tile)/report.json $(BROKEN_DIR)/fill_drop.json
	@python3 scripts/fill_drop.py build/signoff/wfg_tile/report.json $(BROKEN_DIR)/fill_drop.json > $(BROKEN_DIR)/fill-drop.log 2>&1; \
	    if grep -q "FILL DROP FAIL" $(BROKEN_DIR)/fill-drop.log; then echo "fill-drop: failed on its bad input, as it must"; \
	    else echo "fill-drop: passed a bad input"; exit 1; fi
