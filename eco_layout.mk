# each step of the ECO's layout is redone when the content of its inputs changes, so a new netlist
# or list of changed endpoints restarts from the step that reads it
ECO ?= eco1
ECO_BUILD ?= build/$(DESIGN)_$(ECO)
ECO_NETLIST ?= $(ECO_BUILD)/1_synth.v
ECO_START ?= build/$(DESIGN)/6_final
ECO_CHANGED ?= eco/$(ECO)/changed.txt
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_ENV = RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_REPORTS) ECO_PREFIX=$(ECO) SDC=$(SDC)
ECO_COMMON := $(FLOW_COMMON) flow/eco/settings.tcl flow/eco/edits.tcl

.PHONY: eco-layout eco-gds eco-layout-reports

# cones of the changed endpoints in the patched netlist
$(ECO_BUILD)/eco_cones.sha: FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_CHANGED) flow/eco/cones.py checks/design_db.py)

$(ECO_BUILD)/cones.txt: $(ECO_BUILD)/eco_cones.sha
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	python3 flow/eco/cones.py --netlist $(ECO_NETLIST) --changed $(ECO_CHANGED) --lef $(LEFS) --out $@ \
	  2>&1 | tee $(ECO_LOGS)/cones.log

# 7_1: the cones in the database, the changed endpoints moved onto them, new registers on their clocks
# and chains, and the gates that nothing reads any more swept
$(ECO_BUILD)/eco_patch.sha: $(ECO_BUILD)/cones.txt FORCE
	$(call stamp,$< $(ECO_START).odb $(ECO_COMMON) flow/eco/patch.tcl flow/eco/first_places.tcl flow/eco/new_registers.tcl)

$(ECO_BUILD)/7_1_patch.odb: $(ECO_BUILD)/eco_patch.sha
	DB=$(ECO_START).odb CONES=$(ECO_BUILD)/cones.txt $(ECO_ENV) $(PNR_CMD) flow/eco/patch.tcl 2>&1 | tee $(ECO_LOGS)/7_1_patch.log

# 7_2: legal places for the new cells among the locked start cells, and fill
$(ECO_BUILD)/eco_place.sha: $(ECO_BUILD)/7_1_patch.odb FORCE
	$(call stamp,$< $(ECO_BUILD)/7_1_patch.record $(ECO_COMMON) flow/eco/place.tcl flow/eco/legalize.tcl)

$(ECO_BUILD)/7_2_place.odb: $(ECO_BUILD)/eco_place.sha
	DB=$(ECO_BUILD)/7_1_patch.odb RECORD=$(ECO_BUILD)/7_1_patch.record $(ECO_ENV) $(PNR_CMD) flow/eco/place.tcl \
	  2>&1 | tee $(ECO_LOGS)/7_2_place.log

# 7_3: the changed nets routed again, repair on extracted wires, the repair's nets routed, checks
$(ECO_BUILD)/eco_route.sha: $(ECO_BUILD)/7_2_place.odb FORCE
	$(call stamp,$< $(ECO_BUILD)/7_2_place.record $(SDC) $(ECO_COMMON) flow/eco/route.tcl flow/eco/legalize.tcl)

$(ECO_BUILD)/7_3_route.odb: $(ECO_BUILD)/eco_route.sha
	DB=$(ECO_BUILD)/7_2_place.odb RECORD=$(ECO_BUILD)/7_2_place.record $(ECO_ENV) $(PNR_CMD) flow/eco/route.tcl \
	  2>&1 | tee $(ECO_LOGS)/7_3_route.log

# the ECO's final database, netlist, DEF and SPEF, timed on extracted parasitics as the flow's final stage
$(ECO_BUILD)/eco_final.sha: $(ECO_BUILD)/7_3_route.odb FORCE
	$(call stamp,$< $(SDC) $(FLOW_COMMON) flow/eco/final.tcl flow/report_stage.tcl)

$(ECO_BUILD)/eco_final.odb: $(ECO_BUILD)/eco_final.sha
	DB=$(ECO_BUILD)/7_3_route.odb $(ECO_ENV) $(PNR_CMD) flow/eco/final.tcl 2>&1 | tee $(ECO_LOGS)/eco_final.log

# setup and hold in each mode and at each corner, on the start with its SPEF and on the ECO's layout with its own
ECO_MODES := func shift
ECO_CORNERS := slow fast

define eco_timing
	rm -f $@.new
	for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  DB=$(1).odb SPEF=$(1).spef MODE=$$mode MODE_SDC=constraints/$(DESIGN)_$$mode.sdc CORNER=$$corner \
	  LABEL=$(2) REPORT=$@.part $(PNR_CMD) flow/eco/timing.tcl > $(ECO_LOGS)/timing_$(2)_$${mode}_$$corner.log 2>&1 \
	    && cat $@.part >> $@.new || { tail -5 $(ECO_LOGS)/timing_$(2)_$${mode}_$$corner.log; exit 1; }; \
	done; done
	rm -f $@.part
	mv $@.new $@
endef

$(ECO_REPORTS)/timing_before.txt: $(ECO_START).odb flow/eco/timing.tcl $(FLOW_COMMON) $(foreach mode,$(ECO_MODES),constraints/$(DESIGN)_$(mode).sdc)
	@mkdir -p $(@D) $(ECO_LOGS)
	$(call eco_timing,$(ECO_START),before)

$(ECO_REPORTS)/timing_after.txt: $(ECO_BUILD)/eco_final.odb flow/eco/timing.tcl $(FLOW_COMMON) $(foreach mode,$(ECO_MODES),constraints/$(DESIGN)_$(mode).sdc)
	$(call eco_timing,$(ECO_BUILD)/eco_final,after)

# cells added, removed, moved and resized, and nets rerouted, from the two DEFs; the names of the removed
# gates and the added registers, which the sign-off's comparison with the start lists as expected changes
$(ECO_REPORTS)/compare.txt: $(ECO_BUILD)/eco_final.odb flow/eco/compare.py
	python3 flow/eco/compare.py --start $(ECO_START).def --end $(ECO_BUILD)/eco_final.def \
	  --changes $(ECO_REPORTS)/changed_cells.txt > $@

ECO_REPORT_FILES := $(addprefix $(ECO_REPORTS)/,7_1_patch.txt 7_2_place.txt 7_3_route.txt compare.txt timing_before.txt timing_after.txt)

eco-layout-reports: $(ECO_REPORTS)/compare.txt $(ECO_REPORTS)/timing_before.txt $(ECO_REPORTS)/timing_after.txt
	@cat $(ECO_REPORT_FILES)

eco-layout: $(ECO_BUILD)/eco_final.odb eco-layout-reports

# GDS from the ECO's DEF, as the flow's gds rule streams the release
$(ECO_BUILD)/eco_final.gds: $(ECO_BUILD)/eco_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_BUILD)/eco_final.def --top $(DESIGN) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LEFS) --gds $(GDS_FILES) \
	  --allow-empty 'fakeregfile_.*' --out $@ 2>&1 | tee $(ECO_LOGS)/eco_gds.log

eco-gds: $(ECO_BUILD)/eco_final.gds
