# ============================================================================
# handoff.mk
# Hand-off views of the three revisions, and their read-back
# ============================================================================

HANDOFF_DIR     := $(abspath $(BUILD))/handoff
HANDOFF_THREADS := 2
HANDOFF_SCRIPT  := scripts/handoff_views.tcl
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC      := max nom min
HANDOFF_LEFS    := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
STA             := $(shell command -v sta)

# One session a view, timed into its own log.
# Words: revision, log name, view, further variables, program
define handoff_session
	@test -n "$(5)" || { echo "$(3): the program for this view is not on PATH"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	HANDOFF_VIEW=$(3) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_SRAM_LIB=$(SRAM_LIB) $(4) \
	  /usr/bin/time -f "$(1) $(2): %e s, %M KB" -o $(HANDOFF_DIR)/$(1)/logs/$(2).time \
	  $(5) -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/logs/$(2).log; exit 1; }
	@cat $(HANDOFF_DIR)/$(1)/logs/$(2).time
endef

# laypnr's extract_parasitics read 4.4% more net capacitance than OpenRCX
# with the same rules (842.1 against 806.9 pF at max RC), which made top
# timing about 0.3 ns pessimistic. The SPEF is therefore extracted by
# OpenROAD from the DEF, as the sign-off timing does.
handoff_view = $(call handoff_session,$(1),$(2),$(3),$(4),$(LAYPNR))
handoff_spef = $(call handoff_session,$(1),$(2),$(3),$(4),$(OPENROAD))

# ============================================================================
# Views of one revision
# ============================================================================
# Words: revision, database, DEF, GDS, functional SDC
define handoff_revision
HANDOFF_$(1) := $(HANDOFF_DIR)/$(1)/jialing_aoa

$$(HANDOFF_$(1)).gds: $(4)
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1)).lef: $(4) $(HANDOFF_SCRIPT)
	$$(call handoff_view,$(1),lef,lef,HANDOFF_ODB=$(2))

$$(HANDOFF_$(1)).v $$(HANDOFF_$(1))_power.v &: $(4) $(HANDOFF_SCRIPT)
	$$(call handoff_view,$(1),netlist,netlist,HANDOFF_ODB=$(2))

$$(HANDOFF_$(1))_%.spef: $(4) $(HANDOFF_SCRIPT)
	$$(call handoff_spef,$(1),spef_$$*,spef,HANDOFF_DEF=$(3) HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_RC=$$*)

HANDOFF_VIEWS_$(1) := $$(addprefix $$(HANDOFF_$(1)),.gds .lef .v _power.v _max.spef _nom.spef _min.spef) \
                      $$(foreach corner,$(HANDOFF_CORNERS),$$(addprefix $$(HANDOFF_$(1))_,$$(corner).lib \
                        func_$$(corner).sdc shift_$$(corner).sdc))
endef

# ============================================================================
# Views of one corner
# ============================================================================
# Each corner in a session of its own, with the parasitics that sign-off
# pairs with it. The constraints of both modes are written at every corner,
# so that each port budget names the reference pin of that corner.
# Words: revision, corner, RC corner, database, functional SDC
define handoff_corner
$$(HANDOFF_$(1))_$(2).lib: $$(HANDOFF_$(1))_$(3).spef $(SRAM_LIB) $(5) $(HANDOFF_SCRIPT)
	$$(call handoff_view,$(1),lib_$(2),liberty,HANDOFF_ODB=$(4) HANDOFF_SDC=$(5) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$$<)

$$(HANDOFF_$(1))_func_$(2).sdc: $$(HANDOFF_$(1))_$(3).spef $(5) $(SRAM_LIB) $(HANDOFF_SCRIPT)
	$$(call handoff_view,$(1),sdc_func_$(2),sdc,HANDOFF_ODB=$(4) HANDOFF_SDC=$(5) HANDOFF_MODE=func HANDOFF_CORNER=$(2) HANDOFF_SPEF=$$<)

$$(HANDOFF_$(1))_shift_$(2).sdc: $$(HANDOFF_$(1))_$(3).spef constraints/shift.sdc $(SRAM_LIB) $(HANDOFF_SCRIPT)
	$$(call handoff_view,$(1),sdc_shift_$(2),sdc,HANDOFF_ODB=$(4) HANDOFF_SDC=constraints/shift.sdc HANDOFF_MODE=shift HANDOFF_CORNER=$(2) HANDOFF_SPEF=$$<)
endef

