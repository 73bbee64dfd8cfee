# ============================================================================
# checks.mk
# Reset, scan and clock-tree checks of the project
# ============================================================================

BUILD  ?= build
PYTHON ?= python3

CHECK_WORK    := $(abspath $(BUILD))/checks
CHECK_RESULTS := $(abspath $(BUILD))/jialing_aoa/results
CELL_MODELS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL    := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
POPPY         := $(shell command -v poppy)

# The kit's cell models run without timing, so that every register of a
# netlist starts from X. UNIT_DELAY must be defined, even if empty, because
# the models place it between a primitive's name and its instance.
POPPY_SIM = timeout 600 $(POPPY) sim --seed 1 --threads 3 --build-threads 3 -DUNIT_DELAY= -nospecify

# Words: file list, design files, testbench
define sim_files
	printf '%s\n' $(2) $(SRAM_MODEL) "-v $(CELL_MODELS)/primitives.v" "-v $(CELL_MODELS)/sky130_fd_sc_hd.v" $(3) > $(1)
endef

# Words: verdict word, run name, log, exit status variable
define sim_verdict
	verdict=$$(grep -m 1 '^$(1) \(PASS\|FAIL\)' $(3)); \
	if [ -z "$$verdict" ]; then \
	  echo "$(1) FAIL ($(2)): no verdict, exit $$$(4): $$(grep -m 1 -i 'error' $(3)) (log $(3))"; \
	  false; \
	else \
	  echo "$$verdict" | sed "s/^$(1) \(PASS\|FAIL\):/$(1) \1 ($(2)):/"; \
	  [ $$$(4) -eq 0 ] && echo "$$verdict" | grep -q '^$(1) PASS'; \
	fi
endef

.PHONY: check-reset-x check-scan report-clock-tree signoff-own

# ============================================================================
# Unknown outputs after reset
# ============================================================================
RESET_X_RTL     ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_X_NETLIST ?= $(CHECK_RESULTS)/1_synth.v
RESET_X_BENCH   := tests/xcheck/reset_x_tb.sv
RESET_X_WORK    := $(CHECK_WORK)/reset_x

check-reset-x:
	@test -n "$(POPPY)" || { echo "RESET-X FAIL: poppy is not on PATH"; exit 1; }
	@mkdir -p $(RESET_X_WORK)
	@$(call sim_files,$(RESET_X_WORK)/rtl.f,$(RESET_X_RTL),$(RESET_X_BENCH))
	@$(call sim_files,$(RESET_X_WORK)/netlist.f,$(RESET_X_NETLIST),$(RESET_X_BENCH))
	@failed=0; \
	for run in rtl netlist; do \
	  log=$(RESET_X_WORK)/$$run.log; \
	  if [ $$run = netlist ] && [ ! -f $(RESET_X_NETLIST) ]; then \
	    echo "RESET-X FAIL (netlist): $(RESET_X_NETLIST) is missing"; \
	    failed=1; \
	    continue; \
	  fi; \
	  $(POPPY_SIM) -f $(RESET_X_WORK)/$$run.f --top reset_x_tb > $$log 2>&1; \
	  status=$$?; \
	  { $(call sim_verdict,RESET-X,$$run,$$log,status); } || failed=1; \
	done; \
	exit $$failed

# ============================================================================
# Assertions from random start values
# ============================================================================
# The power-up bench of make powerup, with the design in two states from the
# seed's random values. The simulator's own seed draws the bench's payload
# and, with +random_reset, the reset lengths. A failed assertion does not
# stop poppy, so its exit status and first error decide before the bench's
# verdict line.
POWERUP_RTL     ?= $(RESET_X_RTL)
POWERUP_BENCH   := tests/powerup/powerup_tb.sv
POWERUP_CASE    := tests/cases/multipath_a.hex
POWERUP_WORK    := $(CHECK_WORK)/powerup
POWERUP_MINIMUM := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
POWERUP_RANDOM  := 17 18 19 20 21 22 23 24

.PHONY: check-powerup
check-powerup:
	@test -n "$(POPPY)" || { echo "POWERUP FAIL: poppy is not on PATH"; exit 1; }
	@mkdir -p $(POWERUP_WORK)
	@$(call sim_files,$(POWERUP_WORK)/rtl.f,$(POWERUP_RTL),$(POWERUP_BENCH))
	@failed=0; \
	for seed in $(POWERUP_MINIMUM) $(POWERUP_RANDOM); do \
	  log=$(POWERUP_WORK)/seed$$seed.log; \
	  lengths=; \
	  case " $(POWERUP_RANDOM) " in *" $$seed "*) lengths=+random_reset ;; esac; \
	  timeout 600 $(POPPY) sim --seed $$seed --threads 3 --build-threads 3 -DUNIT_DELAY= -nospecify \
	    --two-state=random:$$seed --two-state-module jialing_aoa \
	    -f $(POWERUP_WORK)/rtl.f --top powerup_tb +case=$(POWERUP_CASE) $$lengths > $$log 2>&1; \
	  status=$$?; \
	  error=$$(grep -m 1 '^ERROR' $$log); \
	  if [ $$status -ne 0 ] && [ -n "$$error" ]; then \
	    echo "POWERUP FAIL (seed $$seed): exit $$status, $$error ($$(grep -c '^ERROR' $$log) errors, log $$log)"; \
	    failed=1; \
	  else \
	    { $(call sim_verdict,POWERUP,seed $$seed,$$log,status); } || failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "POWERUP PASS: $(words $(POWERUP_MINIMUM) $(POWERUP_RANDOM)) seeds"; \
	exit $$failed

