# Release 2.1: ERR_SAT, the output saturation flag, made in metal on release 2.0's layout with its spare cells.
# make applies release 1.1's patches and then eco/eco2's to a copy of the RTL and the bench, synthesizes the
# copy as the grade is synthesized (by units), and the ECO stage (eco2_layout.mk) rewires spare cells of
# release 2.0's final database, which grade.mk rebuilds from the committed scripts.

ECO2 := eco2
ECO2_BUILD := build/$(DESIGN)_$(GRADE)_$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(GRADE_PATCHES) eco/$(ECO2)/rtl.patch eco/$(ECO2)/tb.patch
ECO2_RTL := $(patsubst $(GRADE_SRC)/%,$(ECO2_SRC)/%,$(GRADE_RTL))
ECO2_NETLIST := $(ECO2_BUILD)/1_synth.v
ECO2_START := $(GRADE_BUILD)/6_final
ECO2_SIGNED := $(ECO2_BUILD)/eco_final
ECO2_CONFIG := signoff/$(DESIGN)_$(GRADE)_$(ECO2).toml
# the units that the patch changes: every other unit must synthesize cell for cell as in release 2.0
ECO2_UNITS := u_sum u_oro u_ctrl u_cfg
# the times at the units' ports that release 2.0's synthesis wrote: a unit that the patch leaves alone then
# meets the same borders, and is built as it was
ECO2_BORDERS := $(GRADE_BUILD)/reports/synth_borders.txt
ECO2_VARS = BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" CDE_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
  SYNTH_HIERARCHY=units SYNTH_BORDERS=$(ECO2_BORDERS) SPARE_CELLS=1 FIXED_OUTLINE=1 UTILIZATION_WINDOW="$(GRADE_UTILIZATION)" \
  GRADE_FLOW_SETTINGS=grade/$(GRADE)/flow_settings.tcl SIGNED=$(ECO2_SIGNED) \
  FLOORPLAN_DEF=$(GRADE_BUILD)/2_floorplan.def

.PHONY: eco2-src eco2-synth eco2-synth-units

