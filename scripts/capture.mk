# Capture cycles of the scan test at the core clock, included by scripts/checks.mk

# capture timing
# The constraints' capture mode is timed flat at slow and fast, first at the grade and then at
# shorter core periods, each the last one less its setup slack at slow, rounded up to the
# picosecond. No check or bound gains more than the period loses, so every step keeps setup met
# and the search ends at the shortest period. No limit applies, so the check fails only where a
# session cannot run or the report lacks one of its parts.
CAPTURE_DIR = $(CHECKS_DIR)/capture/$(check_name)
CAPTURE_SDC = constraints/$(CHECK_LEVEL).sdc
CAPTURE_STEPS = 6
CAPTURE_REPORT = $(CAPTURE_DIR)/capture.rpt
CAPTURE_PARTS = "clocks" "slack at the grade" "worst setup path at slow" "worst hold path at fast" \
    "search" "fastest capture clock"

capture_session = $(call flat_env,capture,$(1)) FLAT_SDC=$(CAPTURE_SDC) $(2) \
    sta -no_splash -exit scripts/capture_timing.tcl > $(CAPTURE_DIR)/$(3)_$(1).log 2>&1
capture_setup = sed -n 's/^capture timing $(1) at [0-9.]* ns: setup \(-*[0-9.]*\) ns.*/\1/p' $(2)
capture_hold = sed -n 's/^capture timing $(1) at .*, hold \(-*[0-9.]*\) ns from.*/\1/p' $(2)

# first path of a kind in a log: kind (max or min), log
capture_path = awk '/^Startpoint:/ { block = "" } { block = block $$0 "\n" } \
    /^Path Type: $(1)$$/ { found = 1 } found && /slack \(/ { printf "%s", block; exit }' $(2)

CHECKS += check-capture

.PHONY: check-capture broken-capture
check-capture:
	@mkdir -p $(CAPTURE_DIR)
	@rm -f $(CAPTURE_DIR)/*.log $(CAPTURE_REPORT)
	@$(foreach corner,slow fast,$(call capture_session,$(corner),,grade) & ) wait

	@# search
	@period=$(CORE_PERIOD_NS); log=$(CAPTURE_DIR)/grade_slow.log; \
	for step in $$(seq $(CAPTURE_STEPS)); do \
	    setup=$$($(call capture_setup,slow,$$log)); \
	    if [ -z "$$setup" ]; then break; fi; \
	    next=$$(awk -v period=$$period -v slack=$$setup 'BEGIN { \
	        value = (period - slack) * 1000 - 0.001; ps = int(value); if (ps < value) ps++; printf "%.3f", ps / 1000 }'); \
	    if awk -v next_period=$$next -v period=$$period 'BEGIN { exit !(next_period == period) }'; then break; fi; \
	    period=$$next; \
	    $(foreach corner,slow fast,$(call capture_session,$(corner),CAPTURE_PERIOD=$$period,step$${step}) & ) wait; \
	    log=$(CAPTURE_DIR)/step$${step}_slow.log; \
	done

	@# report
	@{ \
	    echo "capture timing of $(CHECK_LEVEL), flat through its blocks$(check_note)"; \
	    echo; echo "clocks"; \
	    sed -n '/^clocks$$/,/^[^ ]/p' $(CAPTURE_DIR)/grade_slow.log | grep "^  "; \
	    echo; echo "slack at the grade"; \
	    grep -h "^capture timing" $(CAPTURE_DIR)/grade_slow.log $(CAPTURE_DIR)/grade_fast.log | sed 's/^/  /'; \
	    echo; echo "worst setup path at slow"; \
	    $(call capture_path,max,$(CAPTURE_DIR)/grade_slow.log); \
	    echo; echo "worst hold path at fast"; \
	    $(call capture_path,min,$(CAPTURE_DIR)/grade_fast.log); \
	    echo; echo "search"; \
	    best=; \
	    for step in grade $$(seq $(CAPTURE_STEPS)); do \
	        run=$$(if [ $$step = grade ]; then echo grade; else echo step$$step; fi); \
	        slow=$(CAPTURE_DIR)/$${run}_slow.log; fast=$(CAPTURE_DIR)/$${run}_fast.log; \
	        if [ ! -f $$slow ]; then break; fi; \
	        period=$$(sed -n 's/^capture timing slow at \([0-9.]*\) ns.*/\1/p' $$slow); \
	        setup=$$($(call capture_setup,slow,$$slow)); \
	        hold=$$($(call capture_hold,fast,$$fast)); \
	        echo "  $$run: clk_core $$period ns, setup $$setup ns at slow, hold $$hold ns at fast"; \
	        if [ -n "$$setup" ] && [ -n "$$hold" ] && awk -v setup=$$setup -v hold=$$hold 'BEGIN { exit !(setup >= 0 && hold >= 0) }'; then \
	            best="$$period $$setup $$hold"; \
	        fi; \
	    done; \
	    echo; echo "fastest capture clock"; \
	    if [ -n "$$best" ]; then \
	        set -- $$best; \
	        awk -v period=$$1 -v setup=$$2 -v hold=$$3 'BEGIN { \
	            printf "  clk_core %s ns (%.1f MHz): setup %s ns at slow, hold %s ns at fast\n", period, 1000 / period, setup, hold }'; \
	    else \
	        echo "  none found in $(CAPTURE_STEPS) steps"; \
	    fi; \
	} > $(CAPTURE_REPORT)
	@cat $(CAPTURE_REPORT)

	@# verdict
	@status=0; \
	for part in $(CAPTURE_PARTS); do \
	    lines=$$(sed -n "/^$$part$$/,/^$$/p" $(CAPTURE_REPORT) | grep -c "^ \|^Startpoint"); \
	    if [ "$$lines" = 0 ]; then echo "capture report: the part '$$part' is missing or empty"; status=1; fi; \
	done; \
	for log in $(CAPTURE_DIR)/*.log; do \
	    line=$$(grep -h "^capture timing" $$log | tail -1); \
	    if [ -z "$$line" ]; then echo "$$log: no result"; status=1; fi; \
	    case "$$line" in *FAIL*) echo "$$line"; status=1;; esac; \
	done; \
	if [ $$status = 0 ]; then echo "CAPTURE PASS$(check_note)"; else echo "CAPTURE FAIL$(check_note)"; exit 1; fi

# bad input
# The constraints without their capture mode leave scan_mode and scan_en free, and the check
# must refuse to read that as capture.
checks-broken: broken-capture

broken-capture:
	@mkdir -p $(BROKEN_DIR)
	@sed '/^    capture {$$/,/^    }$$/d' $(CAPTURE_SDC) > $(BROKEN_DIR)/no_capture.sdc
	@if cmp -s $(CAPTURE_SDC) $(BROKEN_DIR)/no_capture.sdc; then echo "capture: the constraints have no capture mode to take out"; exit 1; fi
	@$(call must_fail,$(MAKE) --no-print-directory check-capture CAPTURE_SDC=$(BROKEN_DIR)/no_capture.sdc \
	    CAPTURE_DIR=$(BROKEN_DIR)/capture CAPTURE_STEPS=0,capture)