# ============================================================================
# Scan shift through every chain
# ============================================================================
SCAN_NETLIST ?= $(CHECK_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(CHECK_RESULTS)/scan_chains.txt
SCAN_BENCH   := tests/scan/scan_shift_tb.sv
SCAN_WORK    := $(CHECK_WORK)/scan

check-scan:
	@test -n "$(POPPY)" || { echo "SCAN FAIL: poppy is not on PATH"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "SCAN FAIL: chain file $(SCAN_CHAINS) is missing"; exit 1; }
	@test -f $(SCAN_NETLIST) || { echo "SCAN FAIL: netlist $(SCAN_NETLIST) is missing"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@$(PYTHON) tests/scan/scan_chains.py $(SCAN_CHAINS) $(SCAN_WORK)/scan_chains.svh
	@$(call sim_files,$(SCAN_WORK)/scan.f,+incdir+$(SCAN_WORK) $(SCAN_NETLIST),$(SCAN_BENCH))
	@$(POPPY_SIM) -f $(SCAN_WORK)/scan.f --top scan_shift_tb > $(SCAN_WORK)/scan.log 2>&1; \
	status=$$?; \
	$(call sim_verdict,SCAN,netlist,$(SCAN_WORK)/scan.log,status)

# ============================================================================
# Clock tree
# ============================================================================
# The report reads the routed layout with the run-time SRAM views. A Tcl
# report runs in openroad, as its own header asks.
CLOCK_TREE_TCL ?= openroad -exit
CLOCK_TREE_DEF ?= $(CHECK_RESULTS)/5_route.def
CLOCK_TREE_LIB ?= $(abspath $(BUILD))/jialing_aoa/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
CLOCK_TREE_LEF ?= $(abspath $(BUILD))/jialing_aoa/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef

report-clock-tree:
	@script=$$(ls scripts/clock_tree_report.* 2>/dev/null | head -1); \
	if [ -z "$$script" ]; then echo "CLOCK-TREE FAIL: scripts/clock_tree_report.* is missing"; exit 1; fi; \
	mkdir -p $(CHECK_WORK); \
	case $$script in \
	  *.tcl) runner="$(CLOCK_TREE_TCL)" ;; \
	  *.py)  runner="$(PYTHON)" ;; \
	  *)     echo "CLOCK-TREE FAIL: no runner for $$script"; exit 1 ;; \
	esac; \
	CLOCK_DEF=$(CLOCK_TREE_DEF) CLOCK_SRAM_LIB=$(CLOCK_TREE_LIB) CLOCK_SRAM_LEF=$(CLOCK_TREE_LEF) \
	  timeout 1200 $$runner $$script > $(CHECK_WORK)/clock_tree.log 2>&1; \
	status=$$?; \
	cat $(CHECK_WORK)/clock_tree.log; \
	[ $$status -eq 0 ] || echo "CLOCK-TREE FAIL: $$script exited $$status"; \
	exit $$status

# ============================================================================
# Spare cells
# ============================================================================
# Counts, area and reach of the spare clusters, with a map of them.
SPARE_DEF  ?= $(CHECK_RESULTS)/6_final.def
SPARE_LIST ?= $(CHECK_RESULTS)/spares.tsv
SPARE_WORK := $(CHECK_WORK)/spares
SPARE_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

.PHONY: check-spares
check-spares:
	@mkdir -p $(SPARE_WORK)
	@$(PYTHON) scripts/spare_report.py --def $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	  --spares $(SPARE_LIST) --scan-chains $(SCAN_CHAINS) --out $(SPARE_WORK)/report.txt --png $(SPARE_WORK)/map.png

# ============================================================================
# Own sign-off checks
# ============================================================================
# Every check runs, also after a failure, and the last line lists the ones
# that failed.
SIGNOFF_OWN_CHECKS := check-reset-x check-powerup check-scan report-clock-tree check-floorplan check-spares

signoff-own:
	@failed=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "---- $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF-OWN FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF-OWN PASS: $(SIGNOFF_OWN_CHECKS)"