$(eval $(call handoff_revision,base,$(FLOW_RESULTS)/6_final.odb,$(FINAL_DEF),$(FINAL_GDS),constraints/func.sdc))
$(eval $(call handoff_revision,eco,$(ECO_WORK)/6_final.odb,$(ECO_WORK)/6_final.def,$(ECO_WORK)/6_final.gds,$(ECO_SDC)))
$(eval $(call handoff_revision,fix,$(FIX_WORK)/6_final.odb,$(FIX_WORK)/6_final.def,$(FIX_WORK)/6_final.gds,$(ECO_SDC)))
$(foreach index,1 2 3,$(eval $(call handoff_corner,base,$(word $(index),$(HANDOFF_CORNERS)),$(word $(index),$(HANDOFF_RC)),$(FLOW_RESULTS)/6_final.odb,constraints/func.sdc)))
$(foreach index,1 2 3,$(eval $(call handoff_corner,eco,$(word $(index),$(HANDOFF_CORNERS)),$(word $(index),$(HANDOFF_RC)),$(ECO_WORK)/6_final.odb,$(ECO_SDC))))
$(foreach index,1 2 3,$(eval $(call handoff_corner,fix,$(word $(index),$(HANDOFF_CORNERS)),$(word $(index),$(HANDOFF_RC)),$(FIX_WORK)/6_final.odb,$(ECO_SDC))))

# ============================================================================
# Views and their check
# ============================================================================
.PHONY: handoff handoff-read

handoff: $(HANDOFF_VIEWS_base) $(HANDOFF_VIEWS_eco) $(HANDOFF_VIEWS_fix)
	$(PYTHON) scripts/check_handoff.py --self-test --expect-moved 'adc_out\[[0-9]+\]' \
	  --revision base $(FINAL_DEF) $(HANDOFF_DIR)/base \
	  --revision eco $(ECO_WORK)/6_final.def $(HANDOFF_DIR)/eco \
	  --revision fix $(FIX_WORK)/6_final.def $(HANDOFF_DIR)/fix

# ============================================================================
# Read-back at a one-instance top
# ============================================================================
# Each revision is timed in both modes at every corner from its Liberty view
# and from its netlist with SPEF, one session each, and compared with its
# sign-off run.
HANDOFF_READ        := $(HANDOFF_DIR)/read
HANDOFF_READ_SCRIPT := scripts/top_read.tcl
HANDOFF_MODES       := func shift
SIGNOFF_BASE        ?= $(BUILD)/signoff/slack
SIGNOFF_ECO         ?= $(BUILD)/signoff/slack_eco
SIGNOFF_FIX         ?= $(BUILD)/signoff/jialing_aoa_fix

# Words: revision, mode, corner, view
define top_read_session
	@test -n "$(STA)" || { echo "sta is not on PATH"; exit 1; }
	@mkdir -p $(HANDOFF_READ)
	TOP_VIEWS=$(HANDOFF_DIR)/$(1) TOP_MODE=$(2) TOP_CORNER=$(3) TOP_VIEW=$(4) TOP_SRAM_LIB=$(SRAM_LIB) \
	  TOP_OUT=$(HANDOFF_READ)/$(1)_$(2)_$(3)_$(4).tsv \
	  /usr/bin/time -f "read $(1) $(2) $(3) $(4): %e s, %M KB" -o $(HANDOFF_READ)/$(1)_$(2)_$(3)_$(4).time \
	  $(STA) -no_init -no_splash -threads 1 -exit $(HANDOFF_READ_SCRIPT) > $(HANDOFF_READ)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF_READ)/$(1)_$(2)_$(3)_$(4).log; exit 1; }
	@cat $(HANDOFF_READ)/$(1)_$(2)_$(3)_$(4).time
endef

# Words: revision, mode
define top_read_mode
$(HANDOFF_READ)/$(1)_$(2)_%_liberty.tsv: $$(HANDOFF_VIEWS_$(1)) $(HANDOFF_READ_SCRIPT)
	$$(call top_read_session,$(1),$(2),$$*,liberty)

$(HANDOFF_READ)/$(1)_$(2)_%_netlist.tsv: $$(HANDOFF_VIEWS_$(1)) $(HANDOFF_READ_SCRIPT)
	$$(call top_read_session,$(1),$(2),$$*,netlist)

HANDOFF_READS_$(1) += $$(foreach corner,$(HANDOFF_CORNERS),$$(foreach view,liberty netlist,$(HANDOFF_READ)/$(1)_$(2)_$$(corner)_$$(view).tsv))
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call top_read_mode,base,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call top_read_mode,eco,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call top_read_mode,fix,$(mode))))

handoff-read: $(HANDOFF_READS_base) $(HANDOFF_READS_eco) $(HANDOFF_READS_fix)
	$(PYTHON) scripts/compare_top.py --reads $(HANDOFF_READ) --table $(HANDOFF_READ)/comparison.txt \
	  --revision base $(SIGNOFF_BASE) \
	  --revision eco $(SIGNOFF_ECO) \
	  --revision fix $(SIGNOFF_FIX)
