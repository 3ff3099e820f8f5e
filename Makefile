# ============================================================================
# Makefile    Flow, checks and views of velella_tex
# ============================================================================

SHELL        := /bin/bash
DESIGN       := velella_tex
THREADS      ?= 8
DECODE_LANES ?=
DESIGN_JSON  ?= design.json
BUILD_DIR    ?= build/$(DESIGN)
KIT_DIR      := build/kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
OPENROAD     ?= openroad
YOSYS        ?= yosys
SDC_FUNC     := sdc/velella_tex_func.sdc
SIGNOFF_SDC_FUNC := sdc/velella_tex_func.sdc
SDC_SHIFT    := sdc/velella_tex_shift.sdc

# ----------------------------------------------------------------------------
# Derivative B
# ----------------------------------------------------------------------------

# VARIANT=b builds derivative B from its own design file into its own folder,
# on the updated kit from synthesis on; flow/settings.tcl then sources
# flow/settings_b.tcl. Without it every target builds release 1.1 as before.
VARIANT ?=
ifeq ($(VARIANT),b)
DESIGN_JSON       := design_b.json
BUILD_DIR         := build/$(DESIGN)_b
KIT_DIR           := build/kit_eco
VARIANT_FILES     := flow/settings_b.tcl
VIEW_RULES        := $(KIT_DIR)/rcx_patterns.rules
CHECK_NETLIST     := $(BUILD_DIR)/unbuffered.v
SIGNOFF_EARLY_OUT := build/signoff/b_early
FUNCTION_OUT      := build/signoff/function_b
FUNCTION_DEPS     := $(KIT_DIR)/kit.stamp
SIGNOFF_OUT       := build/signoff/b
VARIANT_CHECKS    := check-banned-b check-banned-b-selftest

# B's layout ends with a round on its last setup and hold paths
# (eco/b_last_paths.tcl) after the flow's finish, in a folder of its own.
# Its database, GDS, netlist and views are B's.
FINAL_DIR         := $(BUILD_DIR)/paths
NETLIST           := $(FINAL_DIR)/final.v
CHAINS            := $(BUILD_DIR)/scan_chains.txt
RESET_X_OUT       := $(BUILD_DIR)/resetx
SCAN_FLUSH_OUT    := $(BUILD_DIR)/scanflush

# B times scan_en in mode shift, where the frozen design holds it. B's flow
# reads the functional constraints through its own file, which adds the
# scan_en delay that its hold repair needs.
SDC_SHIFT         := sdc/b/velella_tex_shift.sdc
SDC_FUNC          := sdc/b/velella_tex_flow.sdc
VARIANT_FILES     += $(SIGNOFF_SDC_FUNC)
VIEW_SHIFT_ENABLE := timed

# The frozen design's own values are set further down, so B's take an override
override SIGNOFF_CONFIG := signoff/$(DESIGN)_b.toml
override BUMPS          := signoff/$(DESIGN)_b.bumps.toml
endif
export VARIANT

# The folder of the level's final database, GDS and views
FINAL_DIR ?= $(BUILD_DIR)

# save_image draws the layout without a display
QT_QPA_PLATFORM := offscreen

VIEW_SHIFT_ENABLE ?= 1

export THREADS BUILD_DIR KIT_DIR DECODE_LANES SDC_FUNC SDC_SHIFT VIEW_SHIFT_ENABLE QT_QPA_PLATFORM

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.PHONY: all FORCE

all: gds views

# ============================================================================
# Flow: synthesis through detailed placement
# ============================================================================

.PHONY: kit synth floorplan place ci-flow check-targets check-targets-selftest clean-flow

kit:       $(KIT_DIR)/kit.stamp
synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/scan.odb
place:     $(BUILD_DIR)/placed.odb $(BUILD_DIR)/reports/placed_timing.txt

