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
        accuracy signoff pictures clean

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
include tools/handoff.mk
include tools/eco.mk
include tools/area.mk

# ---------------------------------------------------------------- checks
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

check-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

ci: lint check-function place check-floorplan check-early equiv-place

# ---------------------------------------------------------------- sign-off
# The whole sign-off of the base layout and of the ECO revision, the
# project's own checks of both, and the hand-off views. The two sign-off
# runs go side by side at four jobs each, which fits the machine's memory.
# Every step runs, also after a failure, and any failure fails the target.
# SIGNOFF_FLAGS holds the release bars and records the figures in runs/ by
# default.
SIGNOFF_FLAGS ?= --release --record

signoff: final eco
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/jialing_aoa \
	  > $(BUILD)/signoff/jialing_aoa.log 2>&1 & base=$$!; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/jialing_aoa_eco \
	  > $(BUILD)/signoff/jialing_aoa_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat $(BUILD)/signoff/jialing_aoa.log $(BUILD)/signoff/jialing_aoa_eco.log; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory eco-own || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

pictures: final
	QT_QPA_PLATFORM=offscreen PICTURE_SRAM_LEF=$(abspath $(SRAM_LEF)) \
	  PICTURE_DEF=$(abspath $(FLOW_RESULTS))/6_final.def PICTURE_RESOLUTION=2.0 \
	  PICTURE_PNG=$(abspath $(BUILD))/routed.png openroad -no_init -exit scripts/layout_picture.tcl
	convert $(BUILD)/routed.png -resize 1200x -colors 64 doc/images/routed.png
	convert $(BUILD)/routed.png -resize 600x -colors 48 doc/images/routed_small.png

clean:
	rm -rf $(BUILD)/*
