# Hand-off to chip integration, included by scripts/checks.mk
#
#   make handoff          every hand-off file in HANDOFF_DIR, then check-handoff (with TOP_ROUND=eco,
#                         the top's ECO round in build/handoff_eco)
#   make check-handoff    the abstract, GDS and Liberty against the floorplan, and each SDC read back
#   make broken-handoff   the same check on copies of the views with planted faults, which it must name

# hand-off files
# The instance goes out as its GDS, LEF abstract, Liberty at each corner, netlist with the
# parasitics of each corner, and SDC of each mode. The tiles go out as netlist, parasitics and
# Liberty, which the instance's netlist needs. Parasitics are those of the level's whole
# sign-off run, which must have read this very layout. The top's ECO round goes out with the
# released tiles.
HANDOFF_DIR ?= build/handoff$(if $(eco_round),_eco)
SIGNOFF_OUT_wfg_tile ?= build/signoff/wfg_tile
SIGNOFF_OUT_arauca_wfg ?= build/signoff/$(call round_name,arauca_wfg)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_TOP = arauca_wfg
HANDOFF_BLOCKS = $($(HANDOFF_TOP)_BLOCKS)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = $(CHECK_CORNERS)

handoff_netlist = $(HANDOFF_DIR)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
handoff_liberty = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_FILES = $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef \
    $(foreach level,$(HANDOFF_TOP) $(HANDOFF_BLOCKS),$(call handoff_netlist,$(level)) $(call handoff_liberty,$(level))) \
    $(handoff_sdc)

.PHONY: handoff check-handoff

