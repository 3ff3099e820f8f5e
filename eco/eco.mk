# ============================================================================
# eco.mk    Kit-update ECO on the frozen design
# ============================================================================

ECO_DIR       ?= build/$(DESIGN)_eco
ECO_KIT_DIR   := build/kit_eco
ECO_TABLE     := eco/decompositions.txt
FROZEN_DIR    ?= build/$(DESIGN)
ROUTE_THREADS ?= $(THREADS)
ECO_SELFTEST  := $(ECO_DIR)/selftest
ECO_PATCH     := eco/pending_fifo.patch
ECO_RTL       := $(ECO_DIR)/rtl/vtex_pending_fifo.sv
ECO_DESIGN    := design_eco.json
ECO_SDC_PATCH := eco/shift_sdc.patch
ECO_SDC_SHIFT := $(ECO_DIR)/sdc/velella_tex_shift.sdc
ECO_SDC_FUNC  := eco/eco_flow.sdc

.PHONY: kit-eco eco eco-gds eco-rtl eco-rtl-selftest eco-rtl-selftest-apply eco-synth signoff-eco signoff-eco-all eco-checks \
	kit-update-selftest check-decompositions check-decompositions-selftest check-banned check-banned-selftest

kit-eco:   $(ECO_KIT_DIR)/kit.stamp
eco:       $(ECO_DIR)/final.odb
eco-gds:   $(ECO_DIR)/final.gds
eco-rtl:   $(ECO_RTL)
eco-synth: $(ECO_DIR)/synth.v

# ----------------------------------------------------------------------------
# Repaired RTL
# ----------------------------------------------------------------------------

# The frozen RTL stays as it is, and the ECO's design file names this copy
# with the patch applied. Derivative B carries the same repair in its own
# file, so the copy must equal B's, and a patch that leaves B behind, or
# that B has moved past, fails here. The design file names the copy in
# build/velella_tex_eco, so ECO_DIR keeps its default wherever it is read.

# patch_rtl PATCH,OUT: the frozen file patched without fuzz, then held to B's
define patch_rtl
	@mkdir -p $(dir $(2))
	@rm -f $(2) $(2).part
	@patch -s -F 0 -r - -o - rtl/vtex_pending_fifo.sv < $(1) > $(2).part \
	  || { rm -f $(2).part; echo "FAIL $(1) does not apply to rtl/vtex_pending_fifo.sv"; exit 1; }
	@cmp -s $(2).part rtl/b/vtex_pending_fifo.sv \
	  || { diff $(2).part rtl/b/vtex_pending_fifo.sv | head -n 20; rm -f $(2).part; \
	       echo "FAIL $(1) gives another file than rtl/b/vtex_pending_fifo.sv"; exit 1; }
	@mv $(2).part $(2)
endef

$(ECO_RTL): $(ECO_PATCH) rtl/vtex_pending_fifo.sv rtl/b/vtex_pending_fifo.sv
	$(call patch_rtl,$(ECO_PATCH),$@)

# The shift constraints that time scan_en, held to B's in the same way
$(ECO_SDC_SHIFT): $(ECO_SDC_PATCH) sdc/velella_tex_shift.sdc sdc/b/velella_tex_shift.sdc
	@mkdir -p $(dir $@)
	@rm -f $@ $@.part
	@patch -s -F 0 -r - -o - sdc/velella_tex_shift.sdc < $(ECO_SDC_PATCH) > $@.part \
	  || { rm -f $@.part; echo "FAIL $(ECO_SDC_PATCH) does not apply to sdc/velella_tex_shift.sdc"; exit 1; }
	@cmp -s $@.part sdc/b/velella_tex_shift.sdc \
	  || { rm -f $@.part; echo "FAIL $(ECO_SDC_PATCH) gives another file than sdc/b/velella_tex_shift.sdc"; exit 1; }
	@mv $@.part $@

# A patch that leaves out the empty pass term still applies, and must fail
# the comparison with B
eco-rtl-selftest:
	@mkdir -p $(ECO_SELFTEST)
	@sed 's/^+\( *looked_valid <= head_valid\) & !head_pass.info.empty\( & head_line_valid;\)/+\1\2/' \
	  $(ECO_PATCH) > $(ECO_SELFTEST)/pending_fifo.patch
	@if cmp -s $(ECO_PATCH) $(ECO_SELFTEST)/pending_fifo.patch; then \
	  echo "FAIL eco-rtl-selftest: the looked_valid line was not found to break"; exit 1; fi
	@$(MAKE) --no-print-directory eco-rtl-selftest-apply \
	  > $(ECO_SELFTEST)/pending_fifo.log 2>&1; \
	status=$$?; sed 's/^/  /' $(ECO_SELFTEST)/pending_fifo.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL .* gives another file" $(ECO_SELFTEST)/pending_fifo.log; then \
	  echo "PASS eco-rtl-selftest: the patch without the empty pass term failed"; \
	else echo "FAIL eco-rtl-selftest: the patch without the empty pass term was not caught (status $$status)"; exit 1; fi

