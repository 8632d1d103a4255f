# Four-state reset check of both levels

XRESET_DIR = build/xreset
XRESET_BENCH = tests/xreset/xreset_tb.sv

KIT_CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
# The testbench's own SRAM models behave as the kit's functional ones, and also plant faults and
# check the BIST port of every macro (tb/README.rst, Memory test).
SRAM_MODELS = $(foreach macro,$(arauca_wfg_MACROS),tb/sram/$(macro).sv)
XRESET_MODELS = $(KIT_CELL_MODELS) $(SRAM_MODELS)

# one run: name, defines, sources
define xreset_run
	@mkdir -p $(XRESET_DIR)
	@$(call logged,$(call simulate,xreset_tb,FUNCTIONAL $(2),,$(XRESET_MODELS),$(XRESET_BENCH) $(3)) +period_ns=$(CORE_PERIOD_NS),$(XRESET_DIR)/$(1).log)
	@echo "$(1): $$(grep -h '^XRESET' $(XRESET_DIR)/$(1).log)"
endef

.PHONY: xreset xreset-netlist xreset-broken

# With TOP_ROUND=eco the top's layout is its ECO round, with the released tile.
xreset_top = $(call round_name,arauca_wfg)
xreset_top_rtl = $(arauca_wfg_RTL)

# RTL of the tile and of the top
xreset: $(XRESET_BENCH) $(wfg_tile_RTL) $(xreset_top_rtl)
	$(call xreset_run,tile_rtl,LEVEL_TILE,$(wfg_tile_RTL))
	$(call xreset_run,top_rtl,,$(xreset_top_rtl))

# synthesized and stitched netlists
# The top's stitched netlist is taken once its flow has written it, and is not rebuilt here.
XRESET_TOP_STITCH = $(wildcard build/arauca_wfg/stitch.v)

xreset-netlist: $(XRESET_BENCH) build/wfg_tile/synth.v build/wfg_tile/stitch.odb build/arauca_wfg/synth.v \
    $(if $(eco_round),build/arauca_wfg/eco.v build/wfg_tile/final.v)
	$(call xreset_run,tile_synth,LEVEL_TILE,build/wfg_tile/synth.v)
	$(call xreset_run,tile_stitch,LEVEL_TILE,build/wfg_tile/stitch.v)
	$(call xreset_run,top_synth,,build/arauca_wfg/synth.v build/wfg_tile/synth.v)
	$(if $(eco_round),,$(if $(XRESET_TOP_STITCH),$(call xreset_run,top_stitch,,$(XRESET_TOP_STITCH) build/wfg_tile/stitch.v)))
	$(if $(eco_round),$(call xreset_run,top_eco_layout,,build/arauca_wfg/eco.v build/wfg_tile/final.v))

# The copy of the tile loses the reset of its valid chain, so smp_valid must show unknown.
XRESET_BROKEN = $(XRESET_DIR)/broken/wfg_tile.sv

$(XRESET_BROKEN): rtl/wfg_tile.sv
	@mkdir -p $(@D)
	sed "/valid_at <= '0;/d" $< > $@
	@! cmp -s $< $@ || { echo "$@: the edit matched nothing"; exit 1; }

xreset-broken: $(XRESET_BENCH) $(XRESET_BROKEN)
	@mkdir -p $(XRESET_DIR)
	@! $(call simulate,xreset_tb,LEVEL_TILE,,$(XRESET_MODELS),$(XRESET_BENCH) $(filter-out rtl/wfg_tile.sv,$(wfg_tile_RTL)) $(XRESET_BROKEN)) \
	    +period_ns=$(CORE_PERIOD_NS) > $(XRESET_DIR)/tile_broken.log 2>&1 || { tail -20 $(XRESET_DIR)/tile_broken.log; echo "the broken copy passed"; exit 1; }
	@grep -q "smp_valid.*unknown" $(XRESET_DIR)/tile_broken.log || { tail -20 $(XRESET_DIR)/tile_broken.log; exit 1; }
	@grep -h "smp_valid" $(XRESET_DIR)/tile_broken.log | head -3
	@echo "tile_broken: $$(grep -h '^XRESET' $(XRESET_DIR)/tile_broken.log), as it must"
