# Array test: four instances chained on the sync bus, checked element by element against the model
#
#   make test-array           both cases, from the vectors in tests/cases/array*_P.*
#   make test-array-broken    the same cases with the straps of instances 1 and 2 exchanged must fail
#   make array-vectors        the vectors again, from the model

ARRAY_DIR = build/array
ARRAY_BENCH = tests/array/array_tb.sv
ARRAY_CASES = array array_reset
ARRAY_RTL = rtl/wfg_pkg.sv $(filter-out rtl/wfg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ARRAY_MODELS = tests/models/clock_gate.sv $(SRAM_MODELS)
ARRAY_VECTORS = $(foreach case,$(ARRAY_CASES),$(foreach lane,0 1 2 3,tests/cases/$(case)_$(lane).stim tests/cases/$(case)_$(lane).exp))
ARRAY_SIMULATOR = $(ARRAY_DIR)/obj/array_tb

# The testbench's SRAM models have no timing checks.
$(ARRAY_SIMULATOR): $(ARRAY_BENCH) $(ARRAY_MODELS) $(ARRAY_RTL)
	@mkdir -p $(ARRAY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module array_tb \
	    --Mdir $(ARRAY_DIR)/obj -o array_tb -j 4 $(ARRAY_MODELS) $(ARRAY_RTL) $(ARRAY_BENCH) \
	    > $(ARRAY_DIR)/build.log 2>&1 || { tail -30 $(ARRAY_DIR)/build.log; exit 1; }

# one case: name, extra options, log suffix; its log holds ARRAY PASS or ARRAY FAIL
array_run = $(ARRAY_SIMULATOR) +case=$(1) +period_ns=$(CORE_PERIOD_NS) $(2) > $(ARRAY_DIR)/$(1)$(3).log 2>&1; \
    grep -h "^ARRAY \(PASS\|FAIL\)" $(ARRAY_DIR)/$(1)$(3).log || echo "ARRAY FAIL $(1): no result"

.PHONY: test-array test-array-broken array-vectors

test-array: $(ARRAY_SIMULATOR) $(ARRAY_VECTORS)
	@for case in $(ARRAY_CASES); do \
	    $(call array_run,$${case}); \
	    grep -q "^ARRAY PASS" $(ARRAY_DIR)/$${case}.log || { grep MISMATCH $(ARRAY_DIR)/$${case}.log | head; exit 1; }; \
	done

test-array-broken: $(ARRAY_SIMULATOR) $(ARRAY_VECTORS)
	@for case in $(ARRAY_CASES); do \
	    $(call array_run,$${case},+swap_straps,_swapped); \
	    grep -q "^ARRAY FAIL" $(ARRAY_DIR)/$${case}_swapped.log || { echo "swapped straps passed"; exit 1; }; \
	done

array-vectors:
	python3 model/gen_vectors.py $(ARRAY_CASES)
