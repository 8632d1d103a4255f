# Two abutted instances, included by scripts/checks.mk

# two abutted instances
# Both instances are read by the LEF and Liberty views of the routed top alone, or of its ECO round. The chip's tree
# brings each clock pin its edge ahead of a common target by the insertion delay that the view
# states, and may leave ABUT_SKEW between neighbours either way. Period, uncertainty, derates and
# clock driver are those the instance was closed with. The target only shifts both sides alike.
ABUT_LEVEL = arauca_wfg
ABUT_DIR ?= $(CHECKS_DIR)/abutment$(if $(filter eco,$(call round_of,$(ABUT_LEVEL))),_eco)
ABUT_VIEWS ?= $(call round_views,$(ABUT_LEVEL))
ABUT_WEST_LEF ?= $(ABUT_VIEWS)/$(ABUT_LEVEL).lef
ABUT_EAST_LEF ?= $(ABUT_VIEWS)/$(ABUT_LEVEL).lef
ABUT_CORNERS ?= $(CHECK_CORNERS)
ABUT_SKEW ?= 0.5

abut_env = ABUT_BLOCK=$(ABUT_LEVEL) ABUT_CLOCK=clk_core ABUT_CLOCK_DRIVER=sg13g2_buf_8 ABUT_TARGET=4.6 \
    ABUT_SKEW=$(ABUT_SKEW) ABUT_PERIOD=$(CORE_PERIOD_NS) ABUT_SETUP_UNCERTAINTY=0.2182 ABUT_HOLD_UNCERTAINTY=0.05 ABUT_DERATE=0.05 \
    ABUT_WEST_LEF=$(ABUT_WEST_LEF) ABUT_EAST_LEF=$(ABUT_EAST_LEF) ABUT_TECH_LEF=$(TECH_LEF)

check-abutment:
	@mkdir -p $(ABUT_DIR)
	@$(foreach corner,$(ABUT_CORNERS),$(abut_env) ABUT_CORNER=$(corner) ABUT_CELLS=$(corner_cells_$(corner)) \
	    ABUT_LIB=$(ABUT_VIEWS)/$(ABUT_LEVEL)_$(corner).lib ABUT_TABLE=$(ABUT_DIR)/$(corner).txt \
	    sta -no_splash -exit scripts/abutment.tcl > $(ABUT_DIR)/$(corner).log 2>&1; ) true
	@$(call verdict,ABUTMENT,$(foreach corner,$(ABUT_CORNERS),$(ABUT_DIR)/$(corner).log),^ABUTMENT)

# bad inputs
# The first moves one sync input of the eastern instance up by a Metal3 track. The second
# takes the skew limit that the fast corner reports at the stated allowance, and times the pair
# 50 ps beyond it.
ABUT_BROKEN_DIR = $(BROKEN_DIR)/abutment

.PHONY: broken-abutment
broken-abutment:
	@mkdir -p $(ABUT_BROKEN_DIR)
	@awk '/^  PIN sync_in_time\[5\]$$/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; $$0 = "        " $$0 } \
	    /^  END sync_in_time\[5\]$$/ { moved = 0 } { print }' $(ABUT_EAST_LEF) > $(ABUT_BROKEN_DIR)/moved.lef
	@cmp -s $(ABUT_EAST_LEF) $(ABUT_BROKEN_DIR)/moved.lef && { echo "abutment: no pin was moved"; exit 1; } || true
	@$(call must_fail,$(MAKE) --no-print-directory check-abutment ABUT_CORNERS=slow \
	    ABUT_EAST_LEF=$(ABUT_BROKEN_DIR)/moved.lef ABUT_DIR=$(ABUT_BROKEN_DIR)/moved,abutment-offset)

	@$(MAKE) --no-print-directory check-abutment ABUT_CORNERS=fast ABUT_DIR=$(ABUT_BROKEN_DIR)/limit > /dev/null || true
	@limit=$$(sed -n 's/.*skew limit \(-*[0-9.]*\) ns.*/\1/p' $(ABUT_BROKEN_DIR)/limit/fast.txt 2>/dev/null); \
	if [ -z "$$limit" ]; then echo "abutment-skew: no skew limit in $(ABUT_BROKEN_DIR)/limit/fast.txt"; exit 1; fi; \
	$(call must_fail,$(MAKE) --no-print-directory check-abutment ABUT_CORNERS=fast \
	    ABUT_SKEW=$$(awk "BEGIN { print $$limit + 0.05 }") ABUT_DIR=$(ABUT_BROKEN_DIR)/skew,abutment-skew)
