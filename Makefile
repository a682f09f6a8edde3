DESIGN := cde_slice
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= build/$(DESIGN)
RESULTS_DIR := $(BUILD)
REPORTS_DIR := $(BUILD)/reports
LOGS_DIR := $(BUILD)/logs

# the package comes first, then every other module of the design
RTL ?= rtl/cde_pkg.sv $(sort $(filter-out rtl/cde_pkg.sv,$(wildcard rtl/*.sv)))
SDC ?= constraints/$(DESIGN)_func.sdc
SDC_SHIFT ?= constraints/$(DESIGN)_shift.sdc
EDGE_TAPS ?=
DEFINES := $(if $(EDGE_TAPS),CDE_EDGE_TAPS=$(EDGE_TAPS))

FLOW_SCRIPTS := $(wildcard flow/*.tcl)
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

export FLOW_HOME
export PNR_THREADS
export RESULTS_DIR
export REPORTS_DIR

.PHONY: all synth synth-edge2 floorplan place picture ci-place clean FORCE
all: place

# a stage is redone when the content of its inputs changes: the .sha file is rewritten only then
define stamp
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOGS_DIR)
	@{ echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_SETTINGS = $(DEFINES) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT)
$(BUILD)/synth.sha: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/synth.sha
	@test -f $(SDC) || { echo "missing $(SDC)"; exit 1; }
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" SYNTH_DEFINES="$(DEFINES)" SYNTH_SDC=$(SDC) \
	SYNTH_LIBS="$(LIBERTY)" SYNTH_MACRO_LIBS="$(MACRO_LIBERTY)" SYNTH_LEFS="$(LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(REPORTS_DIR) \
	SYNTH_NETLIST=$@ $(SYNTH_CMD) 2>&1 | tee $(LOGS_DIR)/1_synth.log
	python3 flow/cell_mix.py --units $@ > $(REPORTS_DIR)/synth_mix.txt
	cat $(REPORTS_DIR)/synth_mix.txt

synth: $(BUILD)/1_synth.v

# the same synthesis at two edge taps, for the size comparison
synth-edge2:
	$(MAKE) synth EDGE_TAPS=2 BUILD=$(BUILD)_edge2

# floorplan: die, macros, taps, pins, power grid, scan flops
$(BUILD)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(SDC) $(FLOW_SCRIPTS) tools/tools.mk)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha
	NETLIST=$(BUILD)/1_synth.v SDC=$(SDC) $(PNR_CMD) flow/floorplan.tcl 2>&1 | tee $(LOGS_DIR)/2_floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# first global placement and scan stitching
$(BUILD)/gpl.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC) $(FLOW_SCRIPTS) tools/tools.mk)

$(BUILD)/3_1_gpl.odb: $(BUILD)/gpl.sha
	DB=$(BUILD)/2_floorplan.odb SDC=$(SDC) $(PNR_CMD) flow/global_place.tcl 2>&1 | tee $(LOGS_DIR)/3_1_gpl.log

# repair, detailed placement, timing repair
$(BUILD)/place.sha: $(BUILD)/3_1_gpl.odb FORCE
	$(call stamp,$< $(SDC) $(FLOW_SCRIPTS) tools/tools.mk)

$(BUILD)/3_place.odb: $(BUILD)/place.sha
	DB=$(BUILD)/3_1_gpl.odb SDC=$(SDC) $(PNR_CMD) flow/place.tcl 2>&1 | tee $(LOGS_DIR)/3_place.log
	python3 flow/cell_mix.py --units $(BUILD)/3_place.v > $(REPORTS_DIR)/place_mix.txt
	cat $(REPORTS_DIR)/place_mix.txt

place: $(BUILD)/3_place.odb

# the picture is drawn from the DEF, which openroad reads
$(BUILD)/$(DESIGN)_place.png: $(BUILD)/3_place.odb
	DEF=$(abspath $(BUILD)/3_place.def) IMAGE=$(abspath $@) $(PICTURE_CMD) flow/picture.tcl 2>&1 | tee $(LOGS_DIR)/picture.log

picture: $(BUILD)/$(DESIGN)_place.png

# CI: through global placement, then the checks of the placed database
ci-place: $(BUILD)/3_1_gpl.odb
	DB=$(BUILD)/3_1_gpl.odb SDC=$(SDC) $(PNR_CHECK_CMD) flow/check_place.tcl 2>&1 | tee $(LOGS_DIR)/check_place.log

clean:
	rm -rf $(BUILD) $(BUILD)_edge2

FORCE:
