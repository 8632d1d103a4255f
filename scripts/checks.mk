# Project checks beside the sign-off command, and the hand-off
#
#   make checks                    every check below, each to the end, then a verdict
#   make check-flat-timing         setup and hold, flat through the tiles, in func and shift at slow and fast
#   make check-clock-insertion     insertion delay and skew of clk_core at every flop, flat, at slow
#   make check-floorplan-figures   tile utilization, channels between the tiles, outline of the top
#   make check-topmetal2           TopMetal2 shapes and the rule TM2.bR in the GDS
#   make check-views               the Liberty views against the routed level, at every port and corner
#   make check-abutment            two abutted instances timed by the views alone, at every corner
#   make checks-broken             each check on a bad input, on which it must fail
#   make handoff                   GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
#
# CHECK_LEVEL is arauca_wfg, or wfg_tile alone. CHECK_STAGE is the stage of that level that is
# read (final), and its blocks are always read at their final stage. An earlier stage has no
# parasitics, and no clock tree before cts, so its figures are preliminary and say so. Nothing
# here runs the flow: a missing input fails the check.

CHECKS_DIR = build/checks
CHECK_LEVEL ?= arauca_wfg
CHECK_STAGE ?= final

check_blocks = $($(CHECK_LEVEL)_BLOCKS)
check_note = $(if $(filter-out final,$(CHECK_STAGE)), (preliminary: $(CHECK_LEVEL) at stage $(CHECK_STAGE)))
CHECK_CLOCKS ?= $(if $(filter cts groute antenna route fill final,$(CHECK_STAGE)),propagated,ideal)

# corners: cell Liberty, SRAM Liberty, and the sign-off command's name for them
CHECK_CORNERS = slow typ fast
corner_cells_slow = $(CELL_SLOW)
corner_cells_typ = $(CELL_TYP)
corner_cells_fast = $(CELL_FAST)
corner_sram_slow = slow_1p08V_125C
corner_sram_typ = typ_1p20V_25C
corner_sram_fast = fast_1p32V_m55C
corner_signoff_slow = slow_1p08V_125C
corner_signoff_typ = typ_1p20V_25C
corner_signoff_fast = fast_1p32V_m40C

# cell and SRAM Liberty of a level and its blocks at a corner: level, corner
corner_libs = $(corner_cells_$(2)) \
    $(foreach macro,$(foreach level,$(1) $($(1)_BLOCKS),$($(level)_MACROS)),$(SRAM_DIR)/lib/$(macro)_$(corner_sram_$(2)).lib)

# parasitics of a routed level at a corner: level, corner
# The sign-off run's extraction at that corner, where the run was on this very layout, else the
# flow's own. A level at an earlier stage has none.
SIGNOFF_OUT_wfg_tile ?= build/signoff/wfg_tile
SIGNOFF_OUT_arauca_wfg ?= build/signoff/arauca_wfg
signoff_spef = $(SIGNOFF_OUT_$(1))/parasitics/$(corner_signoff_$(2)).spef
level_spef = $(if $(filter $(CHECK_LEVEL),$(1)),$(if $(filter-out final,$(CHECK_STAGE)),none)) \
    $(shell cmp -s $(SIGNOFF_OUT_$(1))/layout/final.def build/$(1)/final.def && test -f $(signoff_spef) \
        && echo $(signoff_spef) || echo build/$(1)/final.spef)
spef_of = $(firstword $(level_spef))
level_netlist = build/$(1)/$(if $(filter $(CHECK_LEVEL),$(1)),$(CHECK_STAGE),final).v

# flat session settings: mode, corner
flat_env = FLAT_TOP=$(CHECK_LEVEL) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(CHECK_CLOCKS) \
    FLAT_NETLISTS="$(foreach level,$(CHECK_LEVEL) $(check_blocks),$(call level_netlist,$(level)))" \
    FLAT_LIBS="$(call corner_libs,$(CHECK_LEVEL),$(2))" \
    FLAT_PARASITICS="$(foreach level,$(CHECK_LEVEL) $(check_blocks),$(level) $(call spef_of,$(level),$(2)))" \
    FLAT_SDC=constraints/$(CHECK_LEVEL).sdc

