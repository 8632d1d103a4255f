# Answers to sign-off mutants outside the sign-off run: SBY proofs, and vector sets of the top
# bench that are not runs of design.json
#
#   make mutant-proofs           every proof below, one after the other
#   make mutant-proof-NAME       one proof, in build/mutant_proofs/NAME
#   make mutant-proofs-seen      each miter without the assumption that hides its mutant, which
#                                must fail
#   make mutant-proof-seen-NAME  one of them
#   make bench-NAME              the top bench on tests/cases/NAME in the simulator, at design.json's
#                                clk_core period
#   make bench-learn_jump-mutant learn_jump on the mutant that it kills, which must fail
#   make bench-spec-clock-NAME   the top bench on scenario NAME at the specification's 137.5 MHz
#
# tb/mutants/mutate.py writes the mutated module under its own name, and the miter beside it holds
# the mutant and the original. What each miter asserts and assumes is in tb/README.rst.

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_TIMEOUT_S ?= 1800

# folder that holds the rtl/ and tb/mutants/ read by the proofs
MUTANT_RTL_ROOT ?= .
mutant_rtl = $(patsubst tb/mutants/%,$(MUTANT_RTL_ROOT)/tb/mutants/%,$(patsubst rtl/%,$(MUTANT_RTL_ROOT)/rtl/%,$(1)))

MUTANT_PROOF_NAMES = learner_write_pending_reset sequencer_want_first_reset learner_held_q6_hold \
    learner_element_load mbist_address_idle

# miter, mutated module, other sources
learner_write_pending_reset_MITER = miter_learner_reset
learner_write_pending_reset_MUTATED = rtl/wfg_learner.sv
learner_write_pending_reset_SBY_FILES = rtl/wfg_pkg.sv tests/models/clock_gate.sv rtl/wfg_clock_gate.sv \
    rtl/wfg_reset_sync.sv rtl/wfg_table_port.sv

sequencer_want_first_reset_MITER = miter_sequencer_reset
sequencer_want_first_reset_MUTATED = rtl/wfg_sequencer.sv
sequencer_want_first_reset_SBY_FILES = $(learner_write_pending_reset_SBY_FILES)

# The held_q miter makes the clock toggle at every solver step, so that its induction spans four
# cycles. The register on the solver's step that this takes is read by Yosys's own Verilog front end.
learner_held_q6_hold_MITER = miter_learner_held
learner_held_q6_hold_MUTATED = rtl/wfg_learner.sv
learner_held_q6_hold_SBY_FILES = $(learner_write_pending_reset_SBY_FILES)
learner_held_q6_hold_VERILOG = tb/mutants/formal_past_step.v
learner_held_q6_hold_DEPTH = 8
learner_held_q6_hold_SEEN = FREE_LOOPBACK=1 FREE_CAPTURE=1
learner_held_q6_hold_SEEN_DEPTH = 60

learner_element_load_MITER = miter_learner_element
learner_element_load_MUTATED = rtl/wfg_learner.sv
learner_element_load_SBY_FILES = $(learner_write_pending_reset_SBY_FILES)
learner_element_load_SEEN = FREE_STARTS=1

# The memory test controller and its seven collars, with the clock toggling at every step as above.
mbist_address_idle_MITER = miter_mbist_address
mbist_address_idle_MUTATED = rtl/wfg_mbist.sv
mbist_address_idle_SBY_FILES = tests/models/clock_gate.sv rtl/wfg_clock_gate.sv rtl/wfg_reset_sync.sv \
    rtl/wfg_mbist_collar.sv
mbist_address_idle_VERILOG = tb/mutants/formal_past_step.v
mbist_address_idle_SEEN = IDLE_PINS=1

mutant_copy = $(basename $(notdir $($(1)_MUTATED)))_mutant.sv
mutant_sources = $(notdir $($(1)_SBY_FILES) $($(1)_MUTATED)) $(call mutant_copy,$(1)) $($(1)_MITER).sv

# depths in solver steps, and the parameters of the seen tasks, one task each
mutant_depth = $(or $($(1)_DEPTH),4)
mutant_seen_depth = $(or $($(1)_SEEN_DEPTH),40)
mutant_seen = $(or $($(1)_SEEN),SCAN_MODE=1)
mutant_seen_task = seen_$(firstword $(subst =, ,$(1)))

