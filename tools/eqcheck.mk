# Equivalence of each level's last netlist with its RTL
#
#   make wfg_tile-eqcheck         the tile's netlist after scan stitching against its RTL
#   make arauca_wfg-eqcheck       the top's synthesized netlist, tiles and SRAMs compared at their pins
#   make wfg_tile-eqcheck-swap    the same check on a copy with one gate swapped, which must fail
#
# Files outside tools/ call the check LEVEL-equiv, which is the same target.

# levels, their last netlist, the target that writes it, and their clocks
EQUIV_LEVELS = wfg_tile arauca_wfg

wfg_tile_EQUIV_NETLIST = build/wfg_tile/stitch.v
wfg_tile_EQUIV_AFTER = build/wfg_tile/stitch.def
wfg_tile_CLOCKS = clk_core

arauca_wfg_EQUIV_NETLIST = build/arauca_wfg/synth.v
arauca_wfg_EQUIV_AFTER = build/arauca_wfg/synth.v
arauca_wfg_CLOCKS = clk_core clk_apb

# The chains are stitched in the netlist and tied low in the RTL, so the scan outputs are taken
# off both sides and the scan enable is held low. scan_in and scan_mode stay free.
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_CONSTANTS = {scan_en: 0}

EQUIV_BUDGET_S ?= 900

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))]

# equiv_inputs: level, netlist, folder
# Two clocks need the control rule off, which leaves glitches and crossings to sign-off.
# The checker refuses paths through a symbolic link and inputs in its working folder, so it
# runs in the real folder and reads everything from in/ below it.
define equiv_inputs
rm -rf $(3)
mkdir -p $(3)/in
$(call logged,$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(BLOCKS)) \
    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(THREADS) \
    --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(RTL),$(3)/ref.log)
python3 scripts/netlist_drop_ports.py $(2) $(3)/in/net.v --top $(1) $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS))
cp -r build/$(1)/stages $(3)/in/stages
@printf '%s\n' \
    'input_paths:' \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    'verilog_design1_top: $(1)' \
    'verilog_design2_top: $(1)' \
    "liberty_files: $(call equiv_list,$(SLOW_LIBS))" \
    'mode: replace' \
    'golden_x: free' \
    'coarse_cells: true' \
    "clock: $(call equiv_list,$($(1)_CLOCKS))" \
    '$(if $(word 2,$($(1)_CLOCKS)),control_rule: off)' \
    'constants: $(EQUIV_CONSTANTS)' \
    "hints: ['in/stages']" \
    'threads: $(THREADS)' \
    'budget_wall_s: $(EQUIV_BUDGET_S)' \
    'report_json: report.json' \
    'log_file: check.log' \
    | grep . > $(3)/job.yaml
endef

# equiv_run: folder; exits as the checker does (0 equivalent, 1 not, 2 no answer, more for a refused job)
equiv_run = cd "$$(realpath $(1))" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h "Verdict\|diagnosis\|Found difference for" run.log | cut -c 1-400; exit $$status; }

.PHONY: $(foreach level,$(EQUIV_LEVELS),$(level)-equiv $(level)-eqcheck $(level)-eqcheck-swap)

$(addsuffix -equiv,$(EQUIV_LEVELS)): %-equiv: $$($$*_EQUIV_AFTER) $$($$*_RTL) scripts/netlist_drop_ports.py
	$(call equiv_inputs,$*,$($*_EQUIV_NETLIST),build/$*/equiv)
	$(call equiv_run,build/$*/equiv)

$(addsuffix -eqcheck,$(EQUIV_LEVELS)): %-eqcheck: %-equiv

# A nand swapped for a nor must end as a difference (exit 1), not as a pass or no answer.
$(addsuffix -eqcheck-swap,$(EQUIV_LEVELS)): %-eqcheck-swap: $$($$*_EQUIV_AFTER) $$($$*_RTL) scripts/netlist_drop_ports.py
	$(call equiv_inputs,$*,$($*_EQUIV_NETLIST),build/$*/equiv_swap)
	grep -q ' sg13g2_nand2_1 ' build/$*/equiv_swap/in/net.v
	sed -i '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' build/$*/equiv_swap/in/net.v
	status=0; ( $(call equiv_run,build/$*/equiv_swap) ) || status=$$?; \
	    echo "exit $$status with one gate swapped"; test $$status -eq 1
