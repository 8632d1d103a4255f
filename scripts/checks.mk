# Project checks beside the sign-off command, and the hand-off
#
#   make checks                    every check below, each to the end, then a verdict
#   make check-flat-timing         setup and hold, flat through the tiles, in func and shift at slow and fast
#   make check-clock-insertion     insertion delay and skew of clk_core at every flop, flat, at slow
#   make check-floorplan-figures   tile utilization, channels between the tiles, outline of the top
#   make check-topmetal2           TopMetal2 shapes and the rule TM2.bR in the GDS
#   make check-spares              spare clusters of both levels, and the reach from any logic cell
#   make check-views               the Liberty views against the routed level, at every port and corner
#   make check-abutment            two abutted instances timed by the views alone, at every corner
#   make check-antenna-strict      the stricter antenna deck on the top's GDS (scripts/antenna.mk)
#   make check-clock-pins          both clock pins of every SRAM on one net with equal arrival, after the tree and routed
#   make check-capture             capture in scan mode at the core clock, and its fastest clock (scripts/capture.mk)
#   make check-fill-abutment       the kit's DRC deck across the shared edge of two filled instances (scripts/fill.mk)
#   make checks-broken             each check on a bad input, on which it must fail
#   make handoff                   GDS, LEF, Liberty, netlist, SPEF and SDC of both levels (scripts/handoff.mk)
#
# CHECK_LEVEL is arauca_wfg, or wfg_tile alone. CHECK_STAGE is the stage of that level that is
# read (final), and its blocks are always read at their final stage. An earlier stage has no
# parasitics, and no clock tree before cts, so its figures are preliminary and say so. With
# TOP_ROUND=eco the final stage of the top is its ECO round, and each check writes to a folder of
# its own. Nothing here runs the flow: a missing input fails the check.

CHECKS_DIR = build/checks
CHECK_LEVEL ?= arauca_wfg
CHECK_STAGE ?= final

check_blocks = $($(CHECK_LEVEL)_BLOCKS)
check_name = $(call round_name,$(CHECK_LEVEL))
check_note = $(if $(filter-out final,$(CHECK_STAGE)), (preliminary: $(CHECK_LEVEL) at stage $(CHECK_STAGE)),$(if \
    $(filter eco,$(call round_of,$(CHECK_LEVEL))), (ECO round of $(CHECK_LEVEL))))

# layout file of a level at the stage read: level, kind
check_file = build/$(1)/$(if $(and $(filter $(CHECK_LEVEL),$(1)),$(filter-out final,$(CHECK_STAGE))),$(CHECK_STAGE),$(call round_of,$(1))).$(2)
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

# parasitics and netlist of a routed level at a corner: level, corner
# Those of the sign-off command's own export and extraction, from which the level's views are
# written (VIEW_SIGNOFF_LEVEL). A level at an earlier stage has no parasitics.
level_spef = $(if $(filter $(CHECK_LEVEL),$(1)),$(if $(filter-out final,$(CHECK_STAGE)),none)) \
    $(VIEW_SIGNOFF_$(1))/parasitics/$(corner_signoff_$(2)).spef
spef_of = $(firstword $(level_spef))
level_netlist = $(if $(filter $(CHECK_LEVEL),$(1)),$(if $(filter-out final,$(CHECK_STAGE)),build/$(1)/$(CHECK_STAGE).v)) \
    $(VIEW_SIGNOFF_$(1))/layout/final.v
netlist_of = $(firstword $(level_netlist))

# flat session settings: mode, corner
flat_env = FLAT_TOP=$(CHECK_LEVEL) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(CHECK_CLOCKS) \
    FLAT_NETLISTS="$(foreach level,$(CHECK_LEVEL) $(check_blocks),$(call netlist_of,$(level)))" \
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

.PHONY: checks checks-broken
.PHONY: check-flat-timing check-clock-insertion check-floorplan-figures check-topmetal2 check-views check-abutment
.PHONY: check-spares check-clock-pins check-clock-pins-stage

CHECKS = check-flat-timing check-clock-insertion check-floorplan-figures check-topmetal2 check-spares check-views \
    check-abutment check-antenna-strict check-clock-pins