eco-rtl-selftest-apply:
	$(call patch_rtl,$(ECO_SELFTEST)/pending_fifo.patch,$(ECO_SELFTEST)/rtl/vtex_pending_fifo.sv)

# Every target that reads the ECO's design file needs the copy
signoff-eco-all views-eco: $(ECO_RTL) $(ECO_SDC_SHIFT)
signoff-release: $(ECO_RTL) $(ECO_SDC_SHIFT) $(ECO_DIR)/synth.v
ifneq ($(VARIANT),b)
signoff-early-eco: $(ECO_RTL) $(ECO_SDC_SHIFT)
endif

# ----------------------------------------------------------------------------
# Synthesis of the repaired RTL
# ----------------------------------------------------------------------------

# Equivalence holds the ECO's netlist to this, from the frozen synthesis's
# script, kit and settings, so that its registers have the frozen names
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_DIR)/synth.hash: $(ECO_RTL) $(KIT_DIR)/kit.stamp FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(ECO_DESIGN) $(KIT_DIR)/kit.stamp flow/synth.tcl flow/settings.tcl,lanes=$(DECODE_LANES))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash
	@rm -rf $(ECO_DIR)/tmp && mkdir -p $(ECO_DIR)/tmp $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "[$(DESIGN)] eco_synth"
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO_DIR) KIT_DIR=$(KIT_DIR) TERM=xterm TMPDIR=$(abspath $(ECO_DIR)/tmp) RTL_FILES="$(ECO_RTL_FILES)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/logs/eco_synth.log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/logs/eco_synth.log; echo "[$(DESIGN)] eco_synth failed, see $(ECO_DIR)/logs/eco_synth.log"; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(ECO_DIR)/logs/eco_synth.time; \
	echo "[$(DESIGN)] eco_synth done in $$(cat $(ECO_DIR)/logs/eco_synth.time)"

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------

