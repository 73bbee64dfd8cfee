# ============================================================================
# equiv.mk
# Equivalence of the placed netlist with the RTL by eqcheck
# ============================================================================
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.

EQUIV_WORK := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/jialing_aoa/equiv
EQUIV_IN   := $(EQUIV_WORK)/in
EQUIV_THREADS := 8
EQUIV_LIBS := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

$(EQUIV_IN)/net.v: $(FLOW_RESULTS)/3_place.odb tools/write_netlist.tcl
	mkdir -p $(EQUIV_IN)
	ODB=$< OUT=$@ $(LAYPNR) -no_init -threads $(EQUIV_THREADS) -exit tools/write_netlist.tcl > $(EQUIV_WORK)/write_netlist.log 2>&1

$(EQUIV_IN)/ref.v: $(RTL) $(SRAM_LIB) tools/equiv.mk
	mkdir -p $(EQUIV_IN)
	$(GATESYN) ref --top jialing_aoa $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_IN)/findings.txt -o $@ $(RTL) > $(EQUIV_WORK)/ref.log 2>&1

$(EQUIV_WORK)/job.yaml: tools/equiv.mk
	mkdir -p $(EQUIV_WORK)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'jialing_aoa'" \
	  "verilog_design2_top: 'jialing_aoa'" \
	  "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(shell realpath $(lib))',)]" \
	  "registers: paired" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_axi']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['$(shell realpath $(FLOW_WORK)/objects/synth_stages)']" \
	  "budget_wall_s: 900" \
	  "threads: $(EQUIV_THREADS)" > $@
	sed -i "s/,]/]/" $@

# Only exit 0 is a proof; 2 (no answer) fails like 1.
.PHONY: equiv-place
equiv-place: $(EQUIV_IN)/net.v $(EQUIV_IN)/ref.v $(EQUIV_WORK)/job.yaml
	cd $(EQUIV_WORK) && $(shell command -v eqcheck) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -i "verdict" eqcheck.log | tail -1; exit $$status