# mutant_sby: name, folder
# The proof task is a k-induction on z3. A seen task must find its counterexample by bounded
# search alone, so it gets the greater depth. The mutants name their files as rtl/NAME, so they are
# written from the folder that holds the rtl/ read.
define mutant_sby
rm -rf $(2)
mkdir -p $(2)
cd $(MUTANT_RTL_ROOT) && python3 $(abspath tb/mutants/mutate.py) $(1) $($(1)_MUTATED) --out $(abspath $(2))/mutated --suffix _mutant
@printf '%s\n' \
    '[tasks]' 'proof' $(foreach parameter,$(call mutant_seen,$(1)),'$(call mutant_seen_task,$(parameter)) seen') '' \
    '[options]' 'proof: mode prove' 'seen: mode bmc' 'multiclock on' 'proof: depth $(call mutant_depth,$(1))' \
    'seen: depth $(call mutant_seen_depth,$(1))' 'timeout $(MUTANT_PROOF_TIMEOUT_S)' 'seen: expect fail' '' \
    '[engines]' 'smtbmc z3' '' \
    '[script]' \
    $(foreach file,$($(1)_VERILOG),'read_verilog -formal $(notdir $(file))') \
    'proof: read_slang $(call mutant_sources,$(1)) --top $($(1)_MITER)' \
    $(foreach parameter,$(call mutant_seen,$(1)),'$(call mutant_seen_task,$(parameter)): read_slang $(call mutant_sources,$(1)) --top $($(1)_MITER) -G $(parameter)') \
    'prep -top $($(1)_MITER)' '' \
    '[files]' \
    $(foreach file,$(call mutant_rtl,$($(1)_VERILOG) $($(1)_SBY_FILES) $($(1)_MUTATED) tb/mutants/$($(1)_MITER).sv),'$(abspath $(file))') \
    '$(call mutant_copy,$(1)) $(abspath $(2))/mutated/$(notdir $($(1)_MUTATED))' \
    > $(2)/proof.sby
endef

# every seen task of one miter, each a recipe line of its own
define mutant_seen_runs
$(foreach parameter,$(call mutant_seen,$(1)),$(call mutant_sby_run,$(1),$(2),$(call mutant_seen_task,$(parameter)),FAIL)
)
endef

# mutant_sby_run: name, folder, task, verdict that it must reach
mutant_sby_run = cd $(2) && { sby -f proof.sby $(3) > $(3).log 2>&1; status=$$?; \
    grep -h "summary: *\(engine\|successful\|failed\)\|DONE" $(3).log | cut -c 1-200; \
    echo "$(1) $(3): exit $$status"; test $$status -eq 0 && grep -q "DONE ($(4)" $(3).log; }

.PHONY: mutant-proofs mutant-proofs-seen $(addprefix mutant-proof-,$(MUTANT_PROOF_NAMES))
.PHONY: $(addprefix mutant-proof-seen-,$(MUTANT_PROOF_NAMES))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOF_NAMES))

$(addprefix mutant-proof-,$(MUTANT_PROOF_NAMES)): mutant-proof-%:
	$(call mutant_sby,$*,$(MUTANT_PROOF_DIR)/$*)
	$(call mutant_sby_run,$*,$(MUTANT_PROOF_DIR)/$*,proof,PASS)

# Without the synchronizer, a reset shorter than a clock period leaves the mutated register set
# after it, and the mutant then differs from the original. The learner's other two miters fail
# without their rules on pairs, capture and pulse starts, and the memory test's when it also
# compares the macros' address, data and mask pins in idle cycles.
mutant-proofs-seen: $(addprefix mutant-proof-seen-,$(MUTANT_PROOF_NAMES))

$(addprefix mutant-proof-seen-,$(MUTANT_PROOF_NAMES)): mutant-proof-seen-%:
	$(call mutant_sby,$*,$(MUTANT_PROOF_DIR)/seen/$*)
	$(call mutant_seen_runs,$*,$(MUTANT_PROOF_DIR)/seen/$*)

