# Two abutted instances, included by scripts/checks.mk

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

.PHONY: broken-abutment
broken-abutment:
	@mkdir -p $(BROKEN_DIR)/abutment
	@# the tile's slow view with every hold figure 2 ns longer
	@python3 scripts/liberty_shift.py build/wfg_tile/views/wfg_tile_slow.lib $(BROKEN_DIR)/abutment/wfg_tile_slow.lib \
	    --timing-type hold_rising --add 2.0 > /dev/null
	@$(call must_fail,$(MAKE) --no-print-directory check-abutment CHECK_LEVEL=wfg_tile CHECK_CORNERS=slow \
	    ABUT_VIEWS=$(BROKEN_DIR)/abutment ABUT_DIR=$(BROKEN_DIR)/abutment,abutment)
