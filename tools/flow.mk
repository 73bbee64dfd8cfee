# ============================================================================
# flow.mk
# Implementation stages with gatesyn and laypnr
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
CTS_DEF       := $(FLOW_RESULTS)/4_cts.def
GRT_DEF       := $(FLOW_RESULTS)/5_1_grt.def
ROUTER_ODB    := $(FLOW_RESULTS)/5_3_fillcell.odb
ROUTER_DEF    := $(FLOW_RESULTS)/5_3_fillcell.def
ROUTED_DEF    := $(FLOW_RESULTS)/5_route.def
FINAL_DEF     := $(FLOW_RESULTS)/6_final.def
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds

GATESYN := $(shell command -v gatesyn)
LAYPNR  := $(shell command -v laypnr)
# Placement differs with the thread count, so the flow is pinned to four
# threads, the count of run r09f.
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
    SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
    CTS_ARGS='$(TREE_ARGS)'

# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
# The bound must clear the builder's own reserve for legalizing and routing
# (CTS-0911, about 0.35 to 0.42 ns here). Under it, at 0.2 ns, the builder
# made leaves of five to eight registers and a tree two levels deeper.
TREE_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 0.45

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
PLACE_INPUTS := $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk flow/detail_place.tcl \
                flow/scan_stitch.tcl

$(FLOW_SUMS)/place.sha256: flow-always $(FLOW_RESULTS)/2_floorplan.odb
	$(call input_sums,$(PLACE_INPUTS))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_SUMS)/place.sha256
	$(ORFS) do-place
	$(call WRITE_DEF,$@,$(PLACED_DEF))

.PHONY: place
place: $(FLOW_RESULTS)/3_place.odb

# ============================================================================
# Clock tree
# ============================================================================
CTS_HOOKS  := $(addprefix flow/,cts.tcl post_cts.tcl legalize.tcl sram_geometry.tcl detail_place.tcl spares.tcl spare_sites.py)
CTS_INPUTS := $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc flow/config.mk constraints/func.sdc \
              tools/flow.mk $(CTS_HOOKS)

$(FLOW_SUMS)/cts.sha256: flow-always $(FLOW_RESULTS)/3_place.odb
	$(call input_sums,$(CTS_INPUTS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_SUMS)/cts.sha256
	$(ORFS) do-cts
	$(call WRITE_DEF,$@,$(CTS_DEF))

.PHONY: cts
cts: $(FLOW_RESULTS)/4_cts.odb

# ============================================================================
# Global and detailed routing
# ============================================================================
# Global routing is a target of its own, so that congestion and timing are
# judged before the detailed router starts.
GRT_INPUTS := $(FLOW_RESULTS)/4_cts.odb flow/config.mk flow/global_route.tcl flow/antenna.tcl \
              flow/legalize.tcl flow/detail_place.tcl

$(FLOW_SUMS)/grt.sha256: flow-always $(FLOW_RESULTS)/4_cts.odb
	$(call input_sums,$(GRT_INPUTS))

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_SUMS)/grt.sha256
	$(ORFS) do-5_1_grt
	$(call WRITE_DEF,$@,$(GRT_DEF))

.PHONY: grt
grt: $(FLOW_RESULTS)/5_1_grt.odb

ROUTE_INPUTS := $(FLOW_RESULTS)/5_1_grt.odb flow/config.mk flow/detail_route.tcl

$(FLOW_SUMS)/route.sha256: flow-always $(FLOW_RESULTS)/5_1_grt.odb
	$(call input_sums,$(ROUTE_INPUTS))

$(ROUTER_ODB): $(FLOW_SUMS)/route.sha256
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

.PHONY: route
route: $(ROUTER_ODB)