checks:
	@failed=; for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -z "$$failed" ]; then echo "CHECKS PASS"; else echo "CHECKS FAIL:$$failed"; exit 1; fi

# flat timing
# One corner is loaded in each session, as the sign-off command does, and the four sessions run
# side by side on a thread each.
FLAT_DIR = $(CHECKS_DIR)/flat/$(check_name)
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
CLOCK_DIR = $(CHECKS_DIR)/clock/$(check_name)

check-clock-insertion:
	@mkdir -p $(CLOCK_DIR)
	@CLOCK_NAME=clk_core CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) $(call flat_env,func,slow) \
	    sta -no_splash -exit scripts/clock_insertion.tcl > $(CLOCK_DIR)/insertion.log 2>&1; \
	    sed -n '/^latest flops/,/^CLOCK INSERTION/p' $(CLOCK_DIR)/insertion.log | grep -v "^CLOCK INSERTION"; \
	    $(call verdict,CLOCK INSERTION,$(CLOCK_DIR)/insertion.log,^CLOCK INSERTION,$(check_note))

# SRAM clock pins
# A_BIST_CLK shares the net of A_CLK in the RTL, and the tree must keep it so: the top's tree stage
# (after the tree and its repair, wires not yet extracted) at slow, and the routed top at slow and
# fast. Two pins 1.5 um apart on one net arrive within a picosecond or two.
CLOCK_PINS_TOLERANCE = 0.002
CLOCK_PINS_DIR = $(CHECKS_DIR)/clock_pins/$(check_name)
CLOCK_PINS_CORNERS = slow fast
CLOCK_PINS_LOGS = $(CLOCK_PINS_DIR)/cts_slow.log $(CLOCK_PINS_DIR)/final_slow.log $(CLOCK_PINS_DIR)/final_fast.log

check-clock-pins:
	@$(MAKE) --no-print-directory check-clock-pins-stage CHECK_LEVEL=arauca_wfg CHECK_STAGE=cts CLOCK_PINS_CORNERS=slow \
	    CLOCK_PINS_DIR=$(CLOCK_PINS_DIR)
	@$(MAKE) --no-print-directory check-clock-pins-stage CHECK_LEVEL=arauca_wfg CLOCK_PINS_DIR=$(CLOCK_PINS_DIR)
	@grep -h "^u_" $(CLOCK_PINS_DIR)/final_slow.log 2>/dev/null | head -7 || true
	@$(call verdict,CLOCK PINS,$(CLOCK_PINS_LOGS),^CLOCK PINS,$(check_note))

check-clock-pins-stage:
	@mkdir -p $(CLOCK_PINS_DIR)
	@$(foreach corner,$(CLOCK_PINS_CORNERS),CLOCK_PINS_TOLERANCE=$(CLOCK_PINS_TOLERANCE) CLOCK_PINS_STAGE=$(CHECK_STAGE) \
	    $(call flat_env,func,$(corner)) sta -no_splash -exit scripts/clock_pins.tcl \
	    > $(CLOCK_PINS_DIR)/$(CHECK_STAGE)_$(corner).log 2>&1 & ) wait

