# Release 2.0: the 1.25 GHz grade of the slice. Release 1.1's RTL and bench, made by applying the ECO's
# patches (and the grade's own, if any) to a copy, laid out afresh in release 1.0's outline and pins
# with clk_core at 800 ps.

GRADE := 1g25
GRADE_PERIOD_PS := 800
GRADE_BUILD := build/$(DESIGN)_$(GRADE)
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_RTL := $(GRADE_SRC)/rtl/cde_pkg.sv $(sort $(filter-out $(GRADE_SRC)/rtl/cde_pkg.sv,$(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(wildcard rtl/*.sv))))
GRADE_CONFIG := signoff/$(DESIGN)_$(GRADE).toml
# utilization in release 1.0's outline, low and high in percent (the specification's section on the grade)
GRADE_UTILIZATION := 53 62
GRADE_VARS = BUILD=$(GRADE_BUILD) RTL="$(GRADE_RTL)" CDE_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
  SYNTH_HIERARCHY=units SPARE_CELLS=1 FIXED_OUTLINE=1 UTILIZATION_WINDOW="$(GRADE_UTILIZATION)" \
  GRADE_FLOW_SETTINGS=grade/$(GRADE)/flow_settings.tcl

.PHONY: grade-src grade-synth grade-stage grade-place grade-layout grade-gds grade-views grade-picture grade-leakage \
  grade-margin grade-equiv grade-xcheck grade-scan-flush grade-ci-place grade-check-floorplan grade-early \
  grade-signoff grade-own-checks grade-handoff grade-handoff-sdc-qa test-signoff-grade

# the patched copy of the RTL and the bench, remade when a source or a patch changes
$(GRADE_SRC)/patched.sha: FORCE
	@mkdir -p $(@D)
	@# a temporary file of the shell's own, since CI's lanes may run this rule at the same time
	@new=$@.new.$$$$; sha256sum rtl/*.sv tb/cde_slice_tb.sv $(GRADE_PATCHES) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(GRADE_SRC)/patched: $(GRADE_SRC)/patched.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	mkdir -p $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp rtl/*.sv $(GRADE_SRC)/rtl/
	cp tb/cde_slice_tb.sv $(GRADE_SRC)/tb/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

grade-src: $(GRADE_SRC)/patched

grade-synth: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_BUILD)/1_synth.v

# each stage through the flow's own rules, in the grade's folder and with its settings;
# make grade-stage STAGE=3_1_gpl.odb stops after the stage named
grade-stage: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_BUILD)/$(STAGE)

grade-place: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_BUILD)/3_place.odb

grade-layout: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_BUILD)/6_final.odb

grade-gds: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) gds

grade-views: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) views

grade-picture: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) picture

grade-leakage: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) leakage

grade-margin: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) margin

# equivalence of a netlist of the grade with its RTL: the last one that CI builds, unless NETLIST is given
grade-equiv: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) equiv $(if $(GRADE_NETLIST),NETLIST=$(GRADE_NETLIST))

grade-xcheck: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) xcheck

grade-scan-flush: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) scan-flush $(if $(GRADE_NETLIST),NETLIST=$(GRADE_NETLIST))

# CI: the grade through global placement, its floorplan and scan targets, and the early sign-off on its DEF
grade-ci-place: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) ci-place

grade-check-floorplan: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) check-floorplan

grade-early: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_BUILD)/3_1_gpl.odb
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/3_1_gpl.def --out build/signoff_early_grade

# the sign-off of the grade: its frozen boundary is held to release 1.0's final layout, which comes first
grade-signoff: $(RELEASE_BUILD)/6_final.odb grade-gds grade-views
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory grade-own-checks

grade-own-checks: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) own-checks
	python3 checks/spares.py $(GRADE_BUILD)/6_final.def

grade-handoff: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_$(GRADE)/report.json handoff-build

grade-handoff-sdc-qa: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_$(GRADE)/report.json handoff-sdc-qa

# CI: the grade's configuration checks that the ECO's run does not already cover. Its RTL and bench are
# release 1.1's, which test-signoff-eco runs through the bench, coverage and mutants.
test-signoff-grade: grade-src
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out build/signoff_ci_grade

# The stable synthesis, shown: the grade's RTL with the revision field of ID one higher, synthesized with
# the grade's settings. Every unit but u_cfg, which reads ID, must come out cell for cell as in the
# grade's own netlist, so that a functional ECO keeps the operators that the layout holds.
GRADE_TRIAL := $(GRADE_BUILD)_trial
GRADE_TRIAL_RTL := $(patsubst $(GRADE_SRC)/%,$(GRADE_TRIAL)/src/%,$(GRADE_RTL))

.PHONY: grade-synth-trial
grade-synth-trial: grade-synth
	rm -rf $(GRADE_TRIAL)/src
	mkdir -p $(GRADE_TRIAL)/src/rtl
	cp $(GRADE_SRC)/rtl/*.sv $(GRADE_TRIAL)/src/rtl/
	sed -i "s/ID_WORD = {8'hCE, 4'h1, /ID_WORD = {8'hCE, 4'h2, /" $(GRADE_TRIAL)/src/rtl/cde_pkg.sv
	@diff -q $(GRADE_SRC)/rtl/cde_pkg.sv $(GRADE_TRIAL)/src/rtl/cde_pkg.sv > /dev/null \
	  && { echo "grade-synth-trial: FAIL: the revision field was not found"; exit 1; } || true
	$(MAKE) --no-print-directory BUILD=$(GRADE_TRIAL) RTL="$(GRADE_TRIAL_RTL)" CDE_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  SYNTH_HIERARCHY=units $(GRADE_TRIAL)/1_synth.v
	python3 checks/synth_units.py $(GRADE_BUILD)/1_synth.v $(GRADE_TRIAL)/1_synth.v --changed u_cfg \
	  | tee $(GRADE_BUILD)/reports/synth_trial.txt

# The price of the stable synthesis: the grade's RTL and settings with the flat synthesis of releases 1.0
# and 1.1 (SYNTH_HIERARCHY empty), through placement, for its cells and placed slack beside the grade's.
GRADE_FLAT := $(GRADE_BUILD)_flat

.PHONY: grade-flat-place
grade-flat-place: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) BUILD=$(GRADE_FLAT) SYNTH_HIERARCHY= $(GRADE_FLAT)/3_place.odb

# worst placed setup slack at SS by unit, with and without synthesis by units
.PHONY: grade-units-slack
grade-units-slack: grade-flat-place
	$(MAKE) --no-print-directory $(GRADE_VARS) $(GRADE_BUILD)/3_place.odb
	for build in $(GRADE_BUILD) $(GRADE_FLAT); do \
	  DB=$$build/3_place.odb SDC=$(SDC) CDE_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) REPORTS_DIR=$$build/reports \
	    REPORT=$$build/reports/place_units_slack.txt $(PNR_CMD) flow/report_units_slack.tcl > $$build/logs/units_slack.log 2>&1 \
	    || { tail -5 $$build/logs/units_slack.log; exit 1; }; \
	  cat $$build/reports/place_units_slack.txt; \
	done