# ============================================================================
# Hold repair on the routed layout
# ============================================================================
# The router's database stays as it is. The repair times it with the
# parasitics that sign-off extracts from its DEF, by OpenROAD with the
# hand-off script, and writes 5_4_hold.odb, which the finish stage reads as
# 5_route.odb. ORFS runs the script, so that it reads the margins and the
# seed from config.mk.
#
# Sign-off reads the SDC in one session per corner, so a port budget takes
# its reference pin at ff alone. A session of both corners chose another pin,
# and scan_in[4] came out 1.1 ps under the margin at sign-off. The repair
# therefore reads the constraints as written by a session at ff.
HOLD_WORK   := $(FLOW_WORK)/objects/hold
HOLD_LEFS   := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
HOLD_INPUTS := $(ROUTER_ODB) flow/config.mk flow/hold.tcl flow/detail_place.tcl constraints/func.sdc tools/flow.mk \
               scripts/handoff_views.tcl $(SRAM_LIB) $(SRAM_LEF)
OPENROAD    := $(shell command -v openroad)

# Without -hold_missed_only, laypnr's hold repair also pads ends that already
# meet the margin: on the release layout it added 566 buffers and sized 415
# cells for 50 ends under 0.15 ns, against 51 buffers with it.
HOLD_REPAIR_ARGS := -hold_missed_only

# One session of the hand-off script.
# Words: log name, view, further variables, program
define routed_view
	HANDOFF_VIEW=$(2) HANDOFF_OUT=$(HOLD_WORK) $(3) \
	  $(4) -no_init -threads $(THREADS) -exit scripts/handoff_views.tcl > $(FLOW_WORK)/logs/5_4_$(1).log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/logs/5_4_$(1).log; exit 1; }
endef

$(FLOW_SUMS)/hold.sha256: flow-always $(ROUTER_ODB)
	$(call input_sums,$(HOLD_INPUTS))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_SUMS)/hold.sha256
	@test -n "$(OPENROAD)" || { echo "openroad is not on PATH"; exit 1; }
	rm -rf $(HOLD_WORK) $(FLOW_RESULTS)/5_4_hold.odb
	mkdir -p $(HOLD_WORK)
	$(call WRITE_DEF,$(ROUTER_ODB),$(ROUTER_DEF))
	$(call routed_view,spef_max,spef,HANDOFF_DEF=$(ROUTER_DEF) HANDOFF_LEFS="$(HOLD_LEFS)" HANDOFF_RC=max,$(OPENROAD))
	$(call routed_view,spef_min,spef,HANDOFF_DEF=$(ROUTER_DEF) HANDOFF_LEFS="$(HOLD_LEFS)" HANDOFF_RC=min,$(OPENROAD))
	$(call routed_view,sdc_ff,sdc,HANDOFF_ODB=$(ROUTER_ODB) HANDOFF_SDC=constraints/func.sdc HANDOFF_MODE=func \
	  HANDOFF_CORNER=ff_n40C_1v95 HANDOFF_SPEF=$(HOLD_WORK)/jialing_aoa_min.spef HANDOFF_SRAM_LIB=$(SRAM_LIB),$(LAYPNR))
	HOLD_SPEF_DIR=$(HOLD_WORK) HOLD_SDC=$(HOLD_WORK)/jialing_aoa_func_ff_n40C_1v95.sdc HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=5_4_hold > /dev/null \
	  || (tail -30 $(FLOW_WORK)/logs/5_4_hold.log; exit 1)
	cp $(FLOW_RESULTS)/5_4_hold.odb $@
	$(call WRITE_DEF,$@,$(ROUTED_DEF))
	cat $(FLOW_WORK)/reports/5_4_hold.rpt

.PHONY: hold
hold: $(FLOW_RESULTS)/5_route.odb

# ============================================================================
# Final database and GDS
# ============================================================================
# The stock stream puts pin shapes on datatype 16 only. The copy on datatype
# 20 is what the decks and a parent level read as the pin.
FINAL_INPUTS := $(FLOW_RESULTS)/5_route.odb flow/config.mk flow/gds_pins.py

$(FLOW_SUMS)/final.sha256: flow-always $(FLOW_RESULTS)/5_route.odb
	$(call input_sums,$(FINAL_INPUTS))

$(FINAL_GDS): $(FLOW_SUMS)/final.sha256
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(PYTHON) flow/gds_pins.py $@

.PHONY: final
final: $(FINAL_GDS)
