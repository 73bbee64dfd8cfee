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

.PHONY: all lint unit bench powerup powerup-fix cases formal ci check-function check-flow check-early check-floorplan \
        accuracy power-sources signoff pictures power-breakdown clean

all: lint bench powerup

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

powerup:
	BUILD_DIR=$(BUILD)/powerup tests/powerup/run.sh

powerup-fix: fix-sources
	BUILD_DIR=$(BUILD)/jialing_aoa_fix/powerup DESIGN_FILE=eco/fix/design.json tests/powerup/run.sh

cases:
	$(PYTHON) tests/gen_cases.py

formal:
	tests/formal/run.sh

accuracy:
	$(PYTHON) model/accuracy.py

# ---------------------------------------------------------------- implementation
include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk
include tools/eco.mk
include tools/fix.mk
include tools/area.mk
include tools/handoff.mk

# ---------------------------------------------------------------- feed points
# Sign-off feeds the supply grid at the ends of the met5 straps, which move
# with the die. Both configurations include this file, and sign-off stops
# with an error when an included file is missing, so every target that runs
# it depends on the file. The grid is fixed from the floorplan on.
POWER_SOURCES := $(FLOW_WORK)/power_sources.toml

$(POWER_SOURCES): $(FLOW_RESULTS)/2_floorplan.odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(FLOOR_DEF) --out $@

power-sources: $(POWER_SOURCES)

eco-signoff: $(POWER_SOURCES)

