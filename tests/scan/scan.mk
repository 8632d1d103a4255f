# Scan shift simulation through every chain of a stitched netlist

# The level comes from LEVEL on the command line (make scan-shift LEVEL=arauca_wfg), the
# netlist from SCAN_STAGE (build/LEVEL/SCAN_STAGE.v) and the tile's netlist under the top
# from SCAN_TILE_STAGE. The netlists are not rebuilt here, because LEVEL given on the
# command line would also reach the flow's own stages. With TOP_ROUND=eco the final stage of
# the top is its ECO round (build/arauca_wfg/eco.v).
SCAN_LEVEL = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),wfg_tile)
SCAN_STAGE ?= stitch
SCAN_TILE_STAGE ?= stitch
scan_stage = $(if $(filter final,$(SCAN_STAGE)),$(call round_of,$(SCAN_LEVEL)),$(SCAN_STAGE))
SCAN_DIR = build/scan/$(SCAN_LEVEL)$(if $(filter eco,$(scan_stage)),_eco)
SCAN_BENCH = tests/scan/scan_shift_tb.sv

scan_netlist = build/$(SCAN_LEVEL)/$(scan_stage).v
scan_blocks = $(if $(filter arauca_wfg,$(SCAN_LEVEL)),build/wfg_tile/$(SCAN_TILE_STAGE).v)
scan_defines = $(if $(filter wfg_tile,$(SCAN_LEVEL)),LEVEL_TILE) FUNCTIONAL

# Cell models from the Liberty functions. Their flops update like RTL registers, so bits
# are not lost where a clock gate or clock buffers delay some flops behind others.
SCAN_CELLS = build/scan/cells.v
SCAN_MACRO_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,$(arauca_wfg_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
SCAN_MODELS = $(SCAN_CELLS) tests/models/clock_gate.sv $(SCAN_MACRO_MODELS)

$(SCAN_CELLS): $(CELL_SLOW)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Spare flops that an ECO round's edit list uses are off the chains, and untested in shift.
scan_comma := ,
scan_empty :=
scan_space := $(scan_empty) $(scan_empty)
scan_unchained = $(if $(filter eco,$(scan_stage)),--unchained $(subst $(scan_space),$(scan_comma),$(sort $(shell \
    sed -n 's/^connect \(spare_[0-9]*_sdfrbp[0-9]*\) .*/\1/p' eco/$(SCAN_LEVEL).edits))))

# count the chains and shift through them: netlists, folder
define scan_shift_run
python3 scripts/scan_chains.py --top $(SCAN_LEVEL) --svh $(2)/chains.svh --order $(2)/chains.txt $(scan_unchained) $(1) \
    && $(call simulate,scan_shift_tb,$(scan_defines),$(2),$(SCAN_MODELS),$(SCAN_BENCH) $(1)) > $(2)/shift.log 2>&1
endef

scan_present = for netlist in $(1); do \
    test -f $$netlist || { echo "$$netlist is missing: build the level's placement first"; exit 1; }; done

.PHONY: scan-shift scan-shift-broken

# chains of the level's netlist, through the tiles' own chains at the top
scan-shift: $(SCAN_BENCH) $(SCAN_MODELS) scripts/scan_chains.py
	@$(call scan_present,$(scan_netlist) $(scan_blocks))
	@mkdir -p $(SCAN_DIR)
	@$(call scan_shift_run,$(scan_netlist) $(scan_blocks),$(SCAN_DIR)) || { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	@grep -h "^chain\|^SCAN" $(SCAN_DIR)/shift.log

# The hundredth flops of chains 0 and 1 (at this level) exchange scan inputs, so that each
# chain carries on along the other and ends on the other's output.
SCAN_BROKEN_DIR = $(SCAN_DIR)/broken
scan_link = "$$(awk '$$1 == $(1) && $$2 !~ /\// && ++count == 100 { print $$2 }' $(SCAN_BROKEN_DIR)/chains.txt)"

scan-shift-broken: $(SCAN_BENCH) $(SCAN_MODELS) scripts/scan_chains.py tests/scan/swap_links.py
	@$(call scan_present,$(scan_netlist) $(scan_blocks))
	@mkdir -p $(SCAN_BROKEN_DIR)
	@python3 scripts/scan_chains.py --top $(SCAN_LEVEL) --order $(SCAN_BROKEN_DIR)/chains.txt $(scan_netlist) $(scan_blocks) > /dev/null
	@python3 tests/scan/swap_links.py $(scan_netlist) $(SCAN_BROKEN_DIR)/$(scan_stage).v $(call scan_link,0) $(call scan_link,1)
	@! { $(call scan_shift_run,$(SCAN_BROKEN_DIR)/$(scan_stage).v $(scan_blocks),$(SCAN_BROKEN_DIR)); } \
	    || { echo "the copy with exchanged links passed"; exit 1; }
	@grep -h "^chain\|^SCAN" $(SCAN_BROKEN_DIR)/shift.log
	@grep -q "^SCAN SHIFT FAIL" $(SCAN_BROKEN_DIR)/shift.log