$(ECO_KIT_DIR)/kit.stamp: flow/kit_update.py
	@mkdir -p $(ECO_KIT_DIR)
	$(PYTHON) flow/kit_update.py --platform $(PLATFORM_DIR) --out $(ECO_KIT_DIR) | tee $(ECO_KIT_DIR)/kit_update.log
	@cd $(ECO_KIT_DIR) && sha256sum lib/* lef/* setRC.tcl make_tracks.tcl rcx_patterns.rules > kit.stamp

# A macro's Liberty under a kit library's name holds cells outside the
# three Vt libraries, and the update must refuse it
kit-update-selftest:
	@rm -rf $(ECO_SELFTEST)/kit && mkdir -p $(ECO_SELFTEST)/kit
	@cp $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(ECO_SELFTEST)/kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib
	@$(PYTHON) flow/kit_update.py --platform $(PLATFORM_DIR) --out $(ECO_SELFTEST)/kit/out \
	  --liberty $(ECO_SELFTEST)/kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib > $(ECO_SELFTEST)/kit.log 2>&1; \
	status=$$?; sed 's/^/  /' $(ECO_SELFTEST)/kit.log; \
	if [ $$status -ne 0 ] && grep -q "cells outside the three Vt libraries" $(ECO_SELFTEST)/kit.log; then \
	  echo "PASS kit-update-selftest: the macro Liberty was refused"; \
	else echo "FAIL kit-update-selftest: the macro Liberty was not refused (status $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Decompositions
# ----------------------------------------------------------------------------

check-decompositions: $(ECO_KIT_DIR)/kit.stamp
	@$(PYTHON) eco/check_decompositions.py --table $(ECO_TABLE) --liberty $(ECO_KIT_DIR)/lib

# The AOI221 row's inner cell takes B1 for C, which must fail that row alone
check-decompositions-selftest: $(ECO_KIT_DIR)/kit.stamp
	@mkdir -p $(ECO_SELFTEST)
	@sed 's/^AOI221 \( *\)AO21x1 A1=A1 A2=A2 B=C /AOI221 \1AO21x1 A1=A1 A2=A2 B=B1 /' $(ECO_TABLE) > $(ECO_SELFTEST)/decompositions.txt
	@if cmp -s $(ECO_TABLE) $(ECO_SELFTEST)/decompositions.txt; then \
	  echo "FAIL check-decompositions-selftest: the AOI221 row was not found to break"; exit 1; fi
	@$(PYTHON) eco/check_decompositions.py --table $(ECO_SELFTEST)/decompositions.txt --liberty $(ECO_KIT_DIR)/lib \
	  > $(ECO_SELFTEST)/decompositions.log 2>&1; \
	status=$$?; grep -v "^PASS" $(ECO_SELFTEST)/decompositions.log | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -q "^FAIL AOI221 .*differs" $(ECO_SELFTEST)/decompositions.log \
	  && [ $$(grep -c "^FAIL" $(ECO_SELFTEST)/decompositions.log) -eq 1 ]; then \
	  echo "PASS check-decompositions-selftest: the broken AOI221 row failed"; \
	else echo "FAIL check-decompositions-selftest: the broken AOI221 row was not caught alone (status $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The stages after the functional ECO read its database as FROZEN_DB,
# and that stage itself reads the frozen one. Every stage reads the
# functional constraints through the ECO's own file, whose scan_en delay
# brings the SE paths into the hold repair.
ECO_START_DB := $(ECO_DIR)/eco_function.odb

define eco_stage
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "[$(DESIGN)] $(1)"
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO_DIR) KIT_DIR=$(ECO_KIT_DIR) FROZEN_DB=$(ECO_START_DB) ECO_TABLE=$(ECO_TABLE) THREADS=$(2) SDC_FUNC=$(ECO_SDC_FUNC) \
	  $(OPENROAD) -no_init -no_splash -threads $(2) -exit eco/$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/logs/$(1).log; echo "[$(DESIGN)] $(1) failed, see $(ECO_DIR)/logs/$(1).log"; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(ECO_DIR)/logs/$(1).time; \
	echo "[$(DESIGN)] $(1) done in $$(cat $(ECO_DIR)/logs/$(1).time)"
endef

# The pending FIFO's repair as gates on the frozen database
$(ECO_DIR)/eco_function.hash: $(FROZEN_DIR)/final.odb $(ECO_KIT_DIR)/kit.stamp FORCE
	$(call content_stamp,$(FROZEN_DIR)/final.odb $(ECO_KIT_DIR)/kit.stamp $(ECO_PATCH) eco/eco_function.tcl $(BACKEND_TCL) $(SDC_FUNC) $(ECO_SDC_FUNC))

$(ECO_DIR)/eco_function.odb: ECO_START_DB := $(FROZEN_DIR)/final.odb
$(ECO_DIR)/eco_function.odb: $(ECO_DIR)/eco_function.hash
	$(call eco_stage,eco_function,$(THREADS))

$(ECO_DIR)/eco.hash: $(ECO_DIR)/eco_function.odb $(ECO_KIT_DIR)/kit.stamp FORCE
	$(call content_stamp,$(ECO_DIR)/eco_function.odb $(ECO_KIT_DIR)/kit.stamp $(ECO_TABLE) eco/eco_extract.tcl eco/eco.tcl flow/route_tools.tcl $(BACKEND_TCL) $(SDC_FUNC) $(ECO_SDC_FUNC))

$(ECO_DIR)/eco_placed.odb: $(ECO_DIR)/eco.hash
	@$(PYTHON) eco/check_decompositions.py --table $(ECO_TABLE) --liberty $(ECO_KIT_DIR)/lib
	$(call eco_stage,eco_extract,$(THREADS))
	$(call eco_stage,eco,$(THREADS))

$(ECO_DIR)/eco_route.hash: $(ECO_DIR)/eco_placed.odb FORCE
	$(call content_stamp,$(ECO_DIR)/eco_placed.odb eco/eco_route.tcl $(BACKEND_TCL))

$(ECO_DIR)/eco_routed.odb: $(ECO_DIR)/eco_route.hash
	$(call eco_stage,eco_route,$(ROUTE_THREADS))

$(ECO_DIR)/eco_route_extract.hash: $(ECO_DIR)/eco_routed.odb FORCE
	$(call content_stamp,$(ECO_DIR)/eco_routed.odb eco/eco_route_extract.tcl flow/settings_repair.tcl $(BACKEND_TCL))

$(ECO_DIR)/eco_routed.spef: $(ECO_DIR)/eco_route_extract.hash
	$(call eco_stage,eco_route_extract,$(THREADS))

$(ECO_DIR)/eco_vt.hash: $(ECO_DIR)/eco_routed.spef FORCE
	$(call content_stamp,$(ECO_DIR)/eco_routed.odb $(ECO_DIR)/eco_routed.spef eco/eco_vt.tcl flow/vt_swap.tcl flow/settings_repair.tcl $(BACKEND_TCL) $(SDC_FUNC) $(ECO_SDC_FUNC))

$(ECO_DIR)/eco_swapped.odb: $(ECO_DIR)/eco_vt.hash
	$(call eco_stage,eco_vt,$(THREADS))

$(ECO_DIR)/eco_repair.hash: $(ECO_DIR)/eco_swapped.odb FORCE
	$(call content_stamp,$(ECO_DIR)/eco_swapped.odb $(ECO_DIR)/eco_routed.spef eco/eco_repair.tcl flow/repair_tools.tcl flow/route_tools.tcl flow/settings_repair.tcl $(BACKEND_TCL) $(SDC_FUNC) $(ECO_SDC_FUNC))

$(ECO_DIR)/eco_repaired.odb: $(ECO_DIR)/eco_repair.hash
	$(call eco_stage,eco_repair,$(ROUTE_THREADS))

$(ECO_DIR)/eco_finish.hash: $(ECO_DIR)/eco_repaired.odb FORCE
	$(call content_stamp,$(ECO_DIR)/eco_repaired.odb $(ECO_DIR)/eco_repaired.spef eco/eco_finish.tcl flow/settings_repair.tcl $(BACKEND_TCL) $(SDC_FUNC) $(ECO_SDC_FUNC))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_finish.hash
	$(call eco_stage,eco_finish,$(THREADS))
	@cat $(ECO_DIR)/reports/eco_changes.txt $(ECO_DIR)/reports/eco_vt.txt $(ECO_DIR)/reports/eco_finish.txt

# The frozen flow's GDS command on the ECO's DEF; the LEFs are the kit's
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/write_gds.py
	@mkdir -p $(ECO_DIR)/logs
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/write_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(ECO_DIR)/final.def \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  -rd top=$(DESIGN) -rd out=$(ECO_DIR)/final.gds -rd allow_empty="fake.*" > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Banned cells in the ECO netlist
# ----------------------------------------------------------------------------

check-banned: $(ECO_KIT_DIR)/kit.stamp
	@$(PYTHON) checks/banned_cells.py $(ECO_DIR)/final.v --liberty $(ECO_KIT_DIR)/lib

# The copy keeps one AOI21x1 as its xp33 drive, which the check must name
check-banned-selftest: $(ECO_KIT_DIR)/kit.stamp
	@mkdir -p $(ECO_SELFTEST)
	@perl -pe 's/^(\s*)AOI21x1_ASAP7_75t_R(\s)/$$1AOI21xp33_ASAP7_75t_R$$2/ && ($$done = 1) unless $$done' \
	  $(ECO_DIR)/final.v > $(ECO_SELFTEST)/banned.v
	@if cmp -s $(ECO_DIR)/final.v $(ECO_SELFTEST)/banned.v; then \
	  echo "FAIL check-banned-selftest: no AOI21x1_ASAP7_75t_R to swap"; exit 1; fi
	@$(PYTHON) checks/banned_cells.py $(ECO_SELFTEST)/banned.v --liberty $(ECO_KIT_DIR)/lib > $(ECO_SELFTEST)/banned.log 2>&1; \
	status=$$?; sed 's/^/  /' $(ECO_SELFTEST)/banned.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL AOI21xp33_ASAP7_75t_R  *1 " $(ECO_SELFTEST)/banned.log; then \
	  echo "PASS check-banned-selftest: the kept xp33 cell failed"; \
	else echo "FAIL check-banned-selftest: the kept xp33 cell was not caught (status $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT    ?= build/signoff/eco
ECO_CHECKS         := kit-update-selftest check-decompositions check-decompositions-selftest check-banned check-banned-selftest

signoff-eco: $(ECO_DIR)/final.gds $(ECO_RTL) $(ECO_DIR)/synth.v
	@failed=0; \
	mkdir -p build; flock $(SIGNOFF_LOCK) signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=1; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff-eco: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

eco-checks:
	@failed=0; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "eco-checks: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

# The ECO from the frozen final database to its views, sign-off and checks.
# The views come first, because the sign-off compares the committed abstract
# with the one just built.
signoff-eco-all: $(ECO_DIR)/final.gds
	@failed=0; \
	$(MAKE) --no-print-directory views-eco || { echo "signoff-eco-all: views-eco failed"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-eco || failed=1; \
	exit $$failed
