# Liberty views against the routed level, included by scripts/checks.mk

# Liberty views against the routed level
# Both are timed with 0.1 ns at every input and the clock, 10 fF on every output and the
# derates of the constraints, as the level above times the view. A view carries the derates in
# its setup and hold figures, which the level above does not derate again, and not in its
# clock-to-output figures, which it does. The 5 ps floor is a tenth of the hold uncertainty; the
# 0.5 fF floor moves a repeater's delay by about 1 ps.
VIEWS_DIR = $(CHECKS_DIR)/views/$(CHECK_LEVEL)
VIEW_LIBS ?= build/$(CHECK_LEVEL)/views
VIEW_SLEW = 0.1
VIEW_LOAD = 0.010
VIEW_DERATE = 0.05
VIEW_CLOCKS = $(if $(filter arauca_wfg,$(CHECK_LEVEL)),clk_core clk_apb,clk_core)

port_env = PORT_BLOCK=$(CHECK_LEVEL) PORT_CLOCKS="$(VIEW_CLOCKS)" PORT_SLEW=$(VIEW_SLEW) PORT_LOAD=$(VIEW_LOAD) \
    PORT_DERATE=$(VIEW_DERATE)

check-views:
	@mkdir -p $(VIEWS_DIR)
	@$(foreach corner,$(CHECK_CORNERS),$(port_env) PORT_SOURCE=view PORT_LIBS="$(VIEW_LIBS)/$(CHECK_LEVEL)_$(corner).lib" \
	    PORT_TABLE=$(VIEWS_DIR)/$(corner)_view.tsv sta -no_splash -exit scripts/port_timing.tcl > $(VIEWS_DIR)/$(corner)_view.log 2>&1; ) true
	@$(foreach corner,$(CHECK_CORNERS),$(port_env) PORT_SOURCE=layout $(call flat_env,func,$(corner)) FLAT_SDC=none \
	    PORT_TABLE=$(VIEWS_DIR)/$(corner)_layout.tsv sta -no_splash -exit scripts/port_timing.tcl > $(VIEWS_DIR)/$(corner)_layout.log 2>&1 & ) wait
	@for corner in $(CHECK_CORNERS); do \
	    grep -h "PORT TIMING FAIL\|^parasitics" $(VIEWS_DIR)/$${corner}_view.log $(VIEWS_DIR)/$${corner}_layout.log; \
	    python3 scripts/compare_views.py $(VIEWS_DIR)/$${corner}_view.tsv $(VIEWS_DIR)/$${corner}_layout.tsv --label $$corner \
	        > $(VIEWS_DIR)/$${corner}.txt 2>&1; \
	    grep -v "^VIEWS" $(VIEWS_DIR)/$${corner}.txt || true; \
	done
	@$(call verdict,VIEWS,$(foreach corner,$(CHECK_CORNERS),$(VIEWS_DIR)/$(corner).txt),^VIEWS)

.PHONY: broken-views
broken-views:
	@mkdir -p $(BROKEN_DIR)/views
	@# the tile's slow view with every setup figure 100 ps longer, against the flow's own parasitics
	@python3 scripts/liberty_shift.py build/wfg_tile/views/wfg_tile_slow.lib $(BROKEN_DIR)/views/wfg_tile_slow.lib \
	    --timing-type setup_rising --add 0.1 > /dev/null
	@$(call must_fail,$(MAKE) --no-print-directory check-views CHECK_LEVEL=wfg_tile CHECK_CORNERS=slow \
	    SIGNOFF_OUT_wfg_tile=none VIEW_LIBS=$(BROKEN_DIR)/views VIEWS_DIR=$(BROKEN_DIR)/views,views)
