# ============================================================================
# Makefile
# Build, test and sign-off targets of Jialing-AOA
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD      ?= build
SIGNOFF    ?= signoff
CONFIG     := signoff/jialing_aoa.toml
RTL        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: all lint unit bench cases ci check-function check-flow check-early check-floorplan \
        accuracy clean

all: lint bench

# ---------------------------------------------------------------- RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module jialing_aoa $(RTL) \
	  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
	  -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v

# ---------------------------------------------------------------- verification
unit:
	tests/unit/run_all.sh

bench:
	tests/run_bench.sh

cases:
	$(PYTHON) tests/gen_cases.py

accuracy:
	$(PYTHON) model/accuracy.py

# ---------------------------------------------------------------- implementation
include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk

# ---------------------------------------------------------------- checks
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

check-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

ci: lint check-function place check-floorplan check-early equiv-place

clean:
	rm -rf $(BUILD)/*
