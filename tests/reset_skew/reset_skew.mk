# Reset skew trials of the top netlist
#
#   make reset-skew          the trials on build/arauca_wfg/synth.v and build/wfg_tile/synth.v
#   make reset-skew-broken   the same on a copy with one held register put back on the core reset
#
# scripts/reset_skew_cells.py lists every register of the top whose reset pin is not tied and
# writes the bench's force and release statements for them into the run's folder, with the names
# of the tied ones. The run passes on RESET_SKEW PASS alone, so a crash, a time-out or a run
# without its verdict fails.

RESET_SKEW_DIR ?= build/reset_skew
RESET_SKEW_BENCH = tests/reset_skew/reset_skew_tb.sv
RESET_SKEW_TIMEOUT_S ?= 1800
RESET_SKEW_SEED ?= 1
RESET_SKEW_TOP ?= build/arauca_wfg/synth.v
RESET_SKEW_TILE ?= build/wfg_tile/synth.v

# reset_skew_run: netlist of the top, folder
define reset_skew_run
@mkdir -p $(2)
python3 scripts/reset_skew_cells.py $(1) --include $(2)/skew_cells.svh --list $(2)/skew_cells.txt
@start=$$(date +%s); status=0; \
timeout $(RESET_SKEW_TIMEOUT_S) $(call simulate,reset_skew_tb,FUNCTIONAL,$(2),$(KIT_CELL_MODELS) $(SRAM_MODELS), \
    $(RESET_SKEW_BENCH) $(1) $(RESET_SKEW_TILE)) +period_ns=$(CORE_PERIOD_NS) +seed=$(RESET_SKEW_SEED) \
    > $(2)/reset_skew.log 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
grep -h '^FAIL' $(2)/reset_skew.log | head -80; grep -h '^case ' $(2)/reset_skew.log; \
verdict=$$(grep -h '^RESET_SKEW \(PASS\|FAIL\)' $(2)/reset_skew.log | tail -1); \
if [ $$status -eq 124 ]; then echo "RESET_SKEW FAIL: time-out after $(RESET_SKEW_TIMEOUT_S) s"; exit 1; fi; \
if [ -z "$$verdict" ]; then tail -20 $(2)/reset_skew.log; echo "RESET_SKEW FAIL: no verdict (exit status $$status, $$seconds s)"; exit 1; fi; \
echo "$$verdict (exit status $$status, $$seconds s)"; \
[ $$status -eq 0 ] && [ "$$verdict" = "RESET_SKEW PASS" ]
endef

.PHONY: reset-skew reset-skew-broken

# The netlists are read as they stand and never synthesized here, so that a netlist from another
# checkout can be tried in place.
reset_skew_inputs = @for netlist in $(1) $(RESET_SKEW_TILE); do \
    [ -f $$netlist ] || { echo "RESET_SKEW FAIL: no netlist $$netlist"; exit 1; }; done

reset-skew: $(RESET_SKEW_BENCH) scripts/reset_skew_cells.py
	$(call reset_skew_inputs,$(RESET_SKEW_TOP))
	$(call reset_skew_run,$(RESET_SKEW_TOP),$(RESET_SKEW_DIR))

# The broken copy puts a held register that has no reset back on the tree of its domain, by
# taking the reset net of a register beside it. It is meant for a netlist in which that register
# has lost its reset, and stops where the register still has one.
RESET_SKEW_BROKEN_DIR = $(RESET_SKEW_DIR)/broken
RESET_SKEW_BROKEN_REGISTER ?= u_apb.bridge_addr[7]
RESET_SKEW_TREE_REGISTER ?= u_apb.bridge_req
RESET_SKEW_BROKEN_TOP = $(RESET_SKEW_BROKEN_DIR)/arauca_wfg.v

reset-skew-broken: $(RESET_SKEW_BENCH) scripts/reset_skew_cells.py
	$(call reset_skew_inputs,$(RESET_SKEW_TOP))
	@mkdir -p $(RESET_SKEW_BROKEN_DIR)
	@tree=$$(grep -F -A4 '\$(RESET_SKEW_TREE_REGISTER)$$' $(RESET_SKEW_TOP) | sed -n 's/.*\.RESET_B(\([^)]*\)).*/\1/p' | head -1); \
	held=$$(grep -F -A4 '\$(RESET_SKEW_BROKEN_REGISTER)$$' $(RESET_SKEW_TOP) | sed -n 's/.*\.RESET_B(\([^)]*\)).*/\1/p' | head -1); \
	[ -n "$$tree" ] && [ -n "$$held" ] || { echo "reset-skew-broken: $(RESET_SKEW_BROKEN_REGISTER) or $(RESET_SKEW_TREE_REGISTER) not found"; exit 1; }; \
	[ "$$held" != "$$tree" ] && grep -q "^  sg13g2_tie[a-z]* $$held\b\|wire $$held;" $(RESET_SKEW_TOP) && \
	    ! grep -q "\.[XYQ]($$held)" $(RESET_SKEW_TOP) || \
	    { echo "reset-skew-broken: $(RESET_SKEW_BROKEN_REGISTER) already has a reset ($$held)"; exit 1; }; \
	sed '/\\$(subst [,\[,$(subst ],\],$(RESET_SKEW_BROKEN_REGISTER)))\$$/,/);/ s/\.RESET_B([^)]*)/.RESET_B('"$$tree"')/' \
	    $(RESET_SKEW_TOP) > $(RESET_SKEW_BROKEN_TOP)
	@! cmp -s $(RESET_SKEW_TOP) $(RESET_SKEW_BROKEN_TOP) || { echo "reset-skew-broken: the edit matched nothing"; exit 1; }
	@if $(MAKE) --no-print-directory reset-skew RESET_SKEW_TOP=$(RESET_SKEW_BROKEN_TOP) RESET_SKEW_DIR=$(RESET_SKEW_BROKEN_DIR) \
	    > $(RESET_SKEW_BROKEN_DIR)/make.log 2>&1; then \
	    tail -5 $(RESET_SKEW_BROKEN_DIR)/make.log; echo "reset-skew-broken: the broken copy passed"; exit 1; fi
	@grep -h '^FAIL\|^RESET_SKEW' $(RESET_SKEW_BROKEN_DIR)/reset_skew.log | head -4
	@echo "reset-skew-broken: the broken copy fails, as it must"
