# ============================================================================
# area.mk
# Area-mapped gatesyn netlist for size comparison
# ============================================================================
# The netlist and its reports go to a folder of their own, and no stage of
# the layout reads them. This file stays apart from flow.mk, whose contents
# are an input of the clock-tree stage.

AREA_WORK    := $(abspath $(BUILD))/synth_area
AREA_NETLIST := $(AREA_WORK)/results/1_synth_area.v

$(AREA_NETLIST): $(RTL) tools/synth_area.tcl constraints/func.sdc $(SRAM_LIB) $(SRAM_LEF)
	@test -n "$(GATESYN)" || { echo "gatesyn is not on PATH"; exit 1; }
	mkdir -p $(AREA_WORK)/results $(AREA_WORK)/logs
	SLOW_CELL_LIB=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) \
	TECH_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	$(GATESYN) tools/synth_area.tcl $@.tmp $(AREA_WORK)/reports $(RTL) \
	    > $(AREA_WORK)/logs/gatesyn.log 2>&1 || (tail -20 $(AREA_WORK)/logs/gatesyn.log; exit 1)
	mv $@.tmp $@
	grep -h "^cells\|^registers\|^area\|^worst" $(AREA_WORK)/reports/synth_results.txt

.PHONY: synth-area
synth-area: $(AREA_NETLIST)