# verdict over the result lines of several logs: title, logs, pattern of a result line, note
# A log without its result line counts as a failure.
define verdict
status=0; \
for log in $(2); do \
    line=$$(grep -h '$(3)' $$log 2>/dev/null | tail -1); \
    if [ -z "$$line" ]; then line="$$log: no result"; status=1; fi; \
    echo "$$line"; \
    case "$$line" in *FAIL*|*"no result") status=1;; esac; \
done; \
if [ $$status = 0 ]; then echo "$(1) PASS$(4)"; else echo "$(1) FAIL$(4)"; exit 1; fi
endef

.PHONY: checks checks-broken handoff
.PHONY: check-flat-timing check-clock-insertion check-floorplan-figures check-topmetal2 check-views check-abutment

CHECKS = check-flat-timing check-clock-insertion check-floorplan-figures check-topmetal2 check-views check-abutment

checks:
	@failed=; for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -z "$$failed" ]; then echo "CHECKS PASS"; else echo "CHECKS FAIL:$$failed"; exit 1; fi

# flat timing
# One corner is loaded in each session, as the sign-off command does, and the four sessions run
# side by side on a thread each.
FLAT_DIR = $(CHECKS_DIR)/flat/$(CHECK_LEVEL)
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(foreach session,$(FLAT_SESSIONS),$(call flat_env,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))) \
	    sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(session).log 2>&1 & ) wait
	@grep -h "^parasitics\|^note" $(FLAT_DIR)/$(firstword $(FLAT_SESSIONS)).log || true
	@$(call verdict,FLAT TIMING,$(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).log),^flat timing,$(check_note))

# insertion delay and skew
# The limits are the requirements': the chip's tree balances each instance against its
# neighbours from these figures.
CLOCK_INSERTION_MAX = 4.6
CLOCK_SKEW_MAX = 0.7
CLOCK_DIR = $(CHECKS_DIR)/clock/$(CHECK_LEVEL)

check-clock-insertion:
	@mkdir -p $(CLOCK_DIR)
	@CLOCK_NAME=clk_core CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) $(call flat_env,func,slow) \
	    sta -no_splash -exit scripts/clock_insertion.tcl > $(CLOCK_DIR)/insertion.log 2>&1; \
	    sed -n '/^latest flops/,/^CLOCK INSERTION/p' $(CLOCK_DIR)/insertion.log | grep -v "^CLOCK INSERTION"; \
	    $(call verdict,CLOCK INSERTION,$(CLOCK_DIR)/insertion.log,^CLOCK INSERTION,$(check_note))

