# ============================================================================
# flow.mk
# Synthesis, floorplan and placement with gatesyn and laypnr
# ============================================================================
# Each stage keeps its database and runs again only when the contents of its
# inputs change: a stage depends on a file of input sums, which is rewritten
# only when a sum differs.

BUILD   ?= build
PYTHON  ?= python3
RTL     ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOW_WORK     := $(abspath $(BUILD))/jialing_aoa
FLOW_RESULTS  := $(FLOW_WORK)/results
FLOW_KIT      := $(FLOW_WORK)/kit
FLOW_SUMS     := $(FLOW_WORK)/sums
SYNTH_NETLIST := $(FLOW_RESULTS)/1_synth.v
FLOOR_DEF     := $(FLOW_RESULTS)/2_floorplan.def
PLACED_DEF    := $(FLOW_RESULTS)/3_place.def

GATESYN := $(shell command -v gatesyn)
LAYPNR  := $(shell command -v laypnr)
THREADS := 4

KIT_REF     := $(PDK_ROOT)/sky130A/libs.ref
SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB    := $(FLOW_KIT)/$(SRAM).lib
SRAM_LEF    := $(FLOW_KIT)/$(SRAM).lef
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef

# ORFS runs its steps in order, so it gets one job whatever the caller asked.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) \
    RESULTS_DIR=$(FLOW_RESULTS) \
    LOG_DIR=$(FLOW_WORK)/logs \
    REPORTS_DIR=$(FLOW_WORK)/reports \
    OBJECTS_DIR=$(FLOW_WORK)/objects \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -no_init -threads $(THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl

# ============================================================================
# Input sums
# ============================================================================
define input_sums
	@test -n "$(GATESYN)" || { echo "gatesyn is not on PATH"; exit 1; }
	@test -n "$(LAYPNR)" || { echo "laypnr is not on PATH"; exit 1; }
	@mkdir -p $(FLOW_SUMS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $(notdir $@)"; fi
endef

.PHONY: flow-always
flow-always:

# ============================================================================
# Run-time SRAM views
# ============================================================================
# The Liberty asks 0.04 ns of slew at the address and mask pins, which stops
# repair; the copy drops that limit and the SDC sets the one held. The LEF has
# no antenna figures, so each input pin gets a gate area and the router
# protects the nets into it.
$(SRAM_LIB): $(KIT_REF)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(SRAM_LEF): $(KIT_REF)/sky130_sram_macros/lef/$(SRAM).lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_INPUTS := $(RTL) tools/synth.tcl constraints/func.sdc $(SRAM_LIB) $(SRAM_LEF)

$(FLOW_SUMS)/synth.sha256: flow-always $(SRAM_LIB) $(SRAM_LEF)
	$(call input_sums,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(FLOW_SUMS)/synth.sha256
	mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports
	SLOW_CELL_LIB=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) \
	TECH_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	$(GATESYN) tools/synth.tcl $@.tmp $(FLOW_WORK)/reports $(FLOW_WORK)/objects/synth_stages $(RTL) \
	    > $(FLOW_WORK)/logs/1_1_gatesyn.log 2>&1 || (tail -20 $(FLOW_WORK)/logs/1_1_gatesyn.log; exit 1)
	mv $@.tmp $@
	cp $@ $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	grep -h "^cells\|^registers\|^area\|^worst" $(FLOW_WORK)/reports/synth_results.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ============================================================================
# Floorplan
# ============================================================================
FLOORPLAN_HOOKS  := $(addprefix flow/,floorplan.tcl scan_swap.tcl macros.tcl pins.tcl sram_geometry.tcl \
                        tapcell.tcl regions.tcl pdn.tcl)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk $(FLOORPLAN_HOOKS) $(SRAM_LIB) $(SRAM_LEF)

$(FLOW_SUMS)/floorplan.sha256: flow-always $(SYNTH_NETLIST)
	$(call input_sums,$(FLOORPLAN_INPUTS))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_SUMS)/floorplan.sha256
	$(ORFS) do-floorplan
	$(call WRITE_DEF,$@,$(FLOOR_DEF))

.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# ============================================================================
# Placement
# ============================================================================
PLACE_INPUTS := $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk flow/detail_place.tcl

$(FLOW_SUMS)/place.sha256: flow-always $(FLOW_RESULTS)/2_floorplan.odb
	$(call input_sums,$(PLACE_INPUTS))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_SUMS)/place.sha256
	$(ORFS) do-place
	$(call WRITE_DEF,$@,$(PLACED_DEF))

.PHONY: place
place: $(FLOW_RESULTS)/3_place.odb
