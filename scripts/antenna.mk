# Stricter antenna check on a level's GDS
#
#   make check-antenna-strict      the kit's antenna deck, made stricter, on the top's final GDS
#                                  (its ECO round's with TOP_ROUND=eco)
#   make broken-antenna-strict     the same check on a small layout that breaks the rule
#
# The kit's deck counts a net as protected as soon as any diffusion (a driver's drain) joins it,
# even where only a higher metal makes that join, so it passes the long lower-metal wires of nets
# that run into a hardened block. The copy made here counts a layer's area only while no
# diffusion is joined up to that layer, and never lets a diode raise the limit. It is made from
# the installed kit at every run and never kept in the project.

ANTENNA_LEVEL ?= arauca_wfg
ANTENNA_DIR ?= build/checks/antenna$(if $(filter eco,$(call round_of,$(ANTENNA_LEVEL))),_eco)
ANTENNA_GDS ?= build/$(ANTENNA_LEVEL)/$(call round_of,$(ANTENNA_LEVEL))_filled.gds
ANTENNA_DEF ?= build/$(ANTENNA_LEVEL)/$(call round_of,$(ANTENNA_LEVEL)).def
ANTENNA_THREADS ?= 2
KIT_RULE_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# A ratio of the kit's limit of 200 may stand up to 220. Every other rule allows no excess.
ANTENNA_LIMIT = 200
ANTENNA_ALLOWED = 220

# stricter deck
# Should an edit not match a later release of the kit's deck, the copy would be that deck
# under another name, so each edit is looked for in the copy.
$(ANTENNA_DIR)/strict_antenna.drc: $(KIT_RULE_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_RULE_DECKS)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new
	@grep -q '{ "d" => diode, var =>' $@.new
	@grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new
	@grep -q "^ *script_dir = '$(KIT_RULE_DECKS)'" $@.new
	@mv $@.new $@

# report database
# The GDS is read as it stands and never rebuilt from here. The run takes ten minutes on the
# top, so it is repeated only when the GDS or the deck differs from those of the last run, as
# recorded by their hashes. The deck names its report relative to the GDS, so every path is
# made absolute. KLayout exits with 0 even where the deck stopped on an error, so its log is
# searched for one.
antenna_run = $(ANTENNA_DIR)/$(ANTENNA_LEVEL)

define run_antenna_deck
set -e; \
test -f $(ANTENNA_GDS) || { echo "ANTENNA FAIL: cannot run: no $(ANTENNA_GDS)"; exit 1; }; \
sha256sum $(ANTENNA_GDS) $(ANTENNA_DIR)/strict_antenna.drc > $(antenna_run).inputs.new; \
if cmp -s $(antenna_run).inputs $(antenna_run).inputs.new && test -f $(antenna_run).lyrdb; then \
    rm $(antenna_run).inputs.new; exit 0; fi; \
rm -f $(antenna_run).lyrdb $(antenna_run).inputs; \
echo "antenna run on $(ANTENNA_GDS) (top $(ANTENNA_LEVEL)), $(ANTENNA_THREADS) threads, started $$(date -Is)" > $(antenna_run).log; \
start=$$(date +%s); \
klayout -b -r $(ANTENNA_DIR)/strict_antenna.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_LEVEL) \
    -rd report=$(abspath $(antenna_run)).lyrdb.new -rd threads=$(ANTENNA_THREADS) \
    -rd log=$(abspath $(antenna_run)).deck.log >> $(antenna_run).log 2>&1 || true; \
if grep -q "^ERROR" $(antenna_run).log || ! test -s $(antenna_run).lyrdb.new; then \
    grep -A3 "^ERROR" $(antenna_run).log || tail -5 $(antenna_run).log; \
    echo "ANTENNA FAIL: the deck did not finish on $(ANTENNA_GDS)"; exit 1; fi; \
echo "finished $$(date -Is) after $$(( ($$(date +%s) - start) / 60 )) minutes" >> $(antenna_run).log; \
mv $(antenna_run).lyrdb.new $(antenna_run).lyrdb; \
mv $(antenna_run).inputs.new $(antenna_run).inputs
endef

antenna_report = $(PYTHON_EXE) scripts/antenna_report.py --limit $(ANTENNA_LIMIT) --allowed $(ANTENNA_ALLOWED)

# Markers are named by the routed DEF of the level and of its blocks.
antenna_blocks = $($(ANTENNA_LEVEL)_BLOCKS)
antenna_names = --def $(ANTENNA_DEF) $(foreach block,$(antenna_blocks),--block $(block) build/$(block)/final.def) \
    --lef $(CELL_LEF) $(foreach macro,$($(ANTENNA_LEVEL)_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
    $(foreach block,$(antenna_blocks),build/$(block)/views/$(block).lef)

.PHONY: check-antenna-strict broken-antenna-strict

check-antenna-strict: $(ANTENNA_DIR)/strict_antenna.drc
	@$(run_antenna_deck)
	@head -1 $(antenna_run).log; tail -1 $(antenna_run).log
	@$(antenna_report) $(antenna_run).lyrdb $(if $(ANTENNA_DEF),$(antenna_names)) --table $(antenna_run).tsv

# bad input
# An inverter whose input runs 600 um on Metal1 before a via joins it to a driver on Metal2,
# which the kit's deck passes for the driver's diffusion, and one at a ratio of 210 that may
# stand. The check must fail on the first and list the second.
broken-antenna-strict:
	@mkdir -p $(BROKEN_DIR)/antenna
	@$(PYTHON_EXE) scripts/antenna_report.py --write-case $(BROKEN_DIR)/antenna/antenna_case.gds --cells $(CELL_GDS)
	@$(call must_fail,$(MAKE) --no-print-directory check-antenna-strict ANTENNA_DIR=$(BROKEN_DIR)/antenna \
	    ANTENNA_LEVEL=antenna_case ANTENNA_GDS=$(BROKEN_DIR)/antenna/antenna_case.gds ANTENNA_DEF=,antenna-strict)
