DESIGN := cde_slice
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= build/$(DESIGN)
# the layout that the views, the hand-off and the own checks take: the flow's final one, or an ECO's
SIGNED ?= $(BUILD)/6_final
FLOORPLAN_DEF ?= $(BUILD)/2_floorplan.def
RESULTS_DIR := $(BUILD)
REPORTS_DIR := $(BUILD)/reports
LOGS_DIR := $(BUILD)/logs

# the package comes first, then every other module of the design
RTL ?= rtl/cde_pkg.sv $(sort $(filter-out rtl/cde_pkg.sv,$(wildcard rtl/*.sv)))
SDC ?= constraints/$(DESIGN)_func.sdc
SDC_SHIFT ?= constraints/$(DESIGN)_shift.sdc
EDGE_TAPS ?=
DEFINES := $(if $(EDGE_TAPS),CDE_EDGE_TAPS=$(EDGE_TAPS))

# each stage is redone when its own scripts, or the shared ones, change
FLOW_COMMON := flow/settings.tcl flow/setup.tcl tools/tools.mk $(GRADE_FLOW_SETTINGS)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
GPL_SCRIPTS := flow/global_place.tcl flow/scan_stitch.tcl flow/scan_domains.tcl flow/scan_reset.tcl
PLACE_SCRIPTS := flow/place.tcl flow/report_place.tcl flow/spares.tcl
# a layout whose register files have clock gates of their own builds its tree with flow/cts_gated.tcl (lp.mk)
CTS_MAIN ?= flow/cts.tcl
CTS_EXTRA ?=
CTS_SCRIPTS = $(CTS_MAIN) flow/macro_clocks.tcl flow/report_stage.tcl $(CTS_EXTRA)
GRT_SCRIPTS := flow/global_route.tcl flow/report_stage.tcl
ROUTE_SCRIPTS := flow/route.tcl
VT_SCRIPTS := flow/vt_recover.tcl flow/vt_swap.tcl flow/vt_twins.tcl flow/vt_timing.tcl
FINAL_SCRIPTS := flow/final.tcl flow/report_stage.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY := $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*))
MACRO_LIBERTY := $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

# cells that synthesis never chooses: see flow/settings.tcl for the reasons
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx3* DFFL* DFFASR* DHL* DLL* SDF* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
# share by which a leakier twin counts as larger: it sets the threshold mix
SYNTH_LEAK_PRICE ?= 0.04
# empty: every module optimised across its borders, as releases 1.0 and 1.1 were built.
# units: each unit of the top synthesized within its own borders (tools/synth.tcl)
SYNTH_HIERARCHY ?=
# the period, the spare cells and the fixed outline of a speed grade go into every stage's stamp
GRADE_SETTINGS = $(CDE_CORE_PERIOD_PS) $(SPARE_CELLS) $(FIXED_OUTLINE)

export FLOW_HOME
export PNR_THREADS
# a speed grade sets clk_core's period for the constraints, and its flow may add spare cells
export CDE_CORE_PERIOD_PS
export SPARE_CELLS
export FIXED_OUTLINE
export GRADE_FLOW_SETTINGS
export RESULTS_DIR
export REPORTS_DIR

.PHONY: handoff all synth synth-edge2 floorplan place cts grt route vt final gds views picture ci-place clean FORCE leakage margin
all: place

# a stage is redone when the content of its inputs changes: the .sha file is rewritten only then, through a
# file of the shell's own, since make signoff's releases run side by side and reach the same stamps
define stamp
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOGS_DIR)
	@new=$@.new.$$$$; { echo '$(strip $(TOOL_VERSIONS) $(GRADE_SETTINGS) $(2))'; sha256sum $(1); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
SYNTH_SETTINGS = $(DEFINES) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT) $(SYNTH_HIERARCHY)
$(BUILD)/synth.sha: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(SYNTH_BORDERS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/synth.sha
	@test -f $(SDC) || { echo "missing $(SDC)"; exit 1; }
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" SYNTH_DEFINES="$(DEFINES)" SYNTH_SDC=$(SDC) \
	SYNTH_LIBS="$(LIBERTY)" SYNTH_MACRO_LIBS="$(MACRO_LIBERTY)" SYNTH_LEFS="$(LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(REPORTS_DIR) SYNTH_HIERARCHY=$(SYNTH_HIERARCHY) \
	SYNTH_BORDERS=$(SYNTH_BORDERS) SYNTH_CACHE=$(SYNTH_CACHE) \
	SYNTH_NETLIST=$@ $(SYNTH_CMD) 2>&1 | tee $(LOGS_DIR)/1_synth.log
	python3 flow/cell_mix.py --units $@ > $(REPORTS_DIR)/synth_mix.txt
	cat $(REPORTS_DIR)/synth_mix.txt

synth: $(BUILD)/1_synth.v

# the same synthesis at two edge taps, for the size comparison
synth-edge2:
	$(MAKE) synth EDGE_TAPS=2 BUILD=$(BUILD)_edge2

# floorplan: die, macros, taps, pins, power grid, scan flops
$(BUILD)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(SDC) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha
	NETLIST=$(BUILD)/1_synth.v SDC=$(SDC) $(PNR_CMD) flow/floorplan.tcl 2>&1 | tee $(LOGS_DIR)/2_floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# first global placement and scan stitching
$(BUILD)/gpl.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC) $(FLOW_COMMON) $(GPL_SCRIPTS))

$(BUILD)/3_1_gpl.odb: $(BUILD)/gpl.sha
	DB=$(BUILD)/2_floorplan.odb SDC=$(SDC) $(PNR_CMD) flow/global_place.tcl 2>&1 | tee $(LOGS_DIR)/3_1_gpl.log

# repair, detailed placement, timing repair
$(BUILD)/place.sha: $(BUILD)/3_1_gpl.odb FORCE
	$(call stamp,$< $(SDC) $(FLOW_COMMON) $(PLACE_SCRIPTS))

$(BUILD)/3_place.odb: $(BUILD)/place.sha
	DB=$(BUILD)/3_1_gpl.odb SDC=$(SDC) $(PNR_CMD) flow/place.tcl 2>&1 | tee $(LOGS_DIR)/3_place.log
	python3 flow/cell_mix.py --units $(BUILD)/3_place.v > $(REPORTS_DIR)/place_mix.txt
	cat $(REPORTS_DIR)/place_mix.txt

place: $(BUILD)/3_place.odb

# clock trees, then setup repair at SS and hold repair at FF
$(BUILD)/cts.sha: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< $(SDC) $(FLOW_COMMON) $(CTS_SCRIPTS))

$(BUILD)/4_cts.odb: $(BUILD)/cts.sha
	DB=$(BUILD)/3_place.odb SDC=$(SDC) $(PNR_CMD) $(CTS_MAIN) 2>&1 | tee $(LOGS_DIR)/4_cts.log

cts: $(BUILD)/4_cts.odb

# global route, and repair on its parasitics
$(BUILD)/grt.sha: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(SDC) $(FLOW_COMMON) $(GRT_SCRIPTS))

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sha
	DB=$(BUILD)/4_cts.odb SDC=$(SDC) $(PNR_CMD) flow/global_route.tcl 2>&1 | tee $(LOGS_DIR)/5_1_grt.log

grt: $(BUILD)/5_1_grt.odb

# detailed route on the global route's guides, antenna check, fill
$(BUILD)/route.sha: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< $(BUILD)/5_1_grt.guide $(FLOW_COMMON) $(ROUTE_SCRIPTS))

$(BUILD)/5_route.odb: $(BUILD)/route.sha
	DB=$(BUILD)/5_1_grt.odb GUIDES=$(BUILD)/5_1_grt.guide $(PNR_CMD) flow/route.tcl 2>&1 | tee $(LOGS_DIR)/5_route.log

route: $(BUILD)/5_route.odb

# threshold recovery: cells with slack go back to RVT, chosen on extracted wires in one session
# and swapped on the routed database in another; the footprints agree, so no wire changes
$(BUILD)/vt.sha: $(BUILD)/5_route.odb FORCE
	$(call stamp,$< $(SDC) $(FLOW_COMMON) $(VT_SCRIPTS))

$(BUILD)/5_3_vt.odb: $(BUILD)/vt.sha
	DB=$(BUILD)/5_route.odb SDC=$(SDC) $(PNR_CMD) flow/vt_recover.tcl 2>&1 | tee $(LOGS_DIR)/5_3_vt_recover.log
	DB=$(BUILD)/5_route.odb SWAPS=$(BUILD)/5_3_vt_swaps.txt $(PNR_CMD) flow/vt_swap.tcl 2>&1 | tee $(LOGS_DIR)/5_3_vt_swap.log
	python3 flow/cell_mix.py --units $(BUILD)/5_3_vt.v > $(REPORTS_DIR)/vt_mix.txt
	cat $(REPORTS_DIR)/vt_mix.txt

vt: $(BUILD)/5_3_vt.odb

# final database, DEF and netlist, timed on extracted parasitics
$(BUILD)/final.sha: $(BUILD)/5_3_vt.odb FORCE
	$(call stamp,$< $(SDC) $(FLOW_COMMON) $(FINAL_SCRIPTS))

$(BUILD)/6_final.odb: $(BUILD)/final.sha
	DB=$(BUILD)/5_3_vt.odb SDC=$(SDC) $(PNR_CMD) flow/final.tcl 2>&1 | tee $(LOGS_DIR)/6_final.log

final: $(BUILD)/6_final.odb

# GDS from the final DEF, with the kit's cell layouts; the register files have no layout
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/6_final.def --top $(DESIGN) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LEFS) --gds $(GDS_FILES) \
	  --allow-empty 'fakeregfile_.*' --out $@ 2>&1 | tee $(LOGS_DIR)/6_gds.log

gds: $(BUILD)/6_final.gds

# hand-off views: abstract, netlist, Liberty and SPEF at each corner, and the constraints
VIEWS_DIR := $(BUILD)/views
VIEW_SDC := $(VIEWS_DIR)/$(DESIGN)_func_model.sdc
VIEW_ENV = DB=$(SIGNED).odb VIEW_SDC=$(VIEW_SDC) VIEWS_DIR=$(VIEWS_DIR)

# the timing models are written without the input drivers, which they would count into every arc
$(VIEW_SDC): $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC) > $@

$(VIEWS_DIR)/$(DESIGN)_SS.lib: $(SIGNED).odb $(VIEW_SDC) flow/views.tcl
	VIEW_CORNER=slow $(VIEW_ENV) $(PNR_CMD) flow/views.tcl 2>&1 | tee $(LOGS_DIR)/views_slow.log

$(VIEWS_DIR)/$(DESIGN)_FF.lib: $(SIGNED).odb $(VIEW_SDC) flow/views.tcl
	VIEW_CORNER=fast $(VIEW_ENV) $(PNR_CMD) flow/views.tcl 2>&1 | tee $(LOGS_DIR)/views_fast.log

# constraints that stand alone, one for each mode and corner. Their port delays count from the clock's edge
# at the port, so each file carries the clock arrival that the layout gives at its corner, timed by openroad
# on the final netlist with the SPEF of that corner.
LIBERTY_SS := $(LIBERTY)
LIBERTY_FF := $(subst _SS_nldm_,_FF_nldm_,$(LIBERTY))
HANDOFF_SDC_FUNC := $(VIEWS_DIR)/$(DESIGN)_func_SS.sdc $(VIEWS_DIR)/$(DESIGN)_func_FF.sdc
HANDOFF_SDC_SHIFT := $(VIEWS_DIR)/$(DESIGN)_shift_SS.sdc $(VIEWS_DIR)/$(DESIGN)_shift_FF.sdc
HANDOFF_TIMER := openroad -no_init -no_splash -threads 2 -exit

define handoff_sdc
	@mkdir -p $(LOGS_DIR)
	HANDOFF_SOURCE=$(1) HANDOFF_CORNER=$* HANDOFF_TOP=$(DESIGN) HANDOFF_LEF="$(LEFS)" \
	HANDOFF_LIBERTY="$(2) $(MACRO_LIBERTY)" HANDOFF_NETLIST=$(SIGNED).v \
	HANDOFF_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef HANDOFF_OUT=$@ \
	  $(HANDOFF_TIMER) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS_DIR)/$(notdir $(basename $@)).log
endef

# the SPEF of a corner comes with its Liberty model
$(HANDOFF_SDC_FUNC): $(VIEWS_DIR)/$(DESIGN)_func_%.sdc: $(SDC) $(VIEWS_DIR)/$(DESIGN)_%.lib flow/handoff_sdc.tcl
	$(call handoff_sdc,$(SDC),$(LIBERTY_$*))

# shift mode is timed with clock gates that pass the clock while scan_en is held (flow/icg_liberty.py)
$(HANDOFF_SDC_SHIFT): $(VIEWS_DIR)/$(DESIGN)_shift_%.sdc: $(SDC_SHIFT) $(VIEWS_DIR)/$(DESIGN)_%.lib flow/handoff_sdc.tcl flow/icg_liberty.py
	python3 flow/icg_liberty.py --out $(ICG_LIBERTY_DIR) --netlist $(SIGNED).v \
	  $(filter-out $(call icg_liberty,$(LIBERTY_$*)),$(LIBERTY_$*))
	$(call handoff_sdc,$(SDC_SHIFT),$(call icg_liberty,$(LIBERTY_$*)))

# copies of the project's SDCs left by earlier builds source the sign-off's helper, so they leave the views
views: $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/$(DESIGN)_FF.lib $(HANDOFF_SDC_FUNC) $(HANDOFF_SDC_SHIFT)
	rm -f $(VIEWS_DIR)/$(notdir $(SDC)) $(VIEWS_DIR)/$(notdir $(SDC_SHIFT))

# the hand-off SDCs timed against the project's on the hand-off netlist and SPEF, within 1 ps.
# It checks the files as they are and builds none. HANDOFF_CASES narrows it, as in "func:SS".
# Shift mode reads a run-time copy of the sequential Liberty whose clock gates pass the clock with scan_en
# held (flow/icg_liberty.py), and its worst slack is held to HANDOFF_SIGNOFF_REPORT, the sign-off of this layout.
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
ICG_LIBERTY_DIR := $(BUILD)/icg_liberty
icg_liberty = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(ICG_LIBERTY_DIR)/$(notdir $(lib:.gz=)),$(lib)))

.PHONY: handoff-sdc-qa
handoff-sdc-qa:
	@mkdir -p $(LOGS_DIR)
	python3 flow/icg_liberty.py --out $(ICG_LIBERTY_DIR) --netlist $(VIEWS_DIR)/$(DESIGN).v \
	  $(filter-out $(call icg_liberty,$(LIBERTY_SS) $(LIBERTY_FF)),$(LIBERTY_SS) $(LIBERTY_FF))
	HANDOFF_VIEWS=$(VIEWS_DIR) HANDOFF_LEF="$(LEFS)" HANDOFF_LIBERTY_SS="$(LIBERTY_SS)" HANDOFF_LIBERTY_FF="$(LIBERTY_FF)" \
	HANDOFF_LIBERTY_SHIFT_SS="$(call icg_liberty,$(LIBERTY_SS))" HANDOFF_LIBERTY_SHIFT_FF="$(call icg_liberty,$(LIBERTY_FF))" \
	HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) \
	HANDOFF_MACRO_LIBERTY="$(MACRO_LIBERTY)" HANDOFF_LOGS=$(REPORTS_DIR)/handoff_sdc $(if $(HANDOFF_CASES),HANDOFF_CASES="$(HANDOFF_CASES)") \
	  openroad -no_init -no_splash -exit checks/handoff_sdc.tcl 2>&1 | tee $(LOGS_DIR)/handoff_sdc_qa.log

# the Liberty models and the LEF held to the netlist, the pin plan and the die
.PHONY: views-qa
views-qa:
	python3 checks/views.py --views $(VIEWS_DIR) --def $(SIGNED).def --table $(REPORTS_DIR)/boundary_arcs.rst

# leakage at TT and SS before and after the return to RVT, from the routed and the final DEF
LEAKAGE := $(REPORTS_DIR)/leakage.txt

$(LEAKAGE): $(BUILD)/5_route.odb $(BUILD)/6_final.odb flow/report_leakage.tcl
	rm -f $@.new
	LABEL="before the return to RVT (5_route)" DEF=$(BUILD)/5_route.def REPORT=$@.new \
	  $(PICTURE_TOOL) -no_init -exit flow/report_leakage.tcl > $(LOGS_DIR)/leakage_before.log 2>&1
	LABEL="after the return to RVT (6_final)" DEF=$(BUILD)/6_final.def REPORT=$@.new \
	  $(PICTURE_TOOL) -no_init -exit flow/report_leakage.tcl > $(LOGS_DIR)/leakage_after.log 2>&1
	mv $@.new $@
	cat $@

leakage: $(LEAKAGE)

# an ECO hands off its own leakage report, and a metal-only change its list of cells and nets (HANDOFF_EXTRA)
HANDOFF_LEAKAGE ?= $(LEAKAGE)
HANDOFF_EXTRA ?=

# setup at SS and hold at FF in each mode, with the units that own the hundred worst endpoints
$(REPORTS_DIR)/margin_%.txt: $(BUILD)/6_final.odb flow/report_margin.tcl constraints/$(DESIGN)_%.sdc
	DB=$(BUILD)/6_final.odb MODE=$* MODE_SDC=constraints/$(DESIGN)_$*.sdc SPEF=$(BUILD)/6_final.spef REPORT=$@ \
	  $(PNR_CMD) flow/report_margin.tcl 2>&1 | tee $(LOGS_DIR)/margin_$*.log

margin: $(REPORTS_DIR)/margin_func.txt $(REPORTS_DIR)/margin_shift.txt

# hand-off: GDS, LEF, netlist, Liberty and SPEF at SS and FF, the stand-alone SDCs, the Vt mix report
# and the leakage before and after the return to RVT, with a manifest of checksums and the commit
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(DESIGN).lef $(DESIGN).v $(DESIGN)_SS.lib $(DESIGN)_FF.lib $(DESIGN)_SS.spef $(DESIGN)_FF.spef \
  $(notdir $(HANDOFF_SDC_FUNC) $(HANDOFF_SDC_SHIFT))
HANDOFF_FILES := $(HANDOFF_VIEWS) $(DESIGN).gds $(DESIGN)_vt_mix.txt $(DESIGN)_leakage.txt

# make handoff gathers release 2.0, the 1.25 GHz grade (grade.mk); make handoff-eco2 gathers release 2.1
# (eco2.mk), make handoff-eco release 1.1 (eco.mk), and make handoff-release release 1.0 from its own layout
.PHONY: handoff-build handoff-release handoff-eco handoff-eco2
handoff: grade-handoff

handoff-eco: eco-handoff

handoff-eco2: eco2-handoff

handoff-release:
	$(MAKE) --no-print-directory handoff-build

handoff-build: views $(SIGNED).gds $(HANDOFF_LEAKAGE)
	$(MAKE) --no-print-directory views-qa handoff-sdc-qa
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	cp $(SIGNED).gds $(HANDOFF_DIR)/$(DESIGN).gds
	python3 checks/vt_mix.py $(SIGNED).def > $(HANDOFF_DIR)/$(DESIGN)_vt_mix.txt
	cp $(HANDOFF_LEAKAGE) $(HANDOFF_DIR)/$(DESIGN)_leakage.txt
	$(if $(HANDOFF_EXTRA),cp $(HANDOFF_EXTRA) $(HANDOFF_DIR)/)
	python3 flow/handoff_manifest.py $(HANDOFF_DIR) --expect $(HANDOFF_FILES) $(notdir $(HANDOFF_EXTRA))

# pictures are drawn from the DEF, which openroad reads
$(BUILD)/$(DESIGN)_place.png: $(BUILD)/3_place.odb flow/picture.tcl
	DEF=$(abspath $(BUILD)/3_place.def) IMAGE=$(abspath $@) HIDDEN_LAYERS="M2 M3 M6 M7 M8 M9" \
	  $(PICTURE_CMD) flow/picture.tcl 2>&1 | tee $(LOGS_DIR)/picture_place.log

$(BUILD)/$(DESIGN)_final.png: $(BUILD)/6_final.odb flow/picture.tcl
	DEF=$(abspath $(BUILD)/6_final.def) IMAGE=$(abspath $@) HIDDEN_LAYERS="M8 M9" \
	  $(PICTURE_CMD) flow/picture.tcl 2>&1 | tee $(LOGS_DIR)/picture_final.log

# congestion map of a global route on the placement that was routed, with its table in percent per gcell
$(BUILD)/$(DESIGN)_congestion.png: $(BUILD)/5_1_grt.odb flow/congestion.tcl
	DEF=$(abspath $(BUILD)/5_1_grt.def) IMAGE=$(abspath $@) TABLE=$(abspath $(REPORTS_DIR)/congestion_map.csv) \
	  $(PICTURE_CMD) flow/congestion.tcl 2>&1 | tee $(LOGS_DIR)/picture_congestion.log

picture: $(BUILD)/$(DESIGN)_place.png $(BUILD)/$(DESIGN)_final.png $(BUILD)/$(DESIGN)_congestion.png

# CI: through global placement, then the checks of the placed database
ci-place: $(BUILD)/3_1_gpl.odb
	DB=$(BUILD)/3_1_gpl.odb SDC=$(SDC) $(PNR_CHECK_CMD) flow/check_place.tcl 2>&1 | tee $(LOGS_DIR)/check_place.log

clean:
	rm -rf $(BUILD) $(BUILD)_edge2

FORCE:

include test.mk

include verify.mk

include eco.mk

include eco_layout.mk

include grade.mk
include eco2.mk

include eco2_test.mk
include lp.mk
include lp_test.mk
