# ============================================================================
# fix.mk
# Metal-only fix revision on the ECO revision's database
# ============================================================================
# The change request's RTL and bench are patches in eco/fix, applied to
# copies in the fix's build folder. gatesyn synthesizes the patched RTL for
# the equivalence check, and an OpenROAD session wires the spares and routes
# only the changed nets.

FIX_WORK    := $(abspath $(BUILD))/jialing_aoa_fix
FIX_CONFIG  := signoff/jialing_aoa_fix.toml
FIX_SRC     := $(FIX_WORK)/src
FIX_SUMS    := $(FIX_WORK)/sums
FIX_THREADS := 4
FIX_PATCHES := eco/fix/rtl.patch eco/fix/tb.patch
FIX_RTL     := $(addprefix $(FIX_SRC)/,$(RTL))
FIX_BENCH   := $(FIX_SRC)/tb/jialing_aoa_tb.sv
FIX_SYNTH   := $(FIX_WORK)/synth/1_synth.v
FIX_LEFS    := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
FIX_MASKS   := mcon,met1,via,met2,via2,met3

.PHONY: fix fix-sources fix-synth fix-signoff fix-own fix-masks

# Sums of a stage's inputs, rewritten only when one differs
define fix_sums
	@mkdir -p $(FIX_SUMS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $(notdir $@)"; fi
endef

# ============================================================================
# Patched copies
# ============================================================================
$(FIX_SUMS)/sources.sha256: flow-always
	$(call fix_sums,$(RTL) tb/jialing_aoa_tb.sv $(FIX_PATCHES))

$(FIX_SRC)/patched: $(FIX_SUMS)/sources.sha256
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)/rtl $(FIX_SRC)/tb
	cp $(RTL) $(FIX_SRC)/rtl/
	cp tb/jialing_aoa_tb.sv $(FIX_SRC)/tb/
	cd $(FIX_SRC) && for patch in $(FIX_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	touch $@

fix-sources: $(FIX_SRC)/patched

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
$(FIX_SUMS)/synth.sha256: flow-always $(FIX_SRC)/patched $(SRAM_LIB) $(SRAM_LEF)
	$(call fix_sums,$(FIX_RTL) tools/synth.tcl constraints/func.sdc $(SRAM_LIB) $(SRAM_LEF))

$(FIX_SYNTH): $(FIX_SUMS)/synth.sha256
	mkdir -p $(@D)
	SLOW_CELL_LIB=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) \
	TECH_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	$(GATESYN) tools/synth.tcl $@.tmp $(@D)/reports $(@D)/stages $(FIX_RTL) \
	    > $(@D)/gatesyn.log 2>&1 || (tail -20 $(@D)/gatesyn.log; exit 1)
	mv $@.tmp $@

fix-synth: $(FIX_SYNTH)

# ============================================================================
# Fix database
# ============================================================================
# The session writes the patched DEF, its netlist, the list of the nets it
# routed and their routes; the splice then keeps every other wire.
FIX_INPUTS := $(ECO_WORK)/6_final.def $(FLOW_RESULTS)/spares.tsv eco/fix/fix.py eco/fix/splice.py tools/fix.mk

$(FIX_SUMS)/fix.sha256: flow-always $(ECO_WORK)/6_final.odb
	$(call fix_sums,$(FIX_INPUTS))

# Each round starts again from the ECO revision's DEF with the amendments
# of the rounds before it, and four rounds at most are run.
FIX_ROUNDS := 1 2 3 4

