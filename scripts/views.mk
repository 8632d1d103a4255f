# Liberty views against the routed level, included by scripts/checks.mk

# Liberty views against the routed level
# Both are timed with 0.1 ns at every input and the clock, 10 fF on every output and the
# derates of the constraints, as the level above times the view. A view carries the derates in
# its setup and hold figures, which the level above does not derate again, and not in its
# clock-to-output figures, which it does. The 5 ps floor is a tenth of the hold uncertainty; the
# 0.5 fF floor moves a repeater's delay by about 1 ps.
VIEWS_DIR = $(CHECKS_DIR)/views/$(check_name)
VIEW_LIBS ?= $(call round_views,$(CHECK_LEVEL))
VIEW_SLEW = 0.1
VIEW_LOAD = 0.010
VIEW_DERATE = 0.05
VIEW_CLOCKS = $(if $(filter arauca_wfg,$(CHECK_LEVEL)),clk_core clk_apb,clk_core)

# The layout side reads the netlist and extraction of the run that the views are written from
# (the Makefile, views for the level above), for the level and for each block in it. Those of
# the top's ECO round are in build/signoff/arauca_wfg_eco.views (flow/eco.mk).
VIEW_SIGNOFF_wfg_tile ?= build/signoff/wfg_tile.views
VIEW_SIGNOFF_arauca_wfg ?= build/signoff/$(call round_name,arauca_wfg).views

# The views are written in the flow's mode of the constraints, and both sides are timed with
# its case analysis and hold exceptions. The sign-off modes tell which inputs are static.
VIEW_MODE = $(shell sed -n 's/^set mode \([a-z]*\).*/\1/p' flow/$(CHECK_LEVEL)/settings.tcl)
VIEW_SIGNOFF_MODES = $(shell python3 -c 'import sys, tomllib; print(*(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' \
    signoff/$(CHECK_LEVEL).common.toml)
view_constraints = $(VIEWS_DIR)/$(1)_constraints.tsv
view_first = $(firstword $(CHECK_CORNERS))

port_env = PORT_BLOCK=$(CHECK_LEVEL) PORT_CLOCKS="$(VIEW_CLOCKS)" PORT_SLEW=$(VIEW_SLEW) PORT_LOAD=$(VIEW_LOAD) \
    PORT_DERATE=$(VIEW_DERATE)
view_layout_env = FLAT_TOP=$(CHECK_LEVEL) FLAT_MODE=$(VIEW_MODE) FLAT_CORNER=$(1) FLAT_CLOCKS=propagated FLAT_SDC=none \
    FLAT_NETLISTS="$(foreach level,$(CHECK_LEVEL) $(check_blocks),$(VIEW_SIGNOFF_$(level))/layout/final.v)" \
    FLAT_LIBS="$(call corner_libs,$(CHECK_LEVEL),$(1))" \
    FLAT_PARASITICS="$(foreach level,$(CHECK_LEVEL) $(check_blocks),$(level) $(VIEW_SIGNOFF_$(level))/parasitics/$(corner_signoff_$(1)).spef)"

check-views:
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/*.tsv $(VIEWS_DIR)/*.txt
	@$(if $(VIEW_MODE),,echo "VIEWS FAIL: no mode in flow/$(CHECK_LEVEL)/settings.tcl"; exit 1)
	@$(foreach mode,$(sort $(VIEW_MODE) $(VIEW_SIGNOFF_MODES)),$(port_env) PORT_SOURCE=constraints PORT_MODE=$(mode) \
	    PORT_SDC=constraints/$(CHECK_LEVEL).sdc PORT_LIBS="$(corner_cells_$(view_first)) $(VIEW_LIBS)/$(CHECK_LEVEL)_$(view_first).lib" \
	    PORT_TABLE=$(call view_constraints,$(mode)) sta -no_splash -exit scripts/port_timing.tcl > $(VIEWS_DIR)/$(mode)_constraints.log 2>&1; ) true
	@$(foreach corner,$(CHECK_CORNERS),$(port_env) PORT_SOURCE=view PORT_LIBS="$(VIEW_LIBS)/$(CHECK_LEVEL)_$(corner).lib" \
	    PORT_CONSTRAINTS=$(call view_constraints,$(VIEW_MODE)) \
	    PORT_TABLE=$(VIEWS_DIR)/$(corner)_view.tsv sta -no_splash -exit scripts/port_timing.tcl > $(VIEWS_DIR)/$(corner)_view.log 2>&1; ) true
	@$(foreach corner,$(CHECK_CORNERS),$(port_env) PORT_SOURCE=layout $(call view_layout_env,$(corner)) \
	    PORT_CONSTRAINTS=$(call view_constraints,$(VIEW_MODE)) \
	    PORT_TABLE=$(VIEWS_DIR)/$(corner)_layout.tsv sta -no_splash -exit scripts/port_timing.tcl > $(VIEWS_DIR)/$(corner)_layout.log 2>&1 & ) wait
	@grep -h "PORT TIMING FAIL" $(VIEWS_DIR)/*_constraints.log || true
	@for corner in $(CHECK_CORNERS); do \
	    grep -h "PORT TIMING FAIL\|^parasitics" $(VIEWS_DIR)/$${corner}_view.log $(VIEWS_DIR)/$${corner}_layout.log; \
	    python3 scripts/compare_views.py $(VIEWS_DIR)/$${corner}_view.tsv $(VIEWS_DIR)/$${corner}_layout.tsv --label $$corner \
	        --views-mode $(VIEW_MODE)=$(call view_constraints,$(VIEW_MODE)) \
	        $(foreach mode,$(VIEW_SIGNOFF_MODES),--mode $(mode)=$(call view_constraints,$(mode))) > $(VIEWS_DIR)/$${corner}.txt 2>&1; \
	    grep -v "^VIEWS" $(VIEWS_DIR)/$${corner}.txt || true; \
	done
	@$(call verdict,VIEWS,$(foreach corner,$(CHECK_CORNERS),$(VIEWS_DIR)/$(corner).txt),^VIEWS)

# the tile's slow view with every setup figure 100 ps longer
BROKEN_VIEW = build/wfg_tile/views/wfg_tile_slow.lib

.PHONY: broken-views
broken-views:
	@mkdir -p $(BROKEN_DIR)/views
	@python3 scripts/liberty_shift.py $(BROKEN_VIEW) $(BROKEN_DIR)/views/wfg_tile_slow.lib \
	    --timing-type setup_rising --add 0.1 > /dev/null
	@$(call must_fail,$(MAKE) --no-print-directory check-views CHECK_LEVEL=wfg_tile CHECK_CORNERS=slow \
	    VIEW_LIBS=$(BROKEN_DIR)/views VIEWS_DIR=$(BROKEN_DIR)/views,views)
