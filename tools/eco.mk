# ============================================================================
# eco.mk
# ECO revision on the routed base database with laypnr
# ============================================================================
# The base stages of flow.mk stay as they are and rebuild the base database.
# The ECO reads its final database and writes its own results beside it.

ECO_WORK    := $(abspath $(BUILD))/jialing_aoa_eco
ECO_CONFIG  := signoff/jialing_aoa_eco.toml
ECO_THREADS := 3
ECO_SCRIPTS := eco/eco.tcl eco/pins.tcl eco/repeaters.tcl flow/sram_geometry.tcl
ECO_SDC     := constraints/eco/func.sdc
KIT_GDS     := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
               $(KIT_REF)/sky130_sram_macros/gds/$(SRAM).gds

.PHONY: eco eco-signoff eco-own

# The finish stage writes the base database, its SPEF and the KLayout
# technology files, so the final GDS stands for all of them.
$(FLOW_RESULTS)/6_final.odb: $(FINAL_GDS)

# ============================================================================
# ECO database
# ============================================================================
$(ECO_WORK)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_SCRIPTS) $(ECO_SDC) tools/eco.mk
	mkdir -p $(ECO_WORK)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	ECO_BASE=$(FLOW_RESULTS) ECO_RESULTS=$(ECO_WORK) ECO_SDC=$(abspath $(ECO_SDC)) \
	SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) \
	  $(LAYPNR) -no_init -threads $(ECO_THREADS) -exit eco/eco.tcl \
	    > $(ECO_WORK)/eco.log 2>&1 || (tail -30 $(ECO_WORK)/eco.log; exit 1)
	cat $(ECO_WORK)/eco_before.rpt $(ECO_WORK)/eco_after.rpt

# ============================================================================
# ECO GDS
# ============================================================================
# The stock technology file names its LEFs relative to the base DEF's
# folder, so the ECO gets a copy with absolute paths.
$(ECO_WORK)/6_final.gds: $(ECO_WORK)/6_final.odb
	sed -e 's#<lef-files>.*</lef-files>#<lef-files>$(FLOW_WORK)/objects/klayout_tech.lef</lef-files><lef-files>$(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef</lef-files><lef-files>$(SRAM_LEF)</lef-files>#' \
	  $(FLOW_WORK)/objects/klayout.lyt > $(ECO_WORK)/klayout.lyt
	klayout -zz -rd design_name=jialing_aoa -rd in_def=$(ECO_WORK)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(ECO_WORK)/6_1_merged.gds \
	  -rd tech_file=$(ECO_WORK)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_WORK)/gds.log 2>&1 || (tail -20 $(ECO_WORK)/gds.log; exit 1)
	$(PYTHON) flow/gds_pins.py $(ECO_WORK)/6_1_merged.gds
	mv $(ECO_WORK)/6_1_merged.gds $@

eco: $(ECO_WORK)/6_final.gds

# ============================================================================
# ECO sign-off
# ============================================================================
eco-signoff: eco
	$(SIGNOFF) run $(ECO_CONFIG) --out $(BUILD)/signoff/jialing_aoa_eco

# ============================================================================
# Own checks of the ECO revision
# ============================================================================
# The scan shift and the clock-tree report read the ECO's netlist and DEF.
# The floorplan check holds the base pin sides, which the ECO changes, so it
# is not run here.
eco-own: eco
	@failed=""; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan \
	  CHECK_WORK=$(ECO_WORK)/checks SCAN_NETLIST=$(ECO_WORK)/6_final.v || failed="$$failed check-scan"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x \
	  CHECK_WORK=$(ECO_WORK)/checks RESET_X_NETLIST=$(ECO_WORK)/6_final.v || failed="$$failed check-reset-x"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-clock-tree \
	  CHECK_WORK=$(ECO_WORK)/checks CLOCK_TREE_DEF=$(ECO_WORK)/6_final.def || failed="$$failed report-clock-tree"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares \
	  CHECK_WORK=$(ECO_WORK)/checks SPARE_DEF=$(ECO_WORK)/6_final.def || failed="$$failed check-spares"; \
	if [ -n "$$failed" ]; then echo "ECO-OWN FAIL:$$failed"; exit 1; fi; \
	echo "ECO-OWN PASS: check-scan check-reset-x report-clock-tree check-spares"