# tile utilization, channels and outline
# The tile's core is sized for 58% from its synthesized area with an allowance for the tree and
# repair. The band takes 3 points below that, where the core is about a twentieth larger than it
# needs to be, and 4 above, which keeps Metal2 to Metal4 routable with the grid's straps.
UTILIZATION_BAND = 55 62
TILE_CHANNEL_MAX = 25
OUTLINE_RATIO = 2.5
floorplan_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(arauca_wfg_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
    build/wfg_tile/views/wfg_tile.lef

check-floorplan-figures:
	$(if $(check_note),@echo "note:$(check_note)")
	@python3 scripts/floorplan_figures.py --lef $(floorplan_lefs) --band $(UTILIZATION_BAND) \
	    --tile-def build/wfg_tile/final.def --block wfg_tile --channel-max $(TILE_CHANNEL_MAX) --ratio $(OUTLINE_RATIO) \
	    $(if $(filter arauca_wfg,$(CHECK_LEVEL)),--top-def build/arauca_wfg/$(CHECK_STAGE).def) \
	    || { echo "the check failed$(check_note)"; exit 1; }

# TopMetal2
# TopMetal2 is left to the chip, so the GDS must hold none. The top's GDS holds the tiles'.
check-topmetal2:
	@$(PYTHON_EXE) scripts/topmetal2_spacing.py build/$(CHECK_LEVEL)/final.gds --top $(CHECK_LEVEL) --empty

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

# two abutted instances
# sync_out_* of the western instance meets sync_in_* of the eastern one pin for pin, with no
# wire. The chip's tree gives both clock pins 2.0 ns of latency from one source and a 0.15 ns
# slew; the clock uncertainty of the constraints is what the chip may add between them. Shift
# mode differs only in its period, which leaves setup easier and hold the same. The tile stands
# in for the top until the top's views exist, its sample outputs meeting its feeder inputs.
ABUT_DIR = $(CHECKS_DIR)/abutment/$(CHECK_LEVEL)
ABUT_VIEWS ?= build/$(CHECK_LEVEL)/views
ABUT_PAIRS_arauca_wfg = sync_out_time sync_in_time sync_out_strobe sync_in_strobe sync_out_cmd sync_in_cmd
ABUT_PAIRS_wfg_tile = smp_i fd_coef_re smp_q fd_coef_im smp_tag fd_tag smp_valid fd_valid ref_i fd_env ref_q fd_steer

abut_env = ABUT_BLOCK=$(CHECK_LEVEL) ABUT_CLOCK=clk_core ABUT_PAIRS="$(ABUT_PAIRS_$(CHECK_LEVEL))" \
    ABUT_PERIOD=7.2727 ABUT_SETUP_UNCERTAINTY=0.2182 ABUT_HOLD_UNCERTAINTY=0.05 ABUT_DERATE=0.05 \
    ABUT_CHIP_LATENCY=2.0 ABUT_CHIP_SLEW=0.15

check-abutment:
	@mkdir -p $(ABUT_DIR)
	@$(foreach corner,$(CHECK_CORNERS),$(abut_env) ABUT_CORNER=$(corner) ABUT_LIB=$(ABUT_VIEWS)/$(CHECK_LEVEL)_$(corner).lib \
	    ABUT_TABLE=$(ABUT_DIR)/$(corner).txt sta -no_splash -exit scripts/abutment.tcl > $(ABUT_DIR)/$(corner).log 2>&1; ) true
	@$(call verdict,ABUTMENT,$(foreach corner,$(CHECK_CORNERS),$(ABUT_DIR)/$(corner).log),^ABUTMENT,$(if $(filter wfg_tile,$(CHECK_LEVEL)), (the tile's views stand in for the top's)))

# bad inputs
# Each check runs on an input that it must reject, and this fails if it does not. The inputs are
# made from the tile's final data and the placed top, and nothing is rebuilt for them.
BROKEN_DIR = $(CHECKS_DIR)/broken
BROKEN_TOP_STAGE = resize
must_fail = if $(1) > $(BROKEN_DIR)/$(2).log 2>&1; then tail -5 $(BROKEN_DIR)/$(2).log; echo "$(2): passed a bad input"; exit 1; \
    else grep "FAIL" $(BROKEN_DIR)/$(2).log | tail -4; echo "$(2): failed on its bad input, as it must"; fi

checks-broken:
	@mkdir -p $(BROKEN_DIR)/views $(BROKEN_DIR)/abutment

	@# the tile with every capacitance of its parasitics tripled, which misses setup
	@sed 's/^\*C_UNIT .*/*C_UNIT 3 PF/' build/wfg_tile/final.spef > $(BROKEN_DIR)/heavy.spef
	@$(call must_fail,$(MAKE) --no-print-directory check-flat-timing CHECK_LEVEL=wfg_tile FLAT_SESSIONS=func_slow \
	    FLAT_DIR=$(BROKEN_DIR)/flat level_spef=$(BROKEN_DIR)/heavy.spef,flat-timing)

	@# the placed top, whose clock reaches every flop without a tree
	@$(call must_fail,$(MAKE) --no-print-directory check-clock-insertion CHECK_LEVEL=arauca_wfg CHECK_STAGE=$(BROKEN_TOP_STAGE) \
	    CHECK_CLOCKS=propagated CLOCK_DIR=$(BROKEN_DIR)/clock,clock-insertion)

	@# the tile before repair, and the placed top with its eastern tile 10 um further east and its die 20 um wider
	@awk '$$2 == "u_tile3" && $$3 == "wfg_tile" { $$7 += 10000 } $$1 == "DIEAREA" { $$7 += 20000 } { print }' \
	    build/arauca_wfg/$(BROKEN_TOP_STAGE).def > $(BROKEN_DIR)/top_moved.def
	@$(call must_fail,python3 scripts/floorplan_figures.py --lef $(floorplan_lefs) --band $(UTILIZATION_BAND) \
	    --tile-def build/wfg_tile/place.def --top-def $(BROKEN_DIR)/top_moved.def,floorplan-figures)

	@# two wide TopMetal2 lines 3 um apart over 100 um, and a wide one beside a narrow one
	@$(PYTHON_EXE) scripts/topmetal2_spacing.py $(BROKEN_DIR)/topmetal2.gds --write-case > /dev/null
	@$(call must_fail,$(PYTHON_EXE) scripts/topmetal2_spacing.py $(BROKEN_DIR)/topmetal2.gds --listed 0,topmetal2)

	@# the tile's slow view with every setup figure 100 ps longer, against the flow's own parasitics
	@python3 scripts/liberty_shift.py build/wfg_tile/views/wfg_tile_slow.lib $(BROKEN_DIR)/views/wfg_tile_slow.lib \
	    --timing-type setup_rising --add 0.1 > /dev/null
	@$(call must_fail,$(MAKE) --no-print-directory check-views CHECK_LEVEL=wfg_tile CHECK_CORNERS=slow \
	    SIGNOFF_OUT_wfg_tile=none VIEW_LIBS=$(BROKEN_DIR)/views VIEWS_DIR=$(BROKEN_DIR)/views,views)

	@# the tile's slow view with every hold figure 2 ns longer
	@python3 scripts/liberty_shift.py build/wfg_tile/views/wfg_tile_slow.lib $(BROKEN_DIR)/abutment/wfg_tile_slow.lib \
	    --timing-type hold_rising --add 2.0 > /dev/null
	@$(call must_fail,$(MAKE) --no-print-directory check-abutment CHECK_LEVEL=wfg_tile CHECK_CORNERS=slow \
	    ABUT_VIEWS=$(BROKEN_DIR)/abutment ABUT_DIR=$(BROKEN_DIR)/abutment,abutment)

# hand-off
# Each level's views as the flow writes them, with its constraints of each mode resolved on the
# routed level at the slow corner, where the reference pin of every port budget is named.
HANDOFF_DIR = build/handoff
HANDOFF_LEVELS = wfg_tile arauca_wfg
HANDOFF_MODES = func shift
handoff_views = build/$(1)/final.gds $(foreach view,.lef _slow.lib _typ.lib _fast.lib,build/$(1)/views/$(1)$(view))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

.PHONY: $(addprefix handoff-,$(HANDOFF_LEVELS))

# the hand-off of one level: level
define handoff_rule
handoff-$(1): $(call handoff_views,$(1))
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp build/$(1)/views/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,slow typ fast,cp build/$(1)/views/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/ && ) true
	cp build/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp build/$(1)/final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	$$(foreach corner,slow typ fast,$$(if $$(filter-out build/$(1)/final.spef,$$(call spef_of,$(1),$$(corner))), \
	    cp $$(call spef_of,$(1),$$(corner)) $(HANDOFF_DIR)/$(1)/$(1)_$$(corner).spef && )) true
	@for mode in $(HANDOFF_MODES); do \
	    HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$$$mode HANDOFF_DEF=build/$(1)/final.def HANDOFF_CONSTRAINTS=constraints/$(1).sdc \
	    HANDOFF_LEFS="$$(call handoff_lefs,$(1))" HANDOFF_LIBS="$$(call handoff_libs,$(1))" \
	    HANDOFF_SPEF=$$(call spef_of,$(1),slow) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc \
	    openroad -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.log; exit 1; }; \
	done
	@cd $(HANDOFF_DIR)/$(1) && rm -f *.log && sha256sum * > SHA256SUMS
	@echo "HANDOFF $(1): $$$$(ls $(HANDOFF_DIR)/$(1) | tr '\n' ' ')"
endef

# LEF and slow Liberty of a level's cells, macros and blocks: level
handoff_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
    $(foreach block,$($(1)_BLOCKS),build/$(block)/views/$(block).lef)
handoff_libs = $(call corner_libs,$(1),slow) $(foreach block,$($(1)_BLOCKS),build/$(block)/views/$(block)_slow.lib)

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rule,$(level))))

# the whole sign-off
# Every level is rebuilt to GDS from its RTL by the prerequisites of its sign-off run, the tile
# first, and then the project's own checks run. Each step runs to its end, so that one miss does
# not hide the next, and the target fails if any did.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory wfg_tile-signoff || status=1; \
	$(MAKE) --no-print-directory arauca_wfg-signoff || status=1; \
	$(MAKE) --no-print-directory -k checks xreset xreset-netlist test-array || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=wfg_tile SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=arauca_wfg SCAN_STAGE=final || status=1; \
	exit $$status