# vector sets of the jump cases, each also a run of the top bench in the simulator
MUTANT_BENCH_CASES = learn_jump learn_jump_pair learn_jump_one learn_jump_ahead3 learn_jump_back3 learn_jump_ahead5 learn_jump_back5 learn_jump_first learn_jump_last learn_jump_reread learn_jump_early learn_jump_late learn_jump_skip \
    learn_jump_reset learn_jump_twice learn_jump_short learn_jump_idle learn_jump_part learn_jump_write \
    learn_jump_capture learn_jump_held learn_jump_over learn_jumps

.PHONY: $(addprefix bench-,$(MUTANT_BENCH_CASES)) bench-learn_jump-mutant

$(addprefix bench-,$(MUTANT_BENCH_CASES)): bench-%: tests/cases/%.stim tests/cases/%.exp
	@mkdir -p $(MUTANT_PROOF_DIR)
	$(call simulate,arauca_wfg_tb,FUNCTIONAL,,$(KIT_CELL_MODELS) $(SRAM_MODELS), \
	    $(arauca_wfg_RTL) tb/arauca_wfg_tb.sv) +test=$* +period_ns=$(CORE_PERIOD_NS) > $(MUTANT_PROOF_DIR)/bench-$*.log 2>&1
	@grep -h "MISMATCH\|^test\|BENCH" $(MUTANT_PROOF_DIR)/bench-$*.log | head -12
	@grep -q "^BENCH PASS" $(MUTANT_PROOF_DIR)/bench-$*.log

# pair_ready inverted as the load condition of error_re_negated
bench-learn_jump-mutant: tests/cases/learn_jump.stim tests/cases/learn_jump.exp
	@mkdir -p $(MUTANT_PROOF_DIR)
	python3 tb/mutants/mutate.py learner_negated_error_load rtl/wfg_learner.sv --out $(MUTANT_PROOF_DIR)/learn_jump_mutant
	$(call simulate,arauca_wfg_tb,FUNCTIONAL,,$(KIT_CELL_MODELS) $(SRAM_MODELS), \
	    $(filter-out rtl/wfg_learner.sv,$(arauca_wfg_RTL)) $(MUTANT_PROOF_DIR)/learn_jump_mutant/wfg_learner.sv \
	    tb/arauca_wfg_tb.sv) +test=learn_jump +period_ns=$(CORE_PERIOD_NS) > $(MUTANT_PROOF_DIR)/bench-learn_jump-mutant.log 2>&1
	@grep -h "MISMATCH\|^test\|BENCH" $(MUTANT_PROOF_DIR)/bench-learn_jump-mutant.log | head -12
	@grep -q "^BENCH FAIL" $(MUTANT_PROOF_DIR)/bench-learn_jump-mutant.log

# The vectors in tests/cases follow design.json's clk_core period. A run at the specification's
# period gets vectors that the model makes for it, in the run's own folder.
SPEC_CORE_PERIOD_NS = 7.2727
SPEC_CLOCK_DIR = $(MUTANT_PROOF_DIR)/spec_clock

bench-spec-clock-%:
	rm -rf $(SPEC_CLOCK_DIR)/$*
	mkdir -p $(SPEC_CLOCK_DIR)/$*/tests/cases
	CORE_PERIOD_NS=$(SPEC_CORE_PERIOD_NS) python3 model/gen_vectors.py --quiet --out $(SPEC_CLOCK_DIR)/$*/tests/cases $*
	cd $(SPEC_CLOCK_DIR)/$* && $(call simulate,arauca_wfg_tb,FUNCTIONAL,,$(abspath $(KIT_CELL_MODELS) $(SRAM_MODELS)), \
	    $(abspath $(arauca_wfg_RTL) tb/arauca_wfg_tb.sv)) +test=$* +period_ns=$(SPEC_CORE_PERIOD_NS) > bench.log 2>&1
	@grep -h "MISMATCH\|^test\|BENCH" $(SPEC_CLOCK_DIR)/$*/bench.log | head -12
	@grep -q "^BENCH PASS" $(SPEC_CLOCK_DIR)/$*/bench.log
