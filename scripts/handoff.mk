# Hand-off views of both levels, included by scripts/checks.mk

.PHONY: handoff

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
