# Four-state runs of the top bench
#
#   make fourstate              every run below, then one verdict
#   make fourstate-NAME         one run: a run of design.json or a case of MUTANT_BENCH_CASES
#   make fourstate-broken       a short run with an unknown forced onto smp0_i, which must fail
#
# Each run plays tests/cases/NAME in the simulator with the kit's cell models, the testbench's SRAM
# models and +fourstate, under which the bench counts every unknown output into its verdict. A run
# passes on BENCH PASS alone, so one that crashes, times out or ends without a verdict fails.

FOURSTATE_DIR ?= build/fourstate
FOURSTATE_TIMEOUT_S ?= 1200
FOURSTATE_BROKEN_CASE = learn_jump

FOURSTATE_DESIGN_RUNS := $(shell python3 -c 'import json; print(" ".join(arg[6:] for arg in \
    json.load(open("design.json"))["bench"]["plusargs"] if arg.startswith("+test=")))')
FOURSTATE_RUNS = $(FOURSTATE_DESIGN_RUNS) $(filter-out $(FOURSTATE_DESIGN_RUNS),$(MUTANT_BENCH_CASES))

fourstate_sources = $(arauca_wfg_RTL) tb/arauca_wfg_tb.sv

# fourstate_run: case, defines, log
# Leaves the simulator's exit status in status and the run's length in seconds.
define fourstate_run
mkdir -p $(FOURSTATE_DIR); \
start=$$(date +%s.%N); \
status=0; \
timeout $(FOURSTATE_TIMEOUT_S) $(call simulate,arauca_wfg_tb,FUNCTIONAL $(2),,$(KIT_CELL_MODELS) $(SRAM_MODELS), \
    $(fourstate_sources)) +test=$(1) +period_ns=$(CORE_PERIOD_NS) +fourstate > $(3) 2>&1 || status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }")
endef

# fourstate_result: case, log; prints the run's line
# The count of unknown outputs shows that the bench took +fourstate.
define fourstate_result
unknown=$$(sed -n 's/^test $(1): \([0-9]*\) unknown outputs$$/\1/p' $(2)); \
mismatches=$$(sed -n 's/^test $(1): \([0-9]*\) mismatches$$/\1/p' $(2)); \
first=$$(grep -m 1 '^UNKNOWN cycle' $(2) | cut -d ' ' -f 2-); \
if [ $$status -eq 124 ]; then \
    echo "$(1): FAIL, time-out after $(FOURSTATE_TIMEOUT_S) s"; \
elif [ -z "$$unknown" ] || ! grep -q '^BENCH \(PASS\|FAIL\)$$' $(2); then \
    echo "$(1): FAIL, no verdict (exit status $$status, $$seconds s)"; \
elif [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(2); then \
    echo "$(1): PASS, 0 unknown outputs ($$seconds s)"; \
else \
    echo "$(1): FAIL, $$unknown unknown outputs$${first:+, first $$first}, $$mismatches mismatches, exit status $$status ($$seconds s)"; \
fi
endef

.PHONY: fourstate fourstate-broken $(addprefix fourstate-,$(FOURSTATE_RUNS))

$(FOURSTATE_DIR)/%.result: tests/cases/%.stim tests/cases/%.exp $(fourstate_sources) FORCE
	@$(call fourstate_run,$*,,$(FOURSTATE_DIR)/$*.log); \
	$(call fourstate_result,$*,$(FOURSTATE_DIR)/$*.log) > $@

$(addprefix fourstate-,$(FOURSTATE_RUNS)): fourstate-%: $(FOURSTATE_DIR)/%.result
	@cat $<
	@grep -q ': PASS' $<

# Every run goes to its end, so that make -j runs them side by side.
fourstate: $(foreach run,$(FOURSTATE_RUNS),$(FOURSTATE_DIR)/$(run).result)
	@test -n "$(FOURSTATE_DESIGN_RUNS)" || { echo "FOUR STATE FAIL: no runs read from design.json"; exit 1; }
	@failed=; \
	for run in $(FOURSTATE_RUNS); do \
	    cat $(FOURSTATE_DIR)/$$run.result; \
	    grep -q ': PASS' $(FOURSTATE_DIR)/$$run.result || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "FOUR STATE PASS"; else echo "FOUR STATE FAIL:$$failed"; exit 1; fi

# The bench's FOURSTATE_BROKEN forces smp0_i unknown for one cycle while smp0_valid is high. The
# target passes only when the run fails on that unknown.
fourstate-broken: tests/cases/$(FOURSTATE_BROKEN_CASE).stim tests/cases/$(FOURSTATE_BROKEN_CASE).exp $(fourstate_sources)
	@$(call fourstate_run,$(FOURSTATE_BROKEN_CASE),FOURSTATE_BROKEN,$(FOURSTATE_DIR)/broken.log); \
	line=$$($(call fourstate_result,$(FOURSTATE_BROKEN_CASE),$(FOURSTATE_DIR)/broken.log)); \
	echo "broken $$line"; \
	case "$$line" in \
	    *": FAIL, "*" unknown outputs, first cycle "*" signal smp0_i,"*) echo "fourstate-broken: the forced unknown failed the run, as it must";; \
	    *) echo "fourstate-broken: the forced unknown on smp0_i was not reported"; exit 1;; \
	esac