$(FIX_WORK)/6_final.def: $(FIX_SUMS)/fix.sha256
	@test -n "$(OPENROAD)" || { echo "openroad is not on PATH"; exit 1; }
	mkdir -p $(FIX_WORK)
	rm -f $(FIX_WORK)/amendments.txt $(FIX_WORK)/amend.txt
	touch $(FIX_WORK)/amendments.txt
	for round in $(FIX_ROUNDS); do \
	  FIX_DEF=$(ECO_WORK)/6_final.def FIX_LEFS="$(FIX_LEFS)" FIX_SPARES=$(FLOW_RESULTS)/spares.tsv \
	  FIX_OUT=$(FIX_WORK) FIX_THREADS=$(FIX_THREADS) FIX_EXTRA=$(FIX_WORK)/amendments.txt \
	    $(OPENROAD) -python -no_init -exit eco/fix/fix.py > $(FIX_WORK)/fix_$$round.log 2>&1 \
	    || { tail -30 $(FIX_WORK)/fix_$$round.log; exit 1; }; \
	  grep -h "^Patch\|^Held\|^Routed\|^Round\|FIX FAIL" $(FIX_WORK)/fix_$$round.log; \
	  grep -q "FIX FAIL" $(FIX_WORK)/fix_$$round.log && exit 1; \
	  [ -s $(FIX_WORK)/amend.txt ] || break; \
	  cat $(FIX_WORK)/amend.txt >> $(FIX_WORK)/amendments.txt; \
	done; \
	if [ -s $(FIX_WORK)/amend.txt ]; then echo "FIX FAIL: violations remain after $(words $(FIX_ROUNDS)) rounds"; exit 1; fi
	$(PYTHON) eco/fix/splice.py --patched $(FIX_WORK)/patched.def --routed $(FIX_WORK)/routed_patch.def \
	  --nets $(FIX_WORK)/patch_nets.txt --out $@

$(FIX_WORK)/6_final.gds: $(FIX_WORK)/6_final.def $(ECO_WORK)/6_final.gds
	klayout -zz -rd design_name=jialing_aoa -rd in_def=$(FIX_WORK)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(FIX_WORK)/6_1_merged.gds \
	  -rd tech_file=$(ECO_WORK)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FIX_WORK)/gds.log 2>&1 || (tail -20 $(FIX_WORK)/gds.log; exit 1)
	$(PYTHON) flow/gds_pins.py $(FIX_WORK)/6_1_merged.gds
	mv $(FIX_WORK)/6_1_merged.gds $@

# A database of the fix for the hand-off views, read from its DEF by laypnr,
# which writes the views of the other revisions too.
$(FIX_WORK)/6_final.odb: $(FIX_WORK)/6_final.def
	@test -n "$(LAYPNR)" || { echo "laypnr is not on PATH"; exit 1; }
	printf '%s\n' $(foreach lef,$(FIX_LEFS),"read_lef $(lef)") "read_def $<" "write_db $@.tmp" > $(FIX_WORK)/odb.tcl
	$(LAYPNR) -no_init -threads $(FIX_THREADS) -exit $(FIX_WORK)/odb.tcl > $(FIX_WORK)/odb.log 2>&1 \
	  || { tail -20 $(FIX_WORK)/odb.log; exit 1; }
	mv $@.tmp $@

fix: $(FIX_WORK)/6_final.gds $(FIX_WORK)/6_final.odb $(FIX_SYNTH)

# ============================================================================
# Masks that differ from the ECO revision
# ============================================================================
fix-masks: fix
	$(PYTHON_EXE) scripts/mask_list.py $(ECO_WORK)/6_final.gds $(FIX_WORK)/6_final.gds \
	  --allow $(FIX_MASKS) --out $(FIX_WORK)/masks.rst

# ============================================================================
# Sign-off and own checks
# ============================================================================
fix-signoff: fix $(POWER_SOURCES)
	$(SIGNOFF) run $(FIX_CONFIG) --out $(BUILD)/signoff/jialing_aoa_fix

# Reset-X runs on the patched RTL and its synthesis, the scan shift on the
# fix's netlist with the base's chains, which the fix keeps.
fix-own: fix
	@failed=""; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan \
	  CHECK_WORK=$(FIX_WORK)/checks SCAN_NETLIST=$(FIX_WORK)/6_final.v || failed="$$failed check-scan"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x \
	  CHECK_WORK=$(FIX_WORK)/checks RESET_X_RTL="$(FIX_RTL)" RESET_X_NETLIST=$(FIX_SYNTH) || failed="$$failed check-reset-x"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-powerup \
	  CHECK_WORK=$(FIX_WORK)/checks POWERUP_RTL="$(FIX_RTL)" || failed="$$failed check-powerup"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-clock-tree \
	  CHECK_WORK=$(FIX_WORK)/checks CLOCK_TREE_DEF=$(FIX_WORK)/6_final.def || failed="$$failed report-clock-tree"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fix-masks || failed="$$failed fix-masks"; \
	if [ -n "$$failed" ]; then echo "FIX-OWN FAIL:$$failed"; exit 1; fi; \
	echo "FIX-OWN PASS: check-scan check-reset-x check-powerup report-clock-tree fix-masks"