handoff: $(HANDOFF_FILES)
	@rm -f $(filter-out $(HANDOFF_FILES),$(wildcard $(foreach level,$(HANDOFF_TOP) $(HANDOFF_BLOCKS),$(HANDOFF_DIR)/$(level)/*)))
	@$(foreach level,$(HANDOFF_TOP) $(HANDOFF_BLOCKS),(cd $(HANDOFF_DIR)/$(level) && sha256sum $(notdir $(filter $(HANDOFF_DIR)/$(level)/%,$(HANDOFF_FILES))) > SHA256SUMS) && ) true
	@$(MAKE) --no-print-directory check-handoff

# A copy keeps its date where the content is the same, so that nothing behind it is redone.
define copy
@mkdir -p $(@D)
@cmp -s $(1) $@ || cp $(1) $@
endef

# whole sign-off run of a level
# The run is redone only where it did not read the level's present synthesis netlist, layout
# and GDS, by their hashes in its report, because it takes the better part of an hour.
signoff_inputs = build/$(1)/synth.v build/$(1)/$(call round_of,$(1)).def build/$(1)/$(call round_of,$(1))_filled.gds

define signoff_run_rule
$(SIGNOFF_OUT_$(1))/report.json: $(call signoff_inputs,$(1)) \
    $(foreach block,$($(1)_BLOCKS),$(SIGNOFF_OUT_$(block))/report.json) FORCE
	@current=1; for input in $(call signoff_inputs,$(1)); do \
	    grep -q "\"$$$$input\": \"$$$$(sha256sum $$$$input | cut -c1-64)\"" $$@ 2>/dev/null || current=0; \
	done; \
	if [ $$$$current = 0 ]; then signoff run signoff/$(call round_name,$(1)).toml -j $(THREADS) || test -f $$@; fi
endef
$(foreach level,$(HANDOFF_TOP) $(HANDOFF_BLOCKS),$(eval $(call signoff_run_rule,$(level))))

build/%/final.v: build/%/final.def ;

# netlist, parasitics and Liberty of a level
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).v: build/$(1)/$(call round_of,$(1)).v
	$$(call copy,$$<)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(call round_views,$(1))/$(1)_%.lib
	$$(call copy,$$<)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(SIGNOFF_OUT_$(1))/report.json
	@test -f $(SIGNOFF_OUT_$(1))/parasitics/$$(corner_signoff_$$*).spef \
	    || { echo "HANDOFF FAIL: the sign-off run in $(SIGNOFF_OUT_$(1)) left no parasitics at $$*"; exit 1; }
	$$(call copy,$(SIGNOFF_OUT_$(1))/parasitics/$$(corner_signoff_$$*).spef)
endef
$(foreach level,$(HANDOFF_TOP) $(HANDOFF_BLOCKS),$(eval $(call handoff_level_rules,$(level))))

$(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds: build/$(HANDOFF_TOP)/$(call round_of,$(HANDOFF_TOP))_filled.gds
	$(call copy,$<)

$(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef: $(call round_views,$(HANDOFF_TOP))/$(HANDOFF_TOP).lef
	$(call copy,$<)

# SDC of each mode
# The level's constraints are read on the routed layout with its blocks and macros by their
# abstracts, as the sign-off command reads it, and written out with every variable and helper
# resolved. Each corner's cell, SRAM and tile Liberty comes with that corner's parasitics.
handoff_libs = $(call corner_libs,$(HANDOFF_TOP),$(1)) $(foreach block,$(HANDOFF_BLOCKS),$(HANDOFF_DIR)/$(block)/$(block)_$(1).lib)
handoff_sdc_env = HANDOFF_LEVEL=$(HANDOFF_TOP) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(corner))" \
        HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(corner).spef)
handoff_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$($(HANDOFF_TOP)_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
    $(foreach block,$(HANDOFF_BLOCKS),build/$(block)/views/$(block).lef)

$(handoff_sdc): $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_%.sdc: build/$(HANDOFF_TOP)/$(call round_of,$(HANDOFF_TOP)).def constraints/$(HANDOFF_TOP).sdc \
    scripts/handoff_sdc.tcl $(call handoff_netlist,$(HANDOFF_TOP)) $(foreach block,$(HANDOFF_BLOCKS),$(call handoff_liberty,$(block))) \
    $(handoff_lefs)
	@mkdir -p $(HANDOFF_LOGS)
	@$(handoff_sdc_env) HANDOFF_STEP=write HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_LEFS="$(handoff_lefs)" \
	    HANDOFF_DEF=$< HANDOFF_CONSTRAINTS=constraints/$(HANDOFF_TOP).sdc \
	    openroad -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/write_$*.log 2>&1 \
	    || { rm -f $@; tail -5 $(HANDOFF_LOGS)/write_$*.log; exit 1; }
	@test -s $@ || { echo "HANDOFF FAIL: no $@"; exit 1; }
	@grep "^HANDOFF SDC" $(HANDOFF_LOGS)/write_$*.log

# checks of the hand-off
# The abstract must give every pin on its planned edge and layer, obstruct Metal1 to TopMetal1,
# carry the supplies on TopMetal1 and hold nothing on TopMetal2. The GDS must hold every tile and
# SRAM as drawn, and each Liberty view the abstract's pins, supplies and area, with an arc on
# every port that some mode times. Each SDC must read back without a warning, but for the
# timer's STA-1551 on each SRAM's A_BIST_EN: that pin has no check arc in the SRAM Liberty, so the
# timer names it no valid endpoint for its set_max_delay and set_min_delay, and then times it as an
# internal path endpoint all the same (plan, section Memory test).
HANDOFF_SDC_EXPECTED = Warning 1551: .*'[^']*/A_BIST_EN' is not a valid endpoint\.$$

check-handoff:
	@mkdir -p $(HANDOFF_LOGS)
	@python3 scripts/lef_abstract.py $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef --top $(HANDOFF_TOP) \
	    --settings flow/$(HANDOFF_TOP)/settings.tcl --obstruction-layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 \
	    --supply-layer TopMetal1 --forbidden-layers TopMetal2 TopVia2 \
	    --gds $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds --gds-sources $(CELL_GDS) \
	        $(foreach macro,$($(HANDOFF_TOP)_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
	        $(foreach block,$(HANDOFF_BLOCKS),build/$(block)/final_filled.gds) \
	    --liberty $(call handoff_liberty,$(HANDOFF_TOP)) --sdc $(handoff_sdc) \
	    --netlist $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).v > $(HANDOFF_LOGS)/views.log 2>&1; \
	    grep -v "PASS$$" $(HANDOFF_LOGS)/views.log || true
	@$(foreach mode,$(HANDOFF_MODES),$(handoff_sdc_env) HANDOFF_STEP=read HANDOFF_MODE=$(mode) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(mode).sdc \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).v \
	    sta -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/read_$(mode).log 2>&1 & ) wait
	@for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_LOGS)/read_$$mode.log; \
	    read=$$(sed -n '/^HANDOFF READ START/,/^HANDOFF READ END/p' $$log); \
	    expected=$$(echo "$$read" | grep -c "$(HANDOFF_SDC_EXPECTED)"); \
	    warnings=$$(echo "$$read" | grep -i "warning\|error" | grep -vc "$(HANDOFF_SDC_EXPECTED)"); \
	    if ! grep -q "^HANDOFF READ END" $$log; then echo "HANDOFF SDC FAIL $$mode: the read did not finish"; \
	    elif [ $$warnings != 0 ]; then echo "HANDOFF SDC FAIL $$mode: $$warnings warnings on reading it back"; \
	    else echo "HANDOFF SDC PASS $$mode: read back without a warning but $$expected on A_BIST_EN pins"; fi \
	    > $(HANDOFF_LOGS)/read_$$mode.txt; \
	    grep "^$(HANDOFF_TOP) $$mode" $$log || true; \
	done
	@$(call verdict,HANDOFF,$(HANDOFF_LOGS)/views.log $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/read_$(mode).txt),^HANDOFF \(VIEWS\|SDC\))

# bad inputs
# Copies of the hand-off views with one fault of each kind planted: an east pin pulled 1 um off
# its edge, a TopMetal2 shape on VDD, no Metal2 obstruction, sync_in_strobe without its setup
# and hold arcs, and the tiles' cell without its own wiring in the GDS. The check must name
# every one.
HANDOFF_BROKEN_DIR = $(BROKEN_DIR)/handoff
handoff_planted = "sync_out_time\[5\] has a shape that does not reach the east edge" "supply pin VDD has shapes on TopMetal1, TopMetal2" \
    "no obstruction on Metal2" "no setup arc on sync_in_strobe" "no hold arc on sync_in_strobe" "wfg_tile differs from its drawing"

.PHONY: broken-handoff
broken-handoff:
	@mkdir -p $(HANDOFF_BROKEN_DIR)
	@awk '/^  PIN sync_out_time\[5\]$$/ { pin = 1 } /^  END sync_out_time\[5\]$$/ { pin = 0 } \
	    pin && $$1 == "RECT" { $$2 -= 1; $$4 -= 1; $$0 = "        " $$0 } \
	    /^  PIN VDD$$/ { supply = 1 } supply && $$1 == "PORT" { print; print "      LAYER TopMetal2 ;"; print "        RECT  0 0 10 10 ;"; supply = 0; next } \
	    $$1 == "LAYER" && $$2 == "Metal2" && obstruction { skip = 1; next } skip && $$1 == "RECT" { skip = 0; next } \
	    /^  OBS/ { obstruction = 1 } { print }' $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef > $(HANDOFF_BROKEN_DIR)/$(HANDOFF_TOP).lef
	@awk '/pin\("sync_in_strobe"\)/ { pin = 1 } pin && /timing_type : (setup|hold)_rising/ { sub(/(setup|hold)_rising/, "min_pulse_width") } \
	    pin && /^    }/ { pin = 0 } { print }' $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_slow.lib > $(HANDOFF_BROKEN_DIR)/$(HANDOFF_TOP)_slow.lib
	@$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds'); \
	    tile = layout.cell('$(firstword $(HANDOFF_BLOCKS))'); tile.prune_subcells(); tile.clear_shapes(); layout.write('$(HANDOFF_BROKEN_DIR)/$(HANDOFF_TOP).gds')"
	@python3 scripts/lef_abstract.py $(HANDOFF_BROKEN_DIR)/$(HANDOFF_TOP).lef --top $(HANDOFF_TOP) \
	    --settings flow/$(HANDOFF_TOP)/settings.tcl --obstruction-layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 \
	    --supply-layer TopMetal1 --forbidden-layers TopMetal2 TopVia2 \
	    --gds $(HANDOFF_BROKEN_DIR)/$(HANDOFF_TOP).gds --gds-sources $(foreach block,$(HANDOFF_BLOCKS),build/$(block)/final_filled.gds) \
	    --liberty $(HANDOFF_BROKEN_DIR)/$(HANDOFF_TOP)_slow.lib --sdc $(handoff_sdc) \
	    --netlist $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).v > $(BROKEN_DIR)/handoff.log 2>&1 && { echo "handoff: passed a bad input"; exit 1; } || true
	@missed=0; for fault in $(handoff_planted); do \
	    grep -q "FAIL $$fault" $(BROKEN_DIR)/handoff.log || { echo "handoff: missed the planted fault '$$fault'"; missed=1; }; \
	done; \
	grep "FAIL" $(BROKEN_DIR)/handoff.log | cut -c1-160; \
	if [ $$missed = 1 ]; then exit 1; fi; echo "handoff: failed on each planted fault, as it must"
