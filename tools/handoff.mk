# ============================================================================
# handoff.mk
# Hand-off views of the final database by laypnr
# ============================================================================

HANDOFF_DIR     := $(abspath $(BUILD))/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_THREADS := 2
HANDOFF_SCRIPT  := scripts/handoff_views.tcl
FINAL_ODB       := $(FLOW_RESULTS)/6_final.odb
HANDOFF_DESIGN  := $(HANDOFF_DIR)/jialing_aoa

# Every view is one laypnr session, timed into its own log.
# Words: log name, view, further variables
define handoff_view
	@test -n "$(LAYPNR)" || { echo "laypnr is not on PATH"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=$(2) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SRAM_LIB=$(SRAM_LIB) $(3) \
	  /usr/bin/time -f "$(1): %e s, %M KB" -o $(HANDOFF_LOGS)/$(1).time \
	  $(LAYPNR) -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@cat $(HANDOFF_LOGS)/$(1).time
endef

# ============================================================================
# Layout views
# ============================================================================
$(HANDOFF_DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DESIGN).lef: $(FINAL_GDS) $(HANDOFF_SCRIPT)
	$(call handoff_view,lef,lef)

# ============================================================================
# Netlists
# ============================================================================
$(HANDOFF_DESIGN).v $(HANDOFF_DESIGN)_power.v &: $(FINAL_GDS) $(HANDOFF_SCRIPT)
	$(call handoff_view,netlist,netlist)

# ============================================================================
# Parasitics
# ============================================================================
$(HANDOFF_DESIGN)_%.spef: $(FINAL_GDS) $(HANDOFF_SCRIPT)
	$(call handoff_view,spef_$*,spef,HANDOFF_RC=$*)

# ============================================================================
# Timing models
# ============================================================================
# Each corner in a session of its own, with the parasitics that sign-off
# pairs with it.
$(HANDOFF_DESIGN)_ss_100C_1v60.lib: $(HANDOFF_DESIGN)_max.spef $(SRAM_LIB) constraints/func.sdc $(HANDOFF_SCRIPT)
	$(call handoff_view,lib_ss_100C_1v60,liberty,HANDOFF_CORNER=ss_100C_1v60 HANDOFF_SPEF=$<)

$(HANDOFF_DESIGN)_tt_025C_1v80.lib: $(HANDOFF_DESIGN)_nom.spef $(SRAM_LIB) constraints/func.sdc $(HANDOFF_SCRIPT)
	$(call handoff_view,lib_tt_025C_1v80,liberty,HANDOFF_CORNER=tt_025C_1v80 HANDOFF_SPEF=$<)

$(HANDOFF_DESIGN)_ff_n40C_1v95.lib: $(HANDOFF_DESIGN)_min.spef $(SRAM_LIB) constraints/func.sdc $(HANDOFF_SCRIPT)
	$(call handoff_view,lib_ff_n40C_1v95,liberty,HANDOFF_CORNER=ff_n40C_1v95 HANDOFF_SPEF=$<)

# ============================================================================
# Constraints
# ============================================================================
$(HANDOFF_DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_DESIGN)_max.spef $(SRAM_LIB) $(HANDOFF_SCRIPT)
	$(call handoff_view,sdc_$*,sdc,HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF_DESIGN)_max.spef)

# ============================================================================
# Views and their check
# ============================================================================
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DESIGN),.gds .lef .v _power.v _max.spef _nom.spef _min.spef \
                   _ss_100C_1v60.lib _tt_025C_1v80.lib _ff_n40C_1v95.lib _func.sdc _shift.sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/check_handoff.py --def $(FINAL_DEF) --views $(HANDOFF_DIR) --self-test
