# Checks of every landing, included by the Makefile
#
#   make ci           every step below in order, stopping at the first failure
#   make ci-STEP      one step alone
#
# Each step's result and time go to build/ci/steps.txt.

CI_DIR = build/ci

CI_STEPS = model signoff-top signoff-tile fourstate mutant-proofs tile-place tile-floorplan tile-equiv \
    early-tile early-top reset-skew $(if $(wildcard tests/array/array.mk),array)

# The mutants run takes every core. The other runs take THREADS.
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_TILE_CHECKS = lock,design,bench,coverage,mutants

# signoff_run: folder, configuration, options. The sign-off command's own exit status decides:
# PASS, PARTIAL and OPEN (every miss listed in signoff/pending) pass, FAIL and ERROR fail.
signoff_run = rm -rf $(CI_DIR)/$(1) && mkdir -p $(CI_DIR) && \
    signoff run signoff/$(2).toml $(3) --out $(CI_DIR)/$(1)

.PHONY: ci ci-steps ci-tools $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.txt
	@for step in $(CI_STEPS); do \
	    echo "==== ci: $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step; then result=passed; else result=failed; fi; \
	    echo "$$step $$result $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/steps.txt; \
	    [ $$result = passed ] || break; \
	done
	@echo "==== ci: steps"
	@cat $(CI_DIR)/steps.txt
	@! grep -q ' failed ' $(CI_DIR)/steps.txt

ci-steps:
	@echo $(CI_STEPS)

ci-tools:
	@echo signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) verilator openroad klayout python3 make tclsh sby yosys z3

# reference model
ci-model:
	python3 -m pytest -q tests/test_model.py

# bench, coverage and mutants on the RTL
ci-signoff-top:
	$(call signoff_run,signoff_top,arauca_wfg,--only $(CI_FUNCTION_CHECKS))

ci-signoff-tile:
	$(call signoff_run,signoff_tile,wfg_tile,-j $(THREADS) --only $(CI_TILE_CHECKS))

# the whole top bench in four states, and its run with an unknown sample, which must fail
ci-fourstate:
	$(MAKE) --no-print-directory -j $(THREADS) fourstate
	$(MAKE) --no-print-directory fourstate-broken

# proofs of the mutants that no port sees, and each proof's miter failing with the reset taken
# straight from the port
ci-mutant-proofs:
	$(MAKE) --no-print-directory -j 4 mutant-proofs mutant-proofs-seen

# tile through global placement and scan stitching
# The stages stop on gaps in the constraints and on cells without supply.
ci-tile-place:
	$(MAKE) --no-print-directory wfg_tile-place

ci-tile-floorplan:
	$(MAKE) --no-print-directory wfg_tile-check

ci-tile-equiv:
	$(MAKE) --no-print-directory wfg_tile-equiv

# constraints on the placed tile, and on the top as far as its flow goes
CI_TILE_EARLY = build/wfg_tile/stitch.def
CI_TOP_EARLY = build/arauca_wfg/synth.v

ci-early-tile: $(CI_TILE_EARLY)
	$(call signoff_run,early_tile,wfg_tile,-j $(THREADS) --early $(CI_TILE_EARLY))

ci-early-top: $(CI_TOP_EARLY)
	$(call signoff_run,early_top,arauca_wfg,-j $(THREADS) --early $(CI_TOP_EARLY))

# reset skew trials of the synthesized top, and of its copy with a held register put back on
# the reset, which must fail
ci-reset-skew: build/arauca_wfg/synth.v build/wfg_tile/synth.v
	$(MAKE) --no-print-directory -j 2 reset-skew reset-skew-broken

ci-top-equiv:
	$(MAKE) --no-print-directory arauca_wfg-equiv

ci-array:
	$(MAKE) --no-print-directory test-array