# tile utilization, channels and outline
# The tile's core is sized for 58% from its synthesized area with the growth that the tree and
# repair brought at release 1.0, so the routed tile must read 58% to the whole percent.
UTILIZATION_BAND = 57.5 58.49
TILE_CHANNEL_MAX = 25
OUTLINE_RATIO = 2.5
floorplan_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(arauca_wfg_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
    build/wfg_tile/views/wfg_tile.lef

check-floorplan-figures:
	$(if $(check_note),@echo "note:$(check_note)")
	@python3 scripts/floorplan_figures.py --lef $(floorplan_lefs) --band $(UTILIZATION_BAND) \
	    --tile-def build/wfg_tile/final.def --block wfg_tile --channel-max $(TILE_CHANNEL_MAX) --ratio $(OUTLINE_RATIO) \
	    $(if $(filter arauca_wfg,$(CHECK_LEVEL)),--top-def $(call check_file,arauca_wfg,def)) \
	    || { echo "the check failed$(check_note)"; exit 1; }

# spare cells
# The clusters of each level at its stage, one mix each with every input tied and every output
# open, and the largest distance from a logic cell to the nearest spare of each kind. On the top's
# ECO round the pins of its edit list are on the listed nets, and the reach of the spares left is
# given without a bound.
check-spares:
	@python3 scripts/check_floorplan.py wfg_tile build/wfg_tile/final.def --only spares --lef $(TECH_LEF) $(CELL_LEF)
	$(if $(filter arauca_wfg,$(CHECK_LEVEL)),@python3 scripts/check_floorplan.py arauca_wfg $(call check_file,arauca_wfg,def) \
	    --only spares --lef $(floorplan_lefs) $(if $(filter eco,$(call round_of,arauca_wfg)),--edits eco/arauca_wfg.edits))

# TopMetal2
# TopMetal2 is left to the chip, so the GDS must hold none. The top's GDS holds the tiles'.
check-topmetal2:
	@$(PYTHON_EXE) scripts/topmetal2_spacing.py build/$(CHECK_LEVEL)/$(call round_of,$(CHECK_LEVEL))_filled.gds --top $(CHECK_LEVEL) --empty

# bad inputs
# Each check runs on an input that it must reject, and this fails if it does not. The inputs are
# made from the tile's final data and the placed top, and nothing is rebuilt for them.
BROKEN_DIR = $(CHECKS_DIR)/broken
BROKEN_TOP_STAGE = resize
must_fail = if $(1) > $(BROKEN_DIR)/$(2).log 2>&1; then tail -5 $(BROKEN_DIR)/$(2).log; echo "$(2): passed a bad input"; exit 1; \
    else grep "FAIL" $(BROKEN_DIR)/$(2).log | tail -4; echo "$(2): failed on its bad input, as it must"; fi

checks-broken: broken-views broken-abutment broken-antenna-strict broken-handoff reset-skew-broken
	@mkdir -p $(BROKEN_DIR)

	@# the tile with every capacitance of its parasitics tripled, which misses setup
	@sed 's/^\*C_UNIT .*/*C_UNIT 3 PF/' build/wfg_tile/final.spef > $(BROKEN_DIR)/heavy.spef
	@$(call must_fail,$(MAKE) --no-print-directory check-flat-timing CHECK_LEVEL=wfg_tile FLAT_SESSIONS=func_slow \
	    FLAT_DIR=$(BROKEN_DIR)/flat level_spef=$(BROKEN_DIR)/heavy.spef,flat-timing)

	@# the placed tile with one input of a spare gate cut off its tie cell
	@sed 's/( spare_03_nand21 B )//' build/wfg_tile/stitch.def > $(BROKEN_DIR)/loose_spare.def
	@$(call must_fail,python3 scripts/check_floorplan.py wfg_tile $(BROKEN_DIR)/loose_spare.def --lef $(TECH_LEF) $(CELL_LEF),floorplan)

	@# the rounds with one cell of the tile one site further east in its DEF
	@for level in $(LEVELS); do for kind in .def .v .gds _filled.gds; do cp build/$$level/eco$$kind build/$$level/eco_moved$$kind; done; done
	@awk '!done && $$1 == "-" && $$2 ~ /^spare_00_/ { $$7 += 480; done = 1 } { print }' build/wfg_tile/eco.def > build/wfg_tile/eco_moved.def
	@$(call must_fail,$(MAKE) --no-print-directory eco-unchanged ECO_ROUND_NAME=eco_moved,eco-unchanged)

	@# the mutant proofs with the reset straight from the port, learn_jump on its mutant, and a
	@# four-state run with an unknown sample
	@$(MAKE) --no-print-directory mutant-proofs-seen bench-learn_jump-mutant fourstate-broken

	@# the top's round against an edit list that moves the first spare XOR's input B, which the
	@# round does not do
	@awk '$$1 == "-" && $$2 ~ /^spare_[0-9]*_xor2/ { print "connect", $$2, "B u_learner.spare_input"; exit }' \
	    build/arauca_wfg/eco.def > $(BROKEN_DIR)/moved_input.edits
	@$(call must_fail,python3 scripts/check_floorplan.py arauca_wfg build/arauca_wfg/eco.def --only spares --lef $(floorplan_lefs) \
	    --edits $(BROKEN_DIR)/moved_input.edits,spares-eco)

	@# a listed miss that passes
	@$(call must_fail,$(MAKE) --no-print-directory listed-misses LISTED_MISSES=bench-learn_jump,listed-misses)

	@# the routed top with the BIST clock pin of u_steer_ram moved onto its own net, tied low
	@mkdir -p $(BROKEN_DIR)/clock_pins_view/layout
	@ln -sfn $(abspath $(VIEW_SIGNOFF_arauca_wfg))/parasitics $(BROKEN_DIR)/clock_pins_view/parasitics
	@python3 scripts/move_pin.py $(VIEW_SIGNOFF_arauca_wfg)/layout/final.v u_steer_ram.u_macro A_BIST_CLK \
	    > $(BROKEN_DIR)/clock_pins_view/layout/final.v
	@$(call must_fail,$(MAKE) --no-print-directory check-clock-pins VIEW_SIGNOFF_arauca_wfg=$(BROKEN_DIR)/clock_pins_view \
	    CLOCK_PINS_DIR=$(BROKEN_DIR)/clock_pins,clock-pins)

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

# the whole sign-off
# Both levels are rebuilt to GDS by the prerequisites of their sign-off runs, the tile first.
# The ECO rounds follow: a level whose list has edits is signed off on its round, and the others
# must equal their release. The project's own checks then run on both levels. Each step runs to
# its end, so that one miss does not hide the next, and the target fails if any did.
.PHONY: signoff
# The density runs go beside the rest on threads of their own, since the top's takes most of an
# hour, once both layouts are built.
DENSITY_THREADS = 4

signoff:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(MAKE) --no-print-directory wfg_tile-signoff || status=1; \
	$(MAKE) --no-print-directory arauca_wfg-gds || status=1; \
	{ $(MAKE) --no-print-directory density THREADS=$(DENSITY_THREADS) DENSITY_BUILT=1 > $(CHECKS_DIR)/density.log 2>&1; \
	    echo $$? > $(CHECKS_DIR)/density.status; } & \
	$(MAKE) --no-print-directory arauca_wfg-signoff || status=1; \
	$(MAKE) --no-print-directory wfg_tile-views arauca_wfg-views || status=1; \
	$(MAKE) --no-print-directory fill-extraction fill-bound || status=1; \
	$(MAKE) --no-print-directory check-fill-bound || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory -k checks xreset xreset-netlist reset-skew test-array || status=1; \
	$(MAKE) --no-print-directory check-views CHECK_LEVEL=wfg_tile || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory checks-broken || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=wfg_tile SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=arauca_wfg SCAN_STAGE=final SCAN_TILE_STAGE=final || status=1; \
	$(MAKE) --no-print-directory -k mutant-proofs fourstate || status=1; \
	$(MAKE) --no-print-directory listed-misses || status=1; \
	wait; cat $(CHECKS_DIR)/density.log; \
	[ "$$(cat $(CHECKS_DIR)/density.status 2>/dev/null)" = 0 ] || status=1; \
	exit $$status

# listed misses
# Each own row of signoff/pending that names a target is a test that fails on the RTL. It
# runs here, and reads OPEN while it fails, as the sign-off command reads a listed item. One that
# passes fails this, since its row must then go.
LISTED_MISSES = $(shell sed -n 's/^\(bench-[^ :]*\) .*/\1/p' signoff/pending)

.PHONY: listed-misses
listed-misses:
	@status=0; for miss in $(LISTED_MISSES); do \
	    if $(MAKE) --no-print-directory $$miss > /dev/null 2>&1; then echo "FAIL  $$miss passes: its row in signoff/pending must go"; status=1; \
	    else echo "OPEN  $$miss fails, as listed in signoff/pending"; fi; \
	done; exit $$status

include scripts/views.mk scripts/abutment.mk scripts/handoff.mk scripts/antenna.mk scripts/power.mk scripts/capture.mk \
    scripts/fill.mk
