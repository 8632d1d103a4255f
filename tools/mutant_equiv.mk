# Equivalence proofs of the sign-off mutants that no test at the ports can see
#
#   make mutant-equiv            every proof below, one after the other
#   make mutant-equiv-NAME       one proof, in build/mutant_equiv/NAME
#   make mutant-equiv-seen       a mutant that changes the outputs, which must end as a difference
#
# tb/mutants/mutate.py writes the RTL with the mutant put in, which is synthesized and proved
# against the original RTL inside a harness from tb/mutants/. The harness holds the mutated
# register with every module that reads it, and leaves their other inputs free. The list of
# mutants and what each proof assumes is in tb/README.rst.

MUTANT_EQUIV_DIR ?= build/mutant_equiv
MUTANT_EQUIV_BUDGET_S ?= 1800
MUTANT_EQUIV_THREADS ?= 2

MUTANT_EQUIV_NAMES = sync_cmd_reset learner_write_pending_reset sequencer_want_first_reset \
    learner_negated_error_load

# harness, files, reset, inputs held
sync_cmd_reset_TOP = proof_command_readers
sync_cmd_reset_FILES = rtl/wfg_pkg.sv rtl/wfg_clock_gate.sv rtl/wfg_table_port.sv rtl/wfg_sync.sv \
    rtl/wfg_sequencer.sv rtl/wfg_nco.sv tb/mutants/proof_command_readers.sv
sync_cmd_reset_RESET = {rst_n: 0}
sync_cmd_reset_CONSTANTS = {scan_en: 0}

# the same harness with a mutant that changes its outputs
sync_decoder_reset_TOP = $(sync_cmd_reset_TOP)
sync_decoder_reset_FILES = $(sync_cmd_reset_FILES)
sync_decoder_reset_RESET = $(sync_cmd_reset_RESET)
sync_decoder_reset_CONSTANTS = $(sync_cmd_reset_CONSTANTS)

learner_write_pending_reset_TOP = proof_learner_reset
learner_write_pending_reset_FILES = rtl/wfg_pkg.sv rtl/wfg_clock_gate.sv rtl/wfg_reset_sync.sv \
    rtl/wfg_table_port.sv rtl/wfg_learner.sv tb/mutants/proof_learner_reset.sv
learner_write_pending_reset_RESET = {rst_core_n: 0}
learner_write_pending_reset_CONSTANTS = {scan_en: 0, scan_mode: 0}

sequencer_want_first_reset_TOP = proof_sequencer_reset
sequencer_want_first_reset_FILES = rtl/wfg_pkg.sv rtl/wfg_clock_gate.sv rtl/wfg_reset_sync.sv \
    rtl/wfg_table_port.sv rtl/wfg_sequencer.sv tb/mutants/proof_sequencer_reset.sv
sequencer_want_first_reset_RESET = {rst_core_n: 0}
sequencer_want_first_reset_CONSTANTS = {scan_en: 0, scan_mode: 0}

learner_negated_error_load_TOP = proof_learner_pairs
learner_negated_error_load_FILES = rtl/wfg_pkg.sv rtl/wfg_clock_gate.sv rtl/wfg_table_port.sv \
    rtl/wfg_learner.sv tb/mutants/proof_learner_pairs.sv
learner_negated_error_load_RESET = {rst_n: 0}
learner_negated_error_load_CONSTANTS = {scan_en: 0}

# mutant_proof: name, folder
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs
# in the real folder and reads everything from in/ below it.
define mutant_proof
rm -rf $(2)
mkdir -p $(2)/in
python3 tb/mutants/mutate.py $(1) $($(1)_FILES) --out $(2)/mutated
$(call logged,$(SYNTH) ref --top $($(1)_TOP) --lib $(CELL_SLOW) \
    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $($(1)_FILES),$(2)/ref.log)
$(call logged,$(SYNTH) --top $($(1)_TOP) --lib $(CELL_SLOW) \
    --threads $(MUTANT_EQUIV_THREADS) --registers keep --same-polarity --stages $(2)/in/stages \
    -o $(2)/in/net.v $(addprefix $(2)/mutated/,$(notdir $($(1)_FILES))),$(2)/synth.log)
@printf '%s\n' \
    'input_paths:' \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    'verilog_design1_top: $($(1)_TOP)' \
    'verilog_design2_top: $($(1)_TOP)' \
    "liberty_files: ['$(CELL_SLOW)']" \
    'mode: reset' \
    'reset: $($(1)_RESET)' \
    'reset_cycles: 4' \
    'golden_x: free' \
    'coarse_cells: true' \
    "clock: ['clk']" \
    'constants: $($(1)_CONSTANTS)' \
    "hints: ['in/stages']" \
    'threads: $(MUTANT_EQUIV_THREADS)' \
    'budget_wall_s: $(MUTANT_EQUIV_BUDGET_S)' \
    'report_json: report.json' \
    'log_file: check.log' \
    > $(2)/job.yaml
endef

# mutant_run: name, folder; exits as the checker does (0 equivalent, 1 not, 2 no answer)
mutant_run = cd "$$(realpath $(2))" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h "Verdict\|diagnosis\|Found difference for" run.log | cut -c 1-400; \
    echo "$(1): exit $$status"; exit $$status; }

.PHONY: mutant-equiv mutant-equiv-seen $(addprefix mutant-equiv-,$(MUTANT_EQUIV_NAMES))

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_EQUIV_NAMES))

$(addprefix mutant-equiv-,$(MUTANT_EQUIV_NAMES)): mutant-equiv-%:
	$(call mutant_proof,$*,$(MUTANT_EQUIV_DIR)/$*)
	$(call mutant_run,$*,$(MUTANT_EQUIV_DIR)/$*)

# A decoder without its reset carries a command word that passed during the reset out of it, and
# the sequencer acts on it in the first cycle after.
mutant-equiv-seen:
	$(call mutant_proof,sync_decoder_reset,$(MUTANT_EQUIV_DIR)/seen)
	status=0; ( $(call mutant_run,sync_decoder_reset,$(MUTANT_EQUIV_DIR)/seen) ) || status=$$?; \
	    test $$status -eq 1
