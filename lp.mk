# Release 2.2: the 1.25 GHz grade with its register files' clocks gated by their own access, for power.
# Release 2.1's function (ERR_SAT included): make applies release 1.1's patches, release 2.1's and then
# rev/2.2's to a copy of the RTL and the bench, and lays the copy out afresh in release 2.0's outline, pins
# and macro places, with clk_core at 800 ps. The tree stands each register file's clock gate at its pin
# (flow/cts_gated.tcl).

LP := lp
LP_BUILD := build/$(DESIGN)_$(GRADE)_$(LP)
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(ECO2_PATCHES) rev/2.2/rtl.patch rev/2.2/tb.patch
LP_RTL := $(patsubst $(GRADE_SRC)/%,$(LP_SRC)/%,$(GRADE_RTL))
LP_CONFIG := signoff/$(DESIGN)_$(GRADE)_$(LP).toml
LP_SIGNOFF := build/signoff/$(DESIGN)_$(GRADE)_$(LP)
LP_VARS = BUILD=$(LP_BUILD) RTL="$(LP_RTL)" CDE_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
  SYNTH_HIERARCHY=units SPARE_CELLS=1 FIXED_OUTLINE=1 UTILIZATION_WINDOW="$(GRADE_UTILIZATION)" \
  GRADE_FLOW_SETTINGS=rev/2.2/flow_settings.tcl CTS_MAIN=flow/cts_gated.tcl CTS_EXTRA=flow/macro_clock_gates.tcl \
  FLOW_COMMON="$(LP_FLOW_COMMON)" XCHECK_RF=1
# every stage's stamp names the release's settings and the grade's, which they read
LP_FLOW_COMMON := flow/settings.tcl flow/setup.tcl tools/tools.mk rev/2.2/flow_settings.tcl grade/$(GRADE)/flow_settings.tcl

.PHONY: lp-src lp-synth lp-stage lp-place lp-layout lp-gds lp-views lp-picture lp-leakage lp-margin lp-equiv \
  lp-xcheck lp-scan-flush lp-ci-place lp-check-floorplan lp-early lp-signoff lp-own-checks lp-handoff \
  lp-handoff-sdc-qa test-signoff-lp lp-power lp-gate-enables rf-gate-enables lp-xcheck-rf-selftest

# the patched copy of the RTL and the bench, remade when a source or a patch changes
$(LP_SRC)/patched.sha: FORCE
	@mkdir -p $(@D)
	@# a temporary file of the shell's own, since CI's lanes may run this rule at the same time
	@new=$@.new.$$$$; sha256sum rtl/*.sv tb/cde_slice_tb.sv $(LP_PATCHES) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(LP_SRC)/patched: $(LP_SRC)/patched.sha
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb
	mkdir -p $(LP_SRC)/rtl $(LP_SRC)/tb
	cp rtl/*.sv $(LP_SRC)/rtl/
	cp tb/cde_slice_tb.sv $(LP_SRC)/tb/
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

lp-src: $(LP_SRC)/patched

lp-synth: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) $(LP_BUILD)/1_synth.v

# each stage through the flow's own rules; make lp-stage STAGE=3_1_gpl.odb stops after the stage named
lp-stage: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) $(LP_BUILD)/$(STAGE)

lp-place: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) $(LP_BUILD)/3_place.odb

lp-layout: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) $(LP_BUILD)/6_final.odb

lp-gds: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) gds

lp-views: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) views

lp-picture: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) picture

lp-leakage: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) leakage

lp-margin: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) margin

# each register-file gate's enable on the final layout: the cells that drive it and the file's own enable pin,
# and its setup at SS and hold at FF (a report; the sign-off's slack check judges them)
LP_GATE_ENABLES := $(LP_BUILD)/reports/rf_gate_enables.txt
lp-gate-enables: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) rf-gate-enables GATE_ENABLES_REPORT=$(LP_GATE_ENABLES)

rf-gate-enables: $(BUILD)/6_final.odb tools/rf_gate_enables.tcl
	DB=$(BUILD)/6_final.odb SDC=$(SDC) SPEF=$(BUILD)/6_final.spef $(PNR_CMD) tools/rf_gate_enables.tcl \
	  > $(GATE_ENABLES_REPORT).log 2>&1 || { tail -5 $(GATE_ENABLES_REPORT).log; exit 1; }
	grep -E '^u_|gates$$' $(GATE_ENABLES_REPORT).log > $(GATE_ENABLES_REPORT)
	grep -q '^10 gates$$' $(GATE_ENABLES_REPORT) || { echo "rf-gate-enables: not 10 gates"; exit 1; }
	cat $(GATE_ENABLES_REPORT)

# equivalence of a netlist of release 2.2 with its RTL: the last one that CI builds, unless LP_NETLIST is given
lp-equiv: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) equiv $(if $(LP_NETLIST),NETLIST=$(LP_NETLIST))

lp-xcheck: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) xcheck

lp-xcheck-rf-selftest: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) xcheck-rf-selftest

lp-scan-flush: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) scan-flush $(if $(LP_NETLIST),NETLIST=$(LP_NETLIST))

# CI: release 2.2 through global placement, its floorplan and scan targets, and the early sign-off on its DEF
lp-ci-place: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) ci-place

lp-check-floorplan: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) check-floorplan

lp-early: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) $(LP_BUILD)/3_1_gpl.odb
	signoff run $(LP_CONFIG) --early $(LP_BUILD)/3_1_gpl.def --out build/signoff_early_lp

# the sign-off of release 2.2: its frozen boundary is held to release 2.0's final layout, which comes first.
# make signoff builds release 2.0 before it; alone, lp-signoff builds it only if it is missing, so that it
# never writes release 2.0's folder while release 2.1's sign-off reads it
.PHONY: lp-frozen-start
lp-frozen-start:
	@test -f $(GRADE_BUILD)/6_final.def || $(MAKE) --no-print-directory grade-layout

lp-signoff: lp-frozen-start lp-gds lp-views
	signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory lp-own-checks

lp-own-checks: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) own-checks
	python3 checks/spares.py $(LP_BUILD)/6_final.def
	$(MAKE) --no-print-directory lp-power

lp-handoff-sdc-qa: lp-src
	$(MAKE) --no-print-directory $(LP_VARS) HANDOFF_SIGNOFF_REPORT=$(LP_SIGNOFF)/report.json handoff-sdc-qa

# the power at TT by group, unit, register file and clock pin, from the sign-off's figures and its table of
# instances (tools/power_breakdown.py); it reads the sign-off's report and builds nothing
LP_POWER := $(LP_BUILD)/reports/power_breakdown.txt

lp-power:
	@mkdir -p $(LP_BUILD)/reports
	python3 tools/power_breakdown.py --signoff $(LP_SIGNOFF) > $(LP_POWER).new
	mv $(LP_POWER).new $(LP_POWER)
	cat $(LP_POWER)

# the hand-off of release 2.2, with the power report at TT by group and unit beside the views
lp-handoff: lp-src lp-power
	$(MAKE) --no-print-directory $(LP_VARS) HANDOFF_SIGNOFF_REPORT=$(LP_SIGNOFF)/report.json \
	  HANDOFF_EXTRA="$(LP_POWER)" handoff-build

# CI: the configuration's lock and design checks; the bench, its coverage and mutants run in test-signoff-lp-bench
test-signoff-lp: lp-src
	signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out build/signoff_ci_lp