# A stage runs again when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds a hash of its inputs and settings,
# and the stamp is rewritten only when that hash changes
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; sha256sum $(1) $(VARIANT_FILES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@echo "[$(DESIGN)] $(1)"
	@start=$$(date +%s); \
	$(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD_DIR)/logs/$(1).log; echo "[$(DESIGN)] $(1) failed, see $(BUILD_DIR)/logs/$(1).log"; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(BUILD_DIR)/logs/$(1).time; \
	echo "[$(DESIGN)] $(1) done in $$(cat $(BUILD_DIR)/logs/$(1).time)"
endef

openroad_stage = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/$(1).tcl

# ----------------------------------------------------------------------------
# Run-time copies of the kit
# ----------------------------------------------------------------------------

# B's kit is the update's, from eco/eco.mk
ifneq ($(VARIANT),b)

KIT_LIBS := $(foreach vt,LVT RVT SLVT,\
	asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
	asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
	asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
KIT_MACROS := fakeram_256x128 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64
KIT_LEFS   := asap7_tech_1x_201209.lef $(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addsuffix .lef,$(KIT_MACROS))

$(KIT_DIR)/kit.stamp:
	@mkdir -p $(KIT_DIR)/lib $(KIT_DIR)/lef
	@for lib in $(KIT_LIBS); do \
	  if [ -f $(PLATFORM_DIR)/lib/NLDM/$$lib.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$$lib.gz > $(KIT_DIR)/lib/$$lib; \
	  else cp $(PLATFORM_DIR)/lib/NLDM/$$lib $(KIT_DIR)/lib/$$lib; fi; \
	done
	@for macro in $(KIT_MACROS); do cp $(PLATFORM_DIR)/lib/NLDM/$$macro.lib $(KIT_DIR)/lib/; done
	@for lef in $(KIT_LEFS); do cp $(PLATFORM_DIR)/lef/$$lef $(KIT_DIR)/lef/; done
	@cp $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/
	@cd $(KIT_DIR) && sha256sum lib/* lef/* setRC.tcl make_tracks.tcl > kit.stamp

# The fast corner's libraries serve the stages from the clock tree on, and
# have a stamp of their own so that adding them reruns no earlier stage
KIT_FAST_LIBS := $(foreach vt,LVT RVT SLVT,\
	asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib \
	asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib \
	asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

$(KIT_DIR)/kit_fast.stamp:
	@mkdir -p $(KIT_DIR)/lib
	@for lib in $(KIT_FAST_LIBS); do \
	  if [ -f $(PLATFORM_DIR)/lib/NLDM/$$lib.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$$lib.gz > $(KIT_DIR)/lib/$$lib; \
	  else cp $(PLATFORM_DIR)/lib/NLDM/$$lib $(KIT_DIR)/lib/$$lib; fi; \
	done
	@cd $(KIT_DIR) && sha256sum $(addprefix lib/,$(KIT_FAST_LIBS)) > kit_fast.stamp

else

$(KIT_DIR)/kit_fast.stamp: $(KIT_DIR)/kit.stamp
	@cd $(KIT_DIR) && sha256sum lib/*_FF_*.lib > kit_fast.stamp

endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD_DIR)/synth.hash: $(KIT_DIR)/kit.stamp FORCE
	$(call content_stamp,$(RTL_FILES) $(KIT_DIR)/kit.stamp flow/synth.tcl flow/settings.tcl flow/count_cells.py,lanes=$(DECODE_LANES))

# abc caches merged Liberty in TMPDIR, and runs that share /tmp have read
# each other's half-written caches (abc status B): each build keeps its own.
# abc also stalls where TERM is unset or dumb.
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash $(KIT_DIR)/kit.stamp
	@rm -rf $(BUILD_DIR)/tmp && mkdir -p $(BUILD_DIR)/tmp
	$(call run_stage,synth,TERM=xterm TMPDIR=$(abspath $(BUILD_DIR)/tmp) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)
	$(PYTHON) flow/count_cells.py --build $(BUILD_DIR) --liberty $(KIT_DIR)/lib

# ----------------------------------------------------------------------------
# Floorplan, taps, power grid and scan
# ----------------------------------------------------------------------------

$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.v FORCE
	$(call content_stamp,$(BUILD_DIR)/synth.v flow/floorplan.tcl flow/load.tcl flow/settings.tcl $(SDC_FUNC))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(call run_stage,floorplan,$(call openroad_stage,floorplan))

$(BUILD_DIR)/taps.hash: $(BUILD_DIR)/floorplan.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/floorplan.odb flow/taps.tcl flow/load.tcl flow/settings.tcl)

$(BUILD_DIR)/taps.odb: $(BUILD_DIR)/taps.hash
	$(call run_stage,taps,$(call openroad_stage,taps))

$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/taps.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/taps.odb flow/pdn.tcl flow/pdn_bars.tcl flow/load.tcl flow/settings.tcl)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.hash
	$(call run_stage,pdn,$(call openroad_stage,pdn))

$(BUILD_DIR)/scan.hash: $(BUILD_DIR)/pdn.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/pdn.odb flow/scan_insert.tcl flow/load.tcl flow/settings.tcl)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.hash
	$(call run_stage,scan_insert,$(call openroad_stage,scan_insert))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(BUILD_DIR)/global_place.hash: $(BUILD_DIR)/scan.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/scan.odb flow/global_place.tcl flow/load.tcl flow/settings.tcl $(SDC_FUNC))

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.hash
	$(call run_stage,global_place,$(call openroad_stage,global_place))

$(BUILD_DIR)/scan_stitch.hash: $(BUILD_DIR)/global_place.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/global_place.odb flow/scan_stitch.tcl flow/load.tcl flow/settings.tcl $(SDC_FUNC))

$(BUILD_DIR)/stitched.odb: $(BUILD_DIR)/scan_stitch.hash
	$(call run_stage,scan_stitch,$(call openroad_stage,scan_stitch))

$(BUILD_DIR)/detail_place.hash: $(BUILD_DIR)/stitched.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/stitched.odb flow/detail_place.tcl flow/load.tcl flow/settings.tcl $(SDC_FUNC))

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/detail_place.hash
	$(call run_stage,detail_place,$(call openroad_stage,detail_place))

$(BUILD_DIR)/report.hash: $(BUILD_DIR)/placed.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/placed.odb flow/report_timing.tcl flow/load.tcl flow/settings.tcl $(SDC_FUNC))

$(BUILD_DIR)/reports/placed_timing.txt: $(BUILD_DIR)/report.hash
	$(call run_stage,report_timing,$(call openroad_stage,report_timing))

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

.PHONY: cts route repair finish gds

cts:    $(BUILD_DIR)/cts.odb
route:  $(BUILD_DIR)/routed.odb
repair: $(BUILD_DIR)/repaired.odb
finish: $(BUILD_DIR)/final.odb
gds:    $(FINAL_DIR)/final.gds

BACKEND_TCL := flow/load.tcl flow/load_backend.tcl flow/settings.tcl flow/settings_backend.tcl

$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/placed.odb $(KIT_DIR)/kit_fast.stamp FORCE
	$(call content_stamp,$(BUILD_DIR)/placed.odb $(KIT_DIR)/kit_fast.stamp flow/cts.tcl flow/scan_restitch.tcl $(BACKEND_TCL) $(SDC_FUNC))

$(BUILD_DIR)/clock_tree.odb: $(BUILD_DIR)/cts.hash
	$(call run_stage,cts,$(call openroad_stage,cts))

$(BUILD_DIR)/cts_repair.hash: $(BUILD_DIR)/clock_tree.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/clock_tree.odb flow/cts_repair.tcl flow/cts_mirror.tcl $(BACKEND_TCL) $(SDC_FUNC))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts_repair.hash
	$(call run_stage,cts_repair,$(call openroad_stage,cts_repair))

$(BUILD_DIR)/global_route.hash: $(BUILD_DIR)/cts.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/cts.odb flow/global_route.tcl $(BACKEND_TCL) $(SDC_FUNC))

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.hash
	$(call run_stage,global_route,$(call openroad_stage,global_route))

$(BUILD_DIR)/detail_route.hash: $(BUILD_DIR)/global_route.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/global_route.odb flow/detail_route.tcl $(BACKEND_TCL))

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/detail_route.hash
	$(call run_stage,detail_route,$(call openroad_stage,detail_route))

$(BUILD_DIR)/route_extract.hash: $(BUILD_DIR)/routed.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/routed.odb flow/route_extract.tcl flow/undated_spef.tcl flow/settings_repair.tcl $(BACKEND_TCL))

$(BUILD_DIR)/routed.spef: $(BUILD_DIR)/route_extract.hash
	$(call run_stage,route_extract,$(call openroad_stage,route_extract))

$(BUILD_DIR)/route_vt.hash: $(BUILD_DIR)/routed.spef FORCE
	$(call content_stamp,$(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed.spef flow/route_vt.tcl flow/vt_swap.tcl flow/settings_repair.tcl $(BACKEND_TCL) $(SDC_FUNC))

$(BUILD_DIR)/swapped.odb: $(BUILD_DIR)/route_vt.hash
	$(call run_stage,route_vt,$(call openroad_stage,route_vt))

$(BUILD_DIR)/route_repair.hash: $(BUILD_DIR)/swapped.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/swapped.odb $(BUILD_DIR)/routed.spef flow/route_repair.tcl flow/repair_tools.tcl flow/route_tools.tcl flow/settings_repair.tcl $(BACKEND_TCL) $(SDC_FUNC))

$(BUILD_DIR)/repaired.odb: $(BUILD_DIR)/route_repair.hash
	$(call run_stage,route_repair,$(call openroad_stage,route_repair))

$(BUILD_DIR)/finish.hash: $(BUILD_DIR)/repaired.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/repaired.odb flow/finish.tcl $(BACKEND_TCL) $(SDC_FUNC))

# FROZEN_AS_BUILT=1 takes the final database as it stands, in this make and
# in every make that it calls, which an -o option would not reach
ifeq ($(FROZEN_AS_BUILT),1)
$(BUILD_DIR)/final.odb:
	@test -s $@ || { echo "$@ is missing, and FROZEN_AS_BUILT=1 builds nothing"; exit 1; }
else
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.hash
	$(call run_stage,finish,$(call openroad_stage,finish))
endif

# B's last-path round: an extraction of the finished database in a session
# of its own, then the round, which times with it
ifeq ($(VARIANT),b)
B_PATHS_INPUTS := eco/b_paths_extract.tcl eco/b_last_paths.tcl flow/vt_swap.tcl flow/undated_spef.tcl \
	flow/settings_repair.tcl $(BACKEND_TCL) $(SDC_FUNC)
b_paths_stage = BUILD_DIR=$(FINAL_DIR) ECO_DB=$(BUILD_DIR)/final.odb ECO_SPEF=$(FINAL_DIR)/finished.spef \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit eco/$(1).tcl

.PHONY: paths
paths: $(FINAL_DIR)/final.odb

$(FINAL_DIR)/paths.hash: $(BUILD_DIR)/final.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/final.odb $(B_PATHS_INPUTS))

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/paths.hash
	$(call run_stage,b_paths_extract,$(call b_paths_stage,b_paths_extract))
	$(call run_stage,b_last_paths,$(call b_paths_stage,b_last_paths))
endif

# Arrivals of gated and free registers per clock, after the tree's repair
# and on the flow's final database. B's last-path round adds delay cells on
# data nets alone and stops if it would route a clock net again, so B's
# clock report stays that of the flow's finish.
CLOCK_REPORTS := $(BUILD_DIR)/reports/clock_cts.rpt $(BUILD_DIR)/reports/clock_final.rpt

.PHONY: clock-report
clock-report: $(CLOCK_REPORTS)

$(BUILD_DIR)/reports/clock_%.rpt: $(BUILD_DIR)/%.odb flow/clock_report.tcl flow/route_tools.tcl
	$(call run_stage,clock_report_$*,CLOCK_DB=$*.odb $(call openroad_stage,clock_report))

# ----------------------------------------------------------------------------
# Flow slack against sign-off slack
# ----------------------------------------------------------------------------

# Endpoint slacks of a routed database, timed as the flow times it, against
# the sign-off's own endpoint report. Nothing is built. For the ECO, set
# SLACK_DB=build/velella_tex_eco/final.odb
# SLACK_SPEF=build/velella_tex_eco/eco_repaired.spef SLACK_KIT=build/kit_eco
# SLACK_SIGNOFF=build/signoff/eco.
SLACK_DB      ?= $(BUILD_DIR)/final.odb
SLACK_SPEF    ?= $(BUILD_DIR)/repaired.spef
SLACK_KIT     ?= $(KIT_DIR)
SLACK_SIGNOFF ?= build/signoff/full
SLACK_COUNT   ?= 300
SLACK_THREADS ?= 4
SLACK_OUT     ?= $(dir $(SLACK_DB))reports/compare_slack

.PHONY: compare-slack
compare-slack:
	$(PYTHON) flow/compare_slack.py --db $(SLACK_DB) --spef $(SLACK_SPEF) --kit $(SLACK_KIT) \
	  --signoff $(SLACK_SIGNOFF) --count $(SLACK_COUNT) --threads $(SLACK_THREADS) --out $(SLACK_OUT)

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# A signed-off level's power at the workload by group, unit and the stage
# that added each cell, from its sign-off folder and stage databases.
# Nothing is built. Another build is named by BUILD_DIR, KIT_DIR and
# POWER_SIGNOFF.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_LIMITS  ?= $(patsubst %.toml,%.limits.toml,$(SIGNOFF_CONFIG))
POWER_OUT     ?= $(BUILD_DIR)/reports/power

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_OUT=$(POWER_OUT) $(call openroad_stage,power_breakdown) > $(POWER_OUT)/session.log
	$(PYTHON) flow/power_breakdown.py --signoff $(POWER_SIGNOFF) --build $(BUILD_DIR) --kit $(KIT_DIR) \
	  --session $(POWER_OUT) --limits $(POWER_LIMITS) > $(POWER_OUT)/power_breakdown.txt
	@cat $(POWER_OUT)/power_breakdown.txt

# Workload power of a stage database at TT with estimated parasitics, for
# judging a flow change before a full pass. POWER_SIGNOFF names the
# sign-off folder whose workload activity is used.
POWER_DB ?= $(BUILD_DIR)/cts.odb

.PHONY: stage-power
stage-power:
	POWER_DB=$(POWER_DB) POWER_SIGNOFF=$(POWER_SIGNOFF) $(call openroad_stage,stage_power)

GDS_LEFS = $(abspath $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(filter-out %tech_1x_201209.lef,$(wildcard $(KIT_DIR)/lef/*.lef)))

$(FINAL_DIR)/gds.hash: $(FINAL_DIR)/final.odb FORCE
	$(call content_stamp,$(FINAL_DIR)/final.def flow/write_gds.py)

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/gds.hash
	$(call run_stage,gds,QT_QPA_PLATFORM=offscreen klayout -zz -r flow/write_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(FINAL_DIR)/final.def \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  -rd top=$(DESIGN) -rd out=$(FINAL_DIR)/final.gds -rd allow_empty="fake.*")

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

.PHONY: picture

picture: $(FINAL_DIR)/reports/final.png

$(FINAL_DIR)/reports/final.png: $(FINAL_DIR)/final.odb flow/picture.tcl flow/picture.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE must name a Python with the klayout module"; exit 1; }
	@mkdir -p $(FINAL_DIR)/reports
	$(call run_stage,picture,BUILD_DIR=$(FINAL_DIR) $(call openroad_stage,picture))
	$(PYTHON_EXE) flow/picture.py --cells $(FINAL_DIR)/reports/picture_cells.txt --out $@ --width 400 \
	  > $(FINAL_DIR)/reports/picture_units.txt
	@cat $(FINAL_DIR)/reports/picture_units.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views views-eco views-selftest

# The frozen design's views by default. views-eco builds the same files from
# the ECO's routed database, with the updated kit's Liberty and extraction
# rules.
VIEW_SOURCE  ?= $(FINAL_DIR)
VIEW_KIT_DIR ?= $(KIT_DIR)
VIEW_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_DIR    := $(VIEW_SOURCE)/views
VIEW_CORNERS := slow fast
VIEW_FILES   := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .gds _func.sdc _shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_func_$(corner).spef _$(corner).lib))
VIEW_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_SOURCE)/reports/views_compare_$(corner).txt)
VIEW_INPUTS  := flow/views.tcl flow/undated_spef.tcl $(BACKEND_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_RULES) \
	$(wildcard $(VIEW_KIT_DIR)/kit.stamp $(VIEW_KIT_DIR)/kit_fast.stamp)

openroad_view = VIEW=$(1) BUILD_DIR=$(VIEW_SOURCE) KIT_DIR=$(VIEW_KIT_DIR) RC_RULES=$(VIEW_RULES) \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl

define run_view
	@mkdir -p $(VIEW_SOURCE)/logs $(VIEW_SOURCE)/reports $(VIEWS_DIR)
	@echo "[$(DESIGN)] $(1)"
	@start=$$(date +%s); \
	$(2) > $(VIEW_SOURCE)/logs/$(1).log 2>&1 || { tail -n 40 $(VIEW_SOURCE)/logs/$(1).log; echo "[$(DESIGN)] $(1) failed, see $(VIEW_SOURCE)/logs/$(1).log"; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(VIEW_SOURCE)/logs/$(1).time; \
	echo "[$(DESIGN)] $(1) done in $$(cat $(VIEW_SOURCE)/logs/$(1).time)"
endef

views: $(VIEW_FILES) $(VIEW_REPORTS)
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	$(call run_view,views_check,$(call openroad_view,check))
	@grep -h -E "^(PASS|FAIL)" $(VIEW_SOURCE)/logs/views_check.log $(VIEW_REPORTS)
	@ls -l $(VIEW_FILES)

ifeq ($(VIEW_SOURCE),$(FINAL_DIR))

# The level's views follow its final database through the flow
$(VIEW_SOURCE)/views.hash: $(FINAL_DIR)/final.odb FORCE
	$(call content_stamp,$(FINAL_DIR)/final.odb $(FINAL_DIR)/final.v $(VIEW_INPUTS))

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.part && mv $@.part $@

else

# Another database, such as the ECO's, is taken as it stands, and views-eco
# has checked that it exists. Its GDS is streamed here by the flow's command.
$(VIEW_SOURCE)/views.hash: FORCE
	$(call content_stamp,$(VIEW_SOURCE)/final.odb $(VIEW_SOURCE)/final.v $(VIEW_SOURCE)/final.def $(VIEW_INPUTS))

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEW_SOURCE)/views.hash
	$(call run_view,views_gds,QT_QPA_PLATFORM=offscreen klayout -zz -r flow/write_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(VIEW_SOURCE)/final.def \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  -rd top=$(DESIGN) -rd out=$(VIEWS_DIR)/part_$(DESIGN).gds -rd allow_empty="fake.*")
	@mv $(VIEWS_DIR)/part_$(DESIGN).gds $@

endif

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_SOURCE)/views.hash
	$(call run_view,views_abstract,$(call openroad_view,abstract))

# The kit has one set of extraction rules, so both corners share one extraction
$(VIEWS_DIR)/$(DESIGN)_func_slow.spef: $(VIEW_SOURCE)/views.hash
	$(call run_view,views_extract,$(call openroad_view,extract))

$(VIEWS_DIR)/$(DESIGN)_func_fast.spef: $(VIEWS_DIR)/$(DESIGN)_func_slow.spef
	cp $< $@.part && mv $@.part $@

# Functional constraints without input drivers and loads, for the timing
# models
$(VIEW_SOURCE)/func_model.sdc: $(SIGNOFF_SDC_FUNC)
	@mkdir -p $(VIEW_SOURCE)
	sed '/^set_driving_cell /d; /^set_load /d' $< > $@
	@if grep -q -E "set_driving_cell|set_load" $@; then echo "$@: set_driving_cell or set_load left in"; rm -f $@; exit 1; fi

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_func_%.spef $(VIEW_SOURCE)/func_model.sdc $(VIEW_SOURCE)/views.hash
	$(call run_view,views_model_$*,CORNER=$* $(call openroad_view,model))

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(addprefix $(VIEWS_DIR)/$(DESIGN)_func_,$(addsuffix .spef,$(VIEW_CORNERS))) \
	  $(VIEW_SOURCE)/views.hash
	$(call run_view,views_sdc_$*,MODE=$* $(call openroad_view,sdc))

$(VIEWS_DIR)/$(DESIGN).v: $(VIEW_SOURCE)/views.hash
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_SOURCE)/final.v $@.part && mv $@.part $@

# Each model against flat timing of the block at its corner
$(VIEW_SOURCE)/reports/views_compare_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib
	$(call run_view,views_compare_$*,CORNER=$* $(call openroad_view,compare))
	@grep -E "^(PASS|FAIL|Flat)" $(VIEW_SOURCE)/logs/views_compare_$*.log > $@

# The ECO's routed database must exist: this target never starts the ECO
views-eco:
	@for file in final.odb final.v final.def; do test -s $(ECO_DIR)/$$file || \
	  { echo "views-eco: $(ECO_DIR)/$$file is missing; the ECO's routed database comes from make eco"; exit 1; }; done
	@$(MAKE) --no-print-directory kit-eco
	@$(MAKE) --no-print-directory views VIEW_SOURCE=$(ECO_DIR) VIEW_KIT_DIR=$(ECO_KIT_DIR) \
	  VIEW_RULES=$(ECO_KIT_DIR)/rcx_patterns.rules SDC_SHIFT=$(ECO_SDC_SHIFT) VIEW_SHIFT_ENABLE=timed

# ----------------------------------------------------------------------------
# ECO hand-off and view list
# ----------------------------------------------------------------------------

.PHONY: handoff view-list

# ECO's abstract, timing models and constraints for commit
# Nothing is built here. A view written after the last check of views-eco,
# or a failed check, stops the copy. The commit is the one checked out where
# the views were built, so ECO_DIR may name another clone's build.
HANDOFF_DIR   := handoff/$(DESIGN)_eco
HANDOFF_VIEWS := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
	$(DESIGN)_func.sdc $(DESIGN)_shift.sdc
RUN ?=

# HANDOFF_ECO_CLONE names the checkout whose commit built the views, where
# the build folder lies outside it
HANDOFF_ECO_CLONE ?= $(ECO_DIR)

handoff:
	@test -n "$(RUN)" || { echo "handoff: name the run that built the ECO's views, as RUN=R8"; exit 1; }
	@for report in logs/views_check.log reports/views_compare_slow.txt reports/views_compare_fast.txt; do \
	  test -s $(ECO_DIR)/$$report || { echo "handoff: $(ECO_DIR)/$$report is missing; make views-eco checks the views"; exit 1; }; \
	  if grep -q "^FAIL" $(ECO_DIR)/$$report; then echo "handoff: $(ECO_DIR)/$$report holds failures"; exit 1; fi; \
	done
	@for file in $(HANDOFF_VIEWS); do \
	  test -s $(ECO_DIR)/views/$$file || { echo "handoff: $(ECO_DIR)/views/$$file is missing or empty"; exit 1; }; \
	  if [ $(ECO_DIR)/views/$$file -nt $(ECO_DIR)/logs/views_check.log ]; then \
	    echo "handoff: $(ECO_DIR)/views/$$file is newer than its check; run make views-eco"; exit 1; fi; \
	done
	@commit=$$(git -C $(HANDOFF_ECO_CLONE) rev-parse HEAD) || { echo "handoff: $(HANDOFF_ECO_CLONE) is in no git checkout"; exit 1; }; \
	mkdir -p $(HANDOFF_DIR) && \
	for file in $(HANDOFF_VIEWS); do \
	  cp $(ECO_DIR)/views/$$file $(HANDOFF_DIR)/$$file.part && mv $(HANDOFF_DIR)/$$file.part $(HANDOFF_DIR)/$$file || exit 1; \
	done && \
	{ echo "# Hand-off views of $(DESIGN)_eco"; \
	  echo; \
	  echo "This folder is generated by \`make handoff RUN=$(RUN)\` and is not edited by hand."; \
	  echo "Its views were written by \`make views-eco\` in run $(RUN), from the ECO's"; \
	  echo "routed database of that run, at commit $$commit."; \
	  echo "The cell is \`$(DESIGN)\` in every view. The timing models use the updated"; \
	  echo "kit's Liberty and extraction rules, and the constraints are the block's"; \
	  echo "own after its clock trees, with propagated clocks."; \
	  echo; \
	  echo "The files are listed below with their size in bytes and SHA-256 digest."; \
	  echo; \
	  echo "| File | Bytes | SHA-256 |"; \
	  echo "|---|---|---|"; \
	  for file in $(HANDOFF_VIEWS); do \
	    echo "| \`$$file\` | $$(stat -c %s $(HANDOFF_DIR)/$$file) | \`$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1)\` |"; \
	  done; } > $(HANDOFF_DIR)/NOTE.md.part && mv $(HANDOFF_DIR)/NOTE.md.part $(HANDOFF_DIR)/NOTE.md
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of run $(RUN) copied to $(HANDOFF_DIR)"
	@ls -l $(HANDOFF_DIR)

# Derivative B's hand-off: the abstract, both timing models and both mode
# constraints for commit, and a note with the SHA-256 of every view, the
# GDS, SPEF and netlist that stay uncommitted included. HANDOFF_SOURCE may
# name another clone's build of B, and HANDOFF_CLONE that clone.
HANDOFF_B_DIR    := handoff/$(DESIGN)_b
HANDOFF_SOURCE   ?= build/$(DESIGN)_b/paths
HANDOFF_CLONE    ?= .
HANDOFF_B_ALL    := $(DESIGN).gds $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN).v \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_func_$(corner).spef) $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

.PHONY: handoff-b
handoff-b:
	@test -n "$(RUN)" || { echo "handoff-b: name the run that built B's views, as RUN=B04"; exit 1; }
	@for report in logs/views_check.log reports/views_compare_slow.txt reports/views_compare_fast.txt; do \
	  test -s $(HANDOFF_SOURCE)/$$report || { echo "handoff-b: $(HANDOFF_SOURCE)/$$report is missing; make VARIANT=b views checks the views"; exit 1; }; \
	  if grep -q "^FAIL" $(HANDOFF_SOURCE)/$$report; then echo "handoff-b: $(HANDOFF_SOURCE)/$$report holds failures"; exit 1; fi; \
	done
	@for file in $(HANDOFF_B_ALL); do \
	  test -s $(HANDOFF_SOURCE)/views/$$file || { echo "handoff-b: $(HANDOFF_SOURCE)/views/$$file is missing or empty"; exit 1; }; \
	  if [ $(HANDOFF_SOURCE)/views/$$file -nt $(HANDOFF_SOURCE)/logs/views_check.log ]; then \
	    echo "handoff-b: $(HANDOFF_SOURCE)/views/$$file is newer than its check; run make VARIANT=b views"; exit 1; fi; \
	done
	@commit=$$(git -C $(HANDOFF_CLONE) rev-parse --short=7 HEAD) || { echo "handoff-b: $(HANDOFF_CLONE) is no git checkout"; exit 1; }; \
	mkdir -p $(HANDOFF_B_DIR) && \
	for file in $(HANDOFF_VIEWS); do \
	  cp $(HANDOFF_SOURCE)/views/$$file $(HANDOFF_B_DIR)/$$file.part && mv $(HANDOFF_B_DIR)/$$file.part $(HANDOFF_B_DIR)/$$file || exit 1; \
	done && \
	{ echo "# Hand-off views of $(DESIGN)_b"; \
	  echo; \
	  echo "This folder is generated by \`make handoff-b RUN=$(RUN)\` and is not edited by hand."; \
	  echo "Its views were written by \`make VARIANT=b views\` in run $(RUN), from derivative B's"; \
	  echo "routed database of that run, at commit $$commit."; \
	  echo "The cell is \`$(DESIGN)\` in every view, as in release 1.1's. The timing models use"; \
	  echo "the updated kit's Liberty and extraction rules, and the constraints are the"; \
	  echo "block's own after its clock trees, with propagated clocks."; \
	  echo; \
	  echo "B's flow repeats, so the sign-off's rebuilt check compares each committed view"; \
	  echo "with the one that its build writes. The GDS, the netlist and the SPEF stay out"; \
	  echo "of the repository and are listed by digest only."; \
	  echo; \
	  echo "Each view is listed below with its size in bytes and SHA-256 digest."; \
	  echo; \
	  echo "| File | Committed | Bytes | SHA-256 |"; \
	  echo "|---|---|---|---|"; \
	  for file in $(HANDOFF_B_ALL); do \
	    case " $(HANDOFF_VIEWS) " in *" $$file "*) kept=yes;; *) kept=no;; esac; \
	    echo "| \`$$file\` | $$kept | $$(stat -c %s $(HANDOFF_SOURCE)/views/$$file) | \`$$(sha256sum $(HANDOFF_SOURCE)/views/$$file | cut -d' ' -f1)\` |"; \
	  done; } > $(HANDOFF_B_DIR)/NOTE.md.part && mv $(HANDOFF_B_DIR)/NOTE.md.part $(HANDOFF_B_DIR)/NOTE.md
	@for file in $(HANDOFF_VIEWS); do cmp -s $(HANDOFF_SOURCE)/views/$$file $(HANDOFF_B_DIR)/$$file || \
	  { echo "handoff-b: $(HANDOFF_B_DIR)/$$file differs from its source"; exit 1; }; done
	@echo "handoff-b: $(words $(HANDOFF_VIEWS)) views of run $(RUN) copied to $(HANDOFF_B_DIR)"
	@ls -l $(HANDOFF_B_DIR)

# Every view of all three levels with its size and digest, for a release record.
# It fails, and writes nothing, when any view is missing.
view-list:
	@mkdir -p build
	$(PYTHON) flow/list_views.py --design $(DESIGN) --level $(DESIGN)=$(BUILD_DIR)/views \
	  --level $(DESIGN)_eco=$(ECO_DIR)/views --level $(DESIGN)_b=build/$(DESIGN)_b/paths/views --corners $(VIEW_CORNERS) --modes func shift --out build/view_list.rst

# The checks must fail on an abstract whose M7 openings are one track off,
# on a netlist that holds a filler, and on a fast model that carries the
# slow corner's timing
VIEW_SELFTEST := $(VIEW_SOURCE)/selftest_views

views-selftest: $(VIEW_FILES)
	@mkdir -p $(VIEW_SELFTEST)
	@perl -pe '$$obstruction = 1 if /^  OBS/; $$m7 = /LAYER M7 ;/ ? 1 : (/LAYER / ? 0 : $$m7);' \
	  -e 's/RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)/sprintf("RECT  %.3f %s %.3f %s", $$1 + 0.064, $$2, $$3 + 0.064, $$4)/e if $$obstruction && $$m7' \
	  $(VIEWS_DIR)/$(DESIGN).lef > $(VIEW_SELFTEST)/shifted.lef
	@sed 's/^endmodule/ FILLER_ASAP7_75t_R planted_filler ();\nendmodule/' $(VIEWS_DIR)/$(DESIGN).v > $(VIEW_SELFTEST)/filler.v
	@LEF=$(VIEW_SELFTEST)/shifted.lef NETLIST=$(VIEW_SELFTEST)/filler.v $(call openroad_view,check) \
	  > $(VIEW_SELFTEST)/check.log 2>&1; status=$$?; grep "^FAIL" $(VIEW_SELFTEST)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL abstract reserved M7 tracks" $(VIEW_SELFTEST)/check.log \
	  || ! grep -q "^FAIL netlist instances" $(VIEW_SELFTEST)/check.log; then \
	  echo "views-selftest: the shifted openings or the filler were not caught"; exit 1; fi
	@CORNER=fast MODEL=$(VIEWS_DIR)/$(DESIGN)_slow.lib $(call openroad_view,compare) \
	  > $(VIEW_SELFTEST)/compare.log 2>&1; status=$$?; grep "^FAIL clock" $(VIEW_SELFTEST)/compare.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL clock to output" $(VIEW_SELFTEST)/compare.log; then \
	  echo "views-selftest: the slow model read as the fast one was not caught"; exit 1; fi
	@echo "views-selftest: all three bad inputs failed as expected"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_DB      ?= $(BUILD_DIR)/placed.odb
CHECK_NETLIST ?= $(BUILD_DIR)/synth.v

# The checks read what the flow built and rebuild nothing
check-targets:
	$(OPENROAD) -no_init -no_splash -exit -python flow/check_targets.py --db $(CHECK_DB) --netlist $(CHECK_NETLIST) \
	  --chains $(BUILD_DIR)/scan_chains.txt --settings flow/settings.tcl $(CHECK_ARGS)

# The check must fail on a bank turned by 90 degrees, on settings that
# route signals on M8 and on a signal wire along a reserved M7 track
SELFTEST_DIR := $(BUILD_DIR)/selftest
check_targets = $(OPENROAD) -no_init -no_splash -exit -python flow/check_targets.py --netlist $(CHECK_NETLIST) \
	--chains $(BUILD_DIR)/scan_chains.txt $(CHECK_ARGS)

check-targets-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@printf '%s\n' "read_db $(CHECK_DB)" \
	  "set bank [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[\$$inst getMaster] getName] eq {fakeram_256x128} ? \$$inst : [continue]}}]] 0]" \
	  "\$$bank setPlacementStatus PLACED" "\$$bank setOrient R90" "\$$bank setPlacementStatus FIRM" "write_db $(SELFTEST_DIR)/rotated.odb" > $(SELFTEST_DIR)/rotate.tcl
	@$(OPENROAD) -no_init -no_splash -exit $(SELFTEST_DIR)/rotate.tcl > $(SELFTEST_DIR)/rotate.log 2>&1
	@sed 's/^set routing(signal_top) .*/set routing(signal_top)         M8/' flow/settings.tcl > $(SELFTEST_DIR)/settings_m8.tcl
	@grep -q "signal_top) *M8" $(SELFTEST_DIR)/settings_m8.tcl
	@$(check_targets) --db $(SELFTEST_DIR)/rotated.odb --settings flow/settings.tcl > $(SELFTEST_DIR)/rotated.log 2>&1; \
	status=$$?; grep "^FAIL" $(SELFTEST_DIR)/rotated.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL .*orientation" $(SELFTEST_DIR)/rotated.log; then \
	  echo "check-targets-selftest: the rotated bank was not caught"; exit 1; fi
	@$(check_targets) --db $(CHECK_DB) --settings $(SELFTEST_DIR)/settings_m8.tcl > $(SELFTEST_DIR)/settings_m8.log 2>&1; \
	status=$$?; grep "^FAIL" $(SELFTEST_DIR)/settings_m8.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL settings signal layers" $(SELFTEST_DIR)/settings_m8.log; then \
	  echo "check-targets-selftest: signals on M8 were not caught"; exit 1; fi
	@$(OPENROAD) -no_init -no_splash -exit -python flow/selftest_reserved_wire.py --db $(CHECK_DB) \
	  --out $(SELFTEST_DIR)/reserved_wire.odb > $(SELFTEST_DIR)/reserved_wire_build.log 2>&1
	@$(check_targets) --db $(SELFTEST_DIR)/reserved_wire.odb --settings flow/settings.tcl > $(SELFTEST_DIR)/reserved_wire.log 2>&1; \
	status=$$?; grep "^FAIL" $(SELFTEST_DIR)/reserved_wire.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL signals clear of reserved tracks" $(SELFTEST_DIR)/reserved_wire.log; then \
	  echo "check-targets-selftest: the wire on a reserved track was not caught"; exit 1; fi
	@echo "check-targets-selftest: all three bad inputs failed as expected"

# The sign-off's IR feed points follow the grid, and are committed so that
# the configuration reads without a build; check-bumps holds them to the grid
BUMPS := signoff/velella_tex.bumps.toml

.PHONY: bumps check-bumps

bumps: $(BUILD_DIR)/pdn.odb
	BUMPS_OUT=$(BUMPS) $(OPENROAD) -no_init -no_splash -exit flow/bump_sources.tcl

check-bumps: $(BUILD_DIR)/pdn.odb
	@BUMPS_OUT=$(BUILD_DIR)/bumps.toml $(OPENROAD) -no_init -no_splash -exit flow/bump_sources.tcl > $(BUILD_DIR)/logs/bumps.log 2>&1 \
	  || { tail -n 5 $(BUILD_DIR)/logs/bumps.log; exit 1; }
	@if cmp -s $(BUILD_DIR)/bumps.toml $(BUMPS); then echo "check-bumps: PASS"; \
	  else diff $(BUMPS) $(BUILD_DIR)/bumps.toml | head -n 10; echo "check-bumps: FAIL, run make bumps"; exit 1; fi

ci-flow: $(BUILD_DIR)/stitched.odb
	SDC_CHECK=$(SDC_SHIFT) $(OPENROAD) -no_init -no_splash -exit flow/check_sdc.tcl > $(BUILD_DIR)/logs/check_shift_sdc.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/check_shift_sdc.log; exit 1; }
	@grep "constraints matched" $(BUILD_DIR)/logs/check_shift_sdc.log
	$(MAKE) check-targets CHECK_DB=$(BUILD_DIR)/stitched.odb CHECK_ARGS=--global-placement

clean-flow:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Banned cells in derivative B
# ----------------------------------------------------------------------------

.PHONY: check-banned-b check-banned-b-selftest

# Every netlist of B that exists, and one written from BANNED_DB, must be
# free of the cells that the kit update bans
BANNED_DB       ?= $(BUILD_DIR)/placed.odb
BANNED_NETLISTS  = $(wildcard $(BUILD_DIR)/synth.v $(BUILD_DIR)/unbuffered.v $(BUILD_DIR)/final.v $(FINAL_DIR)/final.v)

check-banned-b: $(KIT_DIR)/kit.stamp
	@test "$(VARIANT)" = b || { echo "check-banned-b: run with VARIANT=b"; exit 1; }
	@mkdir -p $(BUILD_DIR)/selftest
	@failed=0; netlists="$(BANNED_NETLISTS)"; \
	if [ -s $(BANNED_DB) ]; then \
	  printf '%s\n' "read_db $(BANNED_DB)" "write_verilog $(BUILD_DIR)/selftest/banned_db.v" > $(BUILD_DIR)/selftest/banned_db.tcl; \
	  $(OPENROAD) -no_init -no_splash -exit $(BUILD_DIR)/selftest/banned_db.tcl > $(BUILD_DIR)/selftest/banned_db.log 2>&1 || failed=1; \
	  netlists="$$netlists $(BUILD_DIR)/selftest/banned_db.v"; \
	fi; \
	test -n "$$netlists" || { echo "FAIL check-banned-b: no netlist of B"; exit 1; }; \
	for netlist in $$netlists; do \
	  $(PYTHON) checks/banned_cells.py $$netlist --liberty $(KIT_DIR)/lib || failed=1; \
	done; \
	exit $$failed

# The copy keeps one AOI21x1 as its xp33 drive, which the check must name
check-banned-b-selftest: $(KIT_DIR)/kit.stamp
	@test "$(VARIANT)" = b || { echo "check-banned-b-selftest: run with VARIANT=b"; exit 1; }
	@mkdir -p $(BUILD_DIR)/selftest
	@perl -pe 's/^(\s*)AOI21x1_ASAP7_75t_(\w+)(\s)/$$1AOI21xp33_ASAP7_75t_$$2$$3/ && ($$done = 1) unless $$done' \
	  $(BUILD_DIR)/synth.v > $(BUILD_DIR)/selftest/banned.v
	@if cmp -s $(BUILD_DIR)/synth.v $(BUILD_DIR)/selftest/banned.v; then \
	  echo "FAIL check-banned-b-selftest: no AOI21x1 to swap"; exit 1; fi
	@$(PYTHON) checks/banned_cells.py $(BUILD_DIR)/selftest/banned.v --liberty $(KIT_DIR)/lib > $(BUILD_DIR)/selftest/banned.log 2>&1; \
	status=$$?; sed 's/^/  /' $(BUILD_DIR)/selftest/banned.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL AOI21xp33_ASAP7_75t_\w*  *1 " $(BUILD_DIR)/selftest/banned.log; then \
	  echo "PASS check-banned-b-selftest: the kept xp33 cell failed"; \
	else echo "FAIL check-banned-b-selftest: the kept xp33 cell was not caught (status $$status)"; exit 1; fi

# ============================================================================
# Bench, models and sign-off
# ============================================================================

SIGNOFF_CONFIG    := signoff/velella_tex.toml
SIGNOFF_EARLY_OUT ?= build/signoff/early
FUNCTION_OUT      ?= build/signoff/function

.PHONY: signoff signoff-frozen signoff-function signoff-early signoff-early-eco model

# Bench, coverage and mutants need only the sources, and B's corners name
# the updated kit's Liberty, which FUNCTION_DEPS builds first
signoff-function: $(FUNCTION_DEPS)
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)

# Constraints and taps on the database placed by ci-flow
signoff-early: $(BUILD_DIR)/stitched.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/stitched.odb --out $(SIGNOFF_EARLY_OUT)

# The ECO's constraints on the updated kit, over the frozen design's database
# placed by ci-flow, since the ECO itself starts from the routed one
ECO_EARLY_OUT ?= build/signoff/eco_early

ifneq ($(VARIANT),b)
signoff-early-eco: $(BUILD_DIR)/stitched.odb kit-eco
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(BUILD_DIR)/stitched.odb --out $(ECO_EARLY_OUT)
endif

# The whole sign-off of all three levels: the frozen design, its kit-update
# ECO and derivative B (flow/signoff_levels.sh), on two lanes of cores. Lane A
# (THREADS_FROZEN cores) builds the frozen design and then its ECO, which
# takes the frozen final database as built. Lane B (THREADS_B cores) builds
# and signs off B, and then the frozen design once its GDS is written. The
# two counts must add up to no more than the machine's cores. Each side logs
# to build/logs, every step runs, and any failure fails the target.
# SIGNOFF_ARGS = --record renews all three rows of runs/signoff.csv; the
# sign-offs take a lock and record in turn.
OWN_CHECKS     := check-targets-final check-bumps check-reset-x check-reset-x-selftest check-scan-flush check-scan-flush-selftest \
	$(VARIANT_CHECKS)
SIGNOFF_OUT    ?= build/signoff/full
SIGNOFF_ARGS   ?=
SIGNOFF_LOGS   := build/logs
SIGNOFF_LOCK   := build/signoff.lock
THREADS_FROZEN ?= 8
THREADS_B      ?= 7

signoff:
	@test -z "$(VARIANT)" || { echo "signoff: builds every level; run it without VARIANT"; exit 1; }
	@SIGNOFF_LOGS=$(SIGNOFF_LOGS) THREADS_FROZEN=$(THREADS_FROZEN) THREADS_B=$(THREADS_B) flow/signoff_levels.sh

# One level's sign-off, clock report, views and own checks; with VARIANT=b,
# derivative B's into build/signoff/b. The views come before the sign-off,
# whose rebuilt check compares the committed views with the ones just built.
signoff-frozen: $(FINAL_DIR)/final.gds
	@failed=0; \
	$(MAKE) --no-print-directory clock-report || { echo "signoff: clock-report failed"; failed=1; }; \
	$(MAKE) --no-print-directory views || { echo "signoff: views failed"; failed=1; }; \
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=1; \
	for target in $(OWN_CHECKS) views-selftest; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

# The release bars of all three levels on what make signoff built, each into
# a folder of its own. Three at once ran out of the machine's 47 GB in run
# R12, so the ECO's and B's run side by side on the two lanes of make
# signoff, and the frozen design's on both lanes after them. The command
# refuses --record and --release together, so a release is a recording make
# signoff and then this.
RELEASE_CONFIGS := velella_tex_eco velella_tex_b velella_tex
LANE_A          := 0-$(shell expr $(THREADS_FROZEN) - 1)
LANE_B          := $(THREADS_FROZEN)-$(shell expr $(THREADS_FROZEN) + $(THREADS_B) - 1)
LANES           := 0-$(shell expr $(THREADS_FROZEN) + $(THREADS_B) - 1)
release_run = taskset -c $(2) signoff run signoff/$(1).toml --release --out build/signoff/release_$(1) \
	> $(SIGNOFF_LOGS)/release_$(1).log 2>&1

.PHONY: signoff-release
signoff-release:
	@mkdir -p $(SIGNOFF_LOGS)
	@test $$(( $(THREADS_FROZEN) + $(THREADS_B) )) -le $$(nproc) || { echo "signoff-release: lanes exceed $$(nproc) cores"; exit 1; }
	@failed=0; \
	$(call release_run,velella_tex_eco,$(LANE_A)) & eco=$$!; \
	$(call release_run,velella_tex_b,$(LANE_B)) & variant=$$!; \
	wait $$eco || failed=1; \
	wait $$variant || failed=1; \
	$(call release_run,velella_tex,$(LANES)) || failed=1; \
	for config in $(RELEASE_CONFIGS); do \
	  echo "--- $$config"; grep -h -E "^ *(FAIL|ERROR)|^SIGNOFF " $(SIGNOFF_LOGS)/release_$$config.log; \
	done; \
	exit $$failed

check-targets-final:
	$(MAKE) --no-print-directory check-targets CHECK_DB=$(FINAL_DIR)/final.odb

include model/models.mk
include checks/checks.mk
include eco/eco.mk