# ---------------------------------------------------------------- checks
check-function: $(POWER_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

check-early: place $(POWER_SOURCES)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: place floorplan
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan $(FLOOR_DEF) --config flow/config.mk

ci: lint powerup place check-function formal check-floorplan check-early equiv-place

# ---------------------------------------------------------------- sign-off
# The whole sign-off of the base layout, of the ECO revision and of the fix
# revision, the project's own checks of all three, the hand-off views and
# their read-back at a one-instance top. The base and ECO runs go side by
# side at four jobs each, and the fix's runs after them at eight: with all
# three side by side, 47 GB of memory ran out and the fix's run was stopped
# (run r36c). Every step runs, also after a failure, and any failure fails
# the target.
# SIGNOFF_FLAGS holds the release bars by default. A release run compares
# its figures with runs/signoff.csv and cannot record them.
SIGNOFF_FLAGS ?= --release

signoff: final eco fix $(POWER_SOURCES)
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/jialing_aoa \
	  > $(BUILD)/signoff/jialing_aoa.log 2>&1 & base=$$!; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/jialing_aoa_eco \
	  > $(BUILD)/signoff/jialing_aoa_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	$(SIGNOFF) run $(FIX_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/jialing_aoa_fix \
	  > $(BUILD)/signoff/jialing_aoa_fix.log 2>&1 || status=1; \
	cat $(BUILD)/signoff/jialing_aoa.log $(BUILD)/signoff/jialing_aoa_eco.log $(BUILD)/signoff/jialing_aoa_fix.log; \
	$(MAKE) --no-print-directory powerup || status=1; \
	$(MAKE) --no-print-directory powerup-fix || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory eco-own || status=1; \
	$(MAKE) --no-print-directory fix-own || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-read SIGNOFF_BASE=$(BUILD)/signoff/jialing_aoa \
	  SIGNOFF_ECO=$(BUILD)/signoff/jialing_aoa_eco SIGNOFF_FIX=$(BUILD)/signoff/jialing_aoa_fix || status=1; \
	exit $$status

# ---------------------------------------------------------------- pictures
# The wiring, the cells and the power grid are saved as separate passes and
# blended, so that the power straps stay visible over the signal wiring. The
# inset is the middle of the solver region, where the global route is
# tightest. The route guides are written before the hook after global
# routing reroutes a few nets, and the last congestion report after it, so a
# gcell of that report may differ from the map by a track.
PICTURES      := $(BUILD)/pictures
INSET         := 1720 700 1840 780
LAYER_LEGEND  := -font DejaVu-Sans -pointsize 14 -gravity southwest \
                 -fill '\#5c84ff' -annotate +12+6 met1 -fill '\#ff5050' -annotate +60+6 met2 \
                 -fill '\#50f050' -annotate +108+6 met3 -fill '\#ffc828' -annotate +156+6 met4 \
                 -fill white -annotate +204+6 'signal wiring' \
                 -fill white -annotate +330+6 'met4 and' -fill '\#c8a0ff' -annotate +404+6 met5 \
                 -fill white -annotate +450+6 'power straps'

pictures: final
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_SRAM_LEF=$(abspath $(SRAM_LEF)) PICTURE_DEF=$(FINAL_DEF) \
	  PICTURE_DIR=$(abspath $(PICTURES)) PICTURE_RESOLUTION=0.75 \
	  PICTURE_INSET="$(INSET)" PICTURE_INSET_RESOLUTION=0.1 \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(PICTURES)/layout_picture.log 2>&1 \
	  || (tail -20 $(PICTURES)/layout_picture.log; exit 1)
	convert $(PICTURES)/signal.png \( $(PICTURES)/cells.png -evaluate multiply 0.3 \) -compose lighten -composite \
	  \( $(PICTURES)/power.png -evaluate multiply 0.8 \) -compose screen -composite $(PICTURES)/routed.png
	convert $(PICTURES)/inset_signal.png \( $(PICTURES)/inset_cells.png -evaluate multiply 0.3 \) -compose lighten -composite \
	  \( $(PICTURES)/inset_power.png -evaluate multiply 0.8 \) -compose screen -composite $(PICTURES)/inset.png
	convert $(PICTURES)/routed.png -fill none -stroke white -strokewidth 6 \
	  -draw "rectangle $$(cat $(PICTURES)/inset_frame.txt)" +stroke -filter Box -resize 1184x \
	  -bordercolor black -border 8 -background black -gravity south -splice 0x24 $(LAYER_LEGEND) \
	  -colors 192 doc/images/routed.png
	convert $(PICTURES)/routed.png -filter Box -resize 592x -bordercolor black -border 4 -colors 128 \
	  doc/images/routed_small.png
	convert $(PICTURES)/inset.png -background black -gravity south -splice 0x24 $(LAYER_LEGEND) \
	  -gravity southeast -fill white -annotate +12+6 'solver region, x $(word 1,$(INSET)) to $(word 3,$(INSET)) um, y $(word 2,$(INSET)) to $(word 4,$(INSET)) um' \
	  -colors 192 doc/images/routed_solver.png
	set -o pipefail; $(PYTHON) scripts/congestion_map.py --guide $(FLOW_RESULTS)/route.guide --def $(GRT_DEF) \
	  --tech-lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef --macro-lef $(SRAM_LEF) \
	  --settings flow/global_route.tcl --config flow/config.mk \
	  --report $(FLOW_WORK)/reports/congestion_post_recover_power.rpt \
	  --ppm $(PICTURES)/congestion.ppm | tee $(PICTURES)/congestion.txt
	convert $(PICTURES)/congestion_legend.ppm -scale 384x14\! $(PICTURES)/congestion_legend.png
	convert $(PICTURES)/congestion.ppm -bordercolor black -border 24x0 -background black \
	  -gravity north -splice 0x34 -font DejaVu-Sans -fill white -pointsize 17 \
	  -annotate +0+8 'Global route usage over estimated track capacity, worst of met1 to met4 in each gcell' \
	  -gravity south -splice 0x58 $(PICTURES)/congestion_legend.png -gravity southwest -geometry +40+30 -composite \
	  -pointsize 13 -annotate +36+10 '0%' -annotate +188+10 '50%' -annotate +346+10 '100%' -annotate +404+10 '120%' \
	  -annotate +560+30 'grey: SRAM, no tracks in the estimate' \
	  -annotate +560+10 "cyan squares: gcells over capacity in the router's own report" \
	  doc/images/congestion.png

# ---------------------------------------------------------------- power
# The breakdown reads a sign-off run that holds the power check, and the
# layout that the run read, so both must come from the same build.
POWER_RUN      ?= $(BUILD)/signoff/jialing_aoa
POWER_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
POWER_DEF      ?= $(FINAL_DEF)
POWER_SRAM_LEF ?= $(SRAM_LEF)
POWER_TABLES   ?= $(BUILD)/power/tables.rst

power-breakdown:
	mkdir -p $(dir $(POWER_TABLES))
	BUILD_DIR=$(BUILD)/activity tests/power/run_activity.sh
	$(PYTHON) scripts/power_breakdown.py --report $(POWER_RUN)/report.json \
	  --instances $(POWER_RUN)/power/instances.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	  --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef --lef $(POWER_SRAM_LEF) \
	  --sram-liberty $(KIT_REF)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib \
	  --limits signoff/jialing_aoa.limits.toml \
	  --counters $(BUILD)/activity/run.workload.log --dump $(BUILD)/activity/workload.vcd \
	  --out $(POWER_TABLES)

clean:
	rm -rf $(BUILD)/*