$(ECO2_SRC)/patched.sha: FORCE
	@mkdir -p $(@D)
	@# a temporary file of the shell's own, since CI's lanes may run this rule at the same time
	@new=$@.new.$$$$; sha256sum rtl/*.sv tb/cde_slice_tb.sv $(ECO2_PATCHES) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO2_SRC)/patched: $(ECO2_SRC)/patched.sha
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	mkdir -p $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	cp rtl/*.sv $(ECO2_SRC)/rtl/
	cp tb/cde_slice_tb.sv $(ECO2_SRC)/tb/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

eco2-src: $(ECO2_SRC)/patched

# the patched RTL through the grade's synthesis by units
eco2-synth: eco2-src
	$(MAKE) --no-print-directory grade-synth
	$(MAKE) --no-print-directory $(ECO2_VARS) $(ECO2_NETLIST)

# the stable synthesis, held: only the units that the patch changes may differ from release 2.0's netlist
eco2-synth-units: eco2-synth
	python3 checks/synth_units.py $(GRADE_BUILD)/1_synth.v $(ECO2_NETLIST) $(addprefix --changed ,$(ECO2_UNITS)) --lef $(LEFS) \
	  | tee $(ECO2_BUILD)/reports/synth_units.txt

# ---- the change in metal, on release 2.0's final database
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_LOGS := $(ECO2_BUILD)/logs
ECO2_CHANGE := eco/$(ECO2)/change.txt
ECO2_TOP_METAL := 4
ECO2_ENV = RESULTS_DIR=$(ECO2_BUILD) REPORTS_DIR=$(ECO2_REPORTS) ECO_PREFIX=$(ECO2) SDC=$(SDC) \
  CDE_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) SPARE_CELLS=1 FIXED_OUTLINE=1 GRADE_FLOW_SETTINGS=grade/$(GRADE)/flow_settings.tcl
# the flow's shared scripts and the grade's settings by name, the same whichever variables the call sets
ECO2_COMMON := flow/settings.tcl flow/setup.tcl tools/tools.mk grade/$(GRADE)/flow_settings.tcl flow/eco/settings.tcl \
  flow/eco/edits.tcl flow/eco2/settings.tcl
ECO2_LIBERTY := $(LIBERTY) $(MACRO_LIBERTY)

.PHONY: eco2-start eco2-start-check eco2-assign eco2-check eco2-layout eco2-gds eco2-layout-reports

# the change's stamps name the grade's period themselves, since make reaches these rules from calls with and
# without the grade's variables
define eco2_stamp
	@mkdir -p $(@D) $(ECO2_REPORTS) $(ECO2_LOGS)
	@new=$@.new.$$$$; { echo '$(strip $(TOOL_VERSIONS) $(GRADE_PERIOD_PS) $(2))'; sha256sum $(1); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# the start is release 2.0's final layout as grade.mk rebuilds it
eco2-start:
	$(MAKE) --no-print-directory grade-layout

# the start equals release 2.0's hand-off manifest
eco2-start-check: eco2-start
	python3 checks/release_start.py eco/release_2.0.manifest $(GRADE_BUILD)

# nets of release 2.0 that compute the signals which the change reads (a search, for the change's author)
$(ECO2_REPORTS)/taps.txt: $(ECO2_START).v flow/eco2/taps.py flow/eco2/netsim.py
	@mkdir -p $(@D)
	python3 flow/eco2/taps.py --netlist $(ECO2_START).v --liberty $(ECO2_LIBERTY) --out $@ > /dev/null

# spare cells for the change's gates, and every net resolved
$(ECO2_BUILD)/eco2_assign.sha: FORCE
	$(call eco2_stamp,$(ECO2_CHANGE) $(ECO2_START).def flow/eco2/assign.py,$(ECO2_TOP_METAL))

$(ECO2_BUILD)/change_resolved.txt: $(ECO2_BUILD)/eco2_assign.sha
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	python3 flow/eco2/assign.py --change $(ECO2_CHANGE) --def $(ECO2_START).def --out $@ \
	  --report $(ECO2_REPORTS)/assign.txt --top-layer $(ECO2_TOP_METAL)

eco2-assign: $(ECO2_BUILD)/change_resolved.txt

# a screen before layout: the change against the patched synthesis on random patterns
eco2-check: eco2-synth $(ECO2_BUILD)/change_resolved.txt
	python3 flow/eco2/check.py --start $(ECO2_START).v --change $(ECO2_BUILD)/change_resolved.txt \
	  --synth $(ECO2_NETLIST) --liberty $(ECO2_LIBERTY) --units $(ECO2_UNITS) --inserted "scan_out*" | tee $(ECO2_REPORTS)/check.txt

# 8_1: the spares rewired; 8_2: the touched nets routed anew
$(ECO2_BUILD)/eco2_change.sha: $(ECO2_BUILD)/change_resolved.txt FORCE
	$(call eco2_stamp,$< $(ECO2_START).odb $(ECO2_COMMON) flow/eco/legalize.tcl flow/eco2/change.tcl)

$(ECO2_BUILD)/8_1_change.odb: $(ECO2_BUILD)/eco2_change.sha
	DB=$(ECO2_START).odb CHANGE=$(ECO2_BUILD)/change_resolved.txt $(ECO2_ENV) $(PNR_CMD) flow/eco2/change.tcl \
	  2>&1 | tee $(ECO2_LOGS)/8_1_change.log

$(ECO2_BUILD)/eco2_route.sha: $(ECO2_BUILD)/8_1_change.odb FORCE
	$(call eco2_stamp,$< $(ECO2_BUILD)/8_1_change.record $(ECO2_COMMON) flow/eco2/route.tcl)

$(ECO2_BUILD)/8_2_route.odb: $(ECO2_BUILD)/eco2_route.sha
	DB=$(ECO2_BUILD)/8_1_change.odb RECORD=$(ECO2_BUILD)/8_1_change.record $(ECO2_ENV) $(PNR_CMD) flow/eco2/route.tcl \
	  2>&1 | tee $(ECO2_LOGS)/8_2_route.log

# the final database, netlist, DEF and SPEF, as release 1.1's ECO writes them
$(ECO2_BUILD)/eco2_final.sha: $(ECO2_BUILD)/8_2_route.odb FORCE
	$(call eco2_stamp,$< $(SDC) $(ECO2_COMMON) flow/eco/final.tcl flow/report_stage.tcl)

$(ECO2_SIGNED).odb: $(ECO2_BUILD)/eco2_final.sha
	DB=$(ECO2_BUILD)/8_2_route.odb $(ECO2_ENV) $(PNR_CMD) flow/eco/final.tcl 2>&1 | tee $(ECO2_LOGS)/eco_final.log

# setup and hold per mode and corner, before (release 2.0) and after
ECO2_MODES := func shift
ECO2_CORNERS := slow fast

define eco2_timing
	rm -f $@.new
	for mode in $(ECO2_MODES); do for corner in $(ECO2_CORNERS); do \
	  DB=$(1).odb SPEF=$(1).spef MODE=$$mode MODE_SDC=constraints/$(DESIGN)_$$mode.sdc CORNER=$$corner \
	  LABEL=$(2) REPORT=$@.part $(ECO2_ENV) $(PNR_CMD) flow/eco/timing.tcl > $(ECO2_LOGS)/timing_$(2)_$${mode}_$$corner.log 2>&1 \
	    && cat $@.part >> $@.new || { tail -5 $(ECO2_LOGS)/timing_$(2)_$${mode}_$$corner.log; exit 1; }; \
	done; done
	rm -f $@.part
	mv $@.new $@
endef

$(ECO2_REPORTS)/timing_before.txt: $(ECO2_START).odb flow/eco/timing.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(ECO2_LOGS)
	$(call eco2_timing,$(ECO2_START),before)

$(ECO2_REPORTS)/timing_after.txt: $(ECO2_SIGNED).odb flow/eco/timing.tcl $(FLOW_COMMON)
	$(call eco2_timing,$(ECO2_SIGNED),after)

# cells and nets changed against the start
$(ECO2_REPORTS)/compare.txt: $(ECO2_SIGNED).odb flow/eco/compare.py
	python3 flow/eco/compare.py --start $(ECO2_START).def --end $(ECO2_SIGNED).def \
	  --changes $(ECO2_REPORTS)/changed_cells.txt > $@

eco2-layout-reports: $(ECO2_REPORTS)/compare.txt $(ECO2_REPORTS)/timing_before.txt $(ECO2_REPORTS)/timing_after.txt
	@cat $(ECO2_REPORTS)/assign.txt $(ECO2_REPORTS)/8_1_change.txt $(ECO2_REPORTS)/8_2_route.txt $^

eco2-layout: eco2-start $(ECO2_SIGNED).odb eco2-layout-reports

$(ECO2_SIGNED).gds: $(ECO2_SIGNED).odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO2_SIGNED).def --top $(DESIGN) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LEFS) --gds $(GDS_FILES) \
	  --allow-empty 'fakeregfile_.*' --out $@ 2>&1 | tee $(ECO2_LOGS)/eco_gds.log

eco2-gds: $(ECO2_SIGNED).gds

# ---- views, sign-off and own checks of release 2.1's layout
.PHONY: eco2-views eco2-equiv-rtl eco2-equiv-layout eco2-equiv eco2-xcheck eco2-own-checks eco2-signoff \
  eco2-leakage eco2-handoff eco2-handoff-sdc-qa test-signoff-eco2 eco2-picture

eco2-views: eco2-synth $(ECO2_SIGNED).odb
	$(MAKE) --no-print-directory $(ECO2_VARS) views

# equivalence in two steps, as for release 1.1: the patched synthesis against the patched RTL, then the
# layout's netlist against that synthesis, register by register
eco2-equiv-rtl: eco2-synth
	$(MAKE) --no-print-directory $(ECO2_VARS) equiv NETLIST=$(ECO2_NETLIST)

# it proves the netlists as they are and builds none, so a planted fault can run it on a copy
eco2-equiv-layout:
	EQUIV_TOP=$(DESIGN) EQUIV_LIBS="$(LIBERTY) $(MACRO_LIBERTY)" EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv_netlists.sh $(ECO2_NETLIST) $(ECO2_SIGNED).v $(ECO2_BUILD)/verify/equiv_layout

eco2-equiv: eco2-equiv-rtl $(ECO2_SIGNED).odb
	$(MAKE) --no-print-directory eco2-equiv-layout

eco2-xcheck: eco2-synth
	$(MAKE) --no-print-directory $(ECO2_VARS) xcheck

# the own checks of the layout; the spares check lists the spares that the change uses apart
eco2-own-checks: eco2-equiv eco2-synth-units eco2-views
	SCAN_USED=$(ECO2_BUILD)/change_resolved.txt $(MAKE) --no-print-directory $(ECO2_VARS) SCAN_CHAINS_ARGS="--used $(ECO2_BUILD)/change_resolved.txt" own-checks-layout
	$(MAKE) --no-print-directory $(ECO2_VARS) HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_$(GRADE)_$(ECO2)/report.json handoff-sdc-qa
	python3 checks/spares.py $(ECO2_SIGNED).def --used $(ECO2_BUILD)/change_resolved.txt

eco2-signoff: eco2-start-check eco2-synth eco2-gds eco2-views
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco2-own-checks

# leakage of release 2.1 at TT and SS beside release 2.0's
ECO2_LEAKAGE := $(ECO2_REPORTS)/eco_leakage.txt

$(ECO2_LEAKAGE): $(ECO2_SIGNED).odb $(ECO2_START).odb flow/report_leakage.tcl
	@mkdir -p $(@D) $(ECO2_LOGS)
	rm -f $@.new
	LABEL="release 2.0 (6_final)" DEF=$(ECO2_START).def REPORT=$@.new \
	  $(PICTURE_TOOL) -no_init -exit flow/report_leakage.tcl > $(ECO2_LOGS)/leakage_release.log 2>&1
	LABEL="release 2.1 (eco_final)" DEF=$(ECO2_SIGNED).def REPORT=$@.new \
	  $(PICTURE_TOOL) -no_init -exit flow/report_leakage.tcl > $(ECO2_LOGS)/leakage_eco.log 2>&1
	mv $@.new $@
	cat $@

eco2-leakage: $(ECO2_LEAKAGE)

# the hand-off of release 2.1, with the change's list of cells and nets beside the views
eco2-handoff: eco2-synth $(ECO2_LEAKAGE) $(ECO2_REPORTS)/compare.txt
	$(MAKE) --no-print-directory $(ECO2_VARS) HANDOFF_LEAKAGE=$(ECO2_LEAKAGE) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_$(GRADE)_$(ECO2)/report.json \
	  HANDOFF_EXTRA="$(ECO2_BUILD)/change_resolved.txt $(ECO2_REPORTS)/changed_cells.txt $(ECO2_REPORTS)/compare.txt" handoff-build

eco2-handoff-sdc-qa: eco2-synth
	$(MAKE) --no-print-directory $(ECO2_VARS) HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_$(GRADE)_$(ECO2)/report.json handoff-sdc-qa

# CI: the configuration's lock and design checks; the patched bench, its coverage and mutants run in eco2_test.mk
test-signoff-eco2: eco2-src
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out build/signoff_ci_eco2

$(ECO2_BUILD)/$(DESIGN)_eco_final.png: $(ECO2_SIGNED).odb flow/picture.tcl
	DEF=$(abspath $(ECO2_SIGNED).def) IMAGE=$(abspath $@) HIDDEN_LAYERS="M5 M6 M7 M8 M9" \
	  $(PICTURE_CMD) flow/picture.tcl 2>&1 | tee $(ECO2_LOGS)/picture_eco_final.log

eco2-picture: $(ECO2_BUILD)/$(DESIGN)_eco_final.png
