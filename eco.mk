# Release 1.1: the restore of the core's page after a reset of clk_core alone, made as an ECO on the
# released 1.0 layout. The RTL and the bench stay as released. make applies the patches in eco/ to a copy,
# synthesizes the copy with the flow's own synthesis, and the ECO stage (eco_layout.mk) edits the 1.0 final
# database, which the rules above rebuild from the committed scripts.

ECO := eco1
RELEASE_BUILD := build/$(DESIGN)
ECO_START := $(RELEASE_BUILD)/6_final
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/$(ECO)/rtl.patch eco/$(ECO)/tb.patch
ECO_RTL := $(ECO_SRC)/rtl/cde_pkg.sv $(sort $(filter-out $(ECO_SRC)/rtl/cde_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))))
ECO_NETLIST := $(ECO_BUILD)/1_synth.v
ECO_SIGNED := $(ECO_BUILD)/eco_final
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_VARS = BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" SIGNED=$(ECO_SIGNED) FLOORPLAN_DEF=$(RELEASE_BUILD)/2_floorplan.def

.PHONY: eco-src eco-synth eco-start-check eco-signoff eco-own-checks eco-views eco-handoff test-signoff-eco \
  eco-equiv eco-equiv-rtl eco-equiv-layout eco-xcheck eco-picture

# the patched copy of the RTL and the bench, remade when a source or a patch changes
$(ECO_SRC)/patched.sha: FORCE
	@mkdir -p $(@D)
	@# a temporary file of the shell's own, since CI's lanes may run this rule at the same time
	@new=$@.new.$$$$; sha256sum rtl/*.sv tb/cde_slice_tb.sv $(ECO_PATCHES) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_SRC)/patched: $(ECO_SRC)/patched.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp rtl/*.sv $(ECO_SRC)/rtl/
	cp tb/cde_slice_tb.sv $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched

# the patched RTL through the same synthesis as the release
eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_VARS) $(ECO_NETLIST)

# the start of the ECO is release 1.0's final database, as released
eco-start-check: $(ECO_START).odb
	python3 checks/release_start.py eco/release_1.0.manifest $(RELEASE_BUILD)

# views, sign-off and own checks of the ECO's layout, with the patched RTL
eco-views: eco-synth
	$(MAKE) --no-print-directory $(ECO_VARS) views

# The ECO's layout keeps release 1.0's multipliers, which a new synthesis builds afresh, so its equivalence
# with the patched RTL is proved in two steps: the patched synthesis against the RTL, as make equiv proves
# release 1.0, then the layout's netlist against that synthesis, register by register.
eco-equiv-rtl: eco-synth
	$(MAKE) --no-print-directory $(ECO_VARS) equiv NETLIST=$(ECO_NETLIST)

# it proves the netlists as they are and builds no layout, so a planted fault can run it on a copy
eco-equiv-layout: eco-synth
	EQUIV_TOP=$(DESIGN) EQUIV_LIBS="$(LIBERTY) $(MACRO_LIBERTY)" EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv_netlists.sh $(ECO_NETLIST) $(ECO_SIGNED).v $(ECO_BUILD)/verify/equiv_layout

eco-equiv: eco-equiv-rtl eco-equiv-layout

# the four-state reset check on the patched RTL and its synthesis
eco-xcheck: eco-synth
	$(MAKE) --no-print-directory $(ECO_VARS) xcheck

eco-own-checks: eco-equiv
	$(MAKE) --no-print-directory $(ECO_VARS) own-checks-layout

eco-signoff: eco-start-check eco-synth eco-gds eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-own-checks

# leakage of the ECO's layout at TT and SS, beside release 1.0's final layout. The report and the picture
# have names of their own, since the flow's rules for leakage.txt and the final picture would otherwise add
# the flow's own stages in the ECO's folder to their prerequisites.
ECO_LEAKAGE := $(ECO_BUILD)/reports/eco_leakage.txt

$(ECO_LEAKAGE): $(ECO_SIGNED).odb $(ECO_START).odb flow/report_leakage.tcl
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	rm -f $@.new
	LABEL="release 1.0 (6_final)" DEF=$(ECO_START).def REPORT=$@.new \
	  $(PICTURE_TOOL) -no_init -exit flow/report_leakage.tcl > $(ECO_BUILD)/logs/leakage_release.log 2>&1
	LABEL="release 1.1 (eco_final)" DEF=$(ECO_SIGNED).def REPORT=$@.new \
	  $(PICTURE_TOOL) -no_init -exit flow/report_leakage.tcl > $(ECO_BUILD)/logs/leakage_eco.log 2>&1
	mv $@.new $@
	cat $@

eco-handoff: eco-synth $(ECO_LEAKAGE)
	$(MAKE) --no-print-directory $(ECO_VARS) HANDOFF_LEAKAGE=$(ECO_LEAKAGE) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_$(ECO)/report.json handoff-build

# CI: the ECO configuration's checks that need only the sources
test-signoff-eco: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_ci_eco1

# the routed layout of release 1.1, drawn as the release's picture
$(ECO_BUILD)/$(DESIGN)_eco_final.png: $(ECO_SIGNED).odb flow/picture.tcl
	DEF=$(abspath $(ECO_SIGNED).def) IMAGE=$(abspath $@) HIDDEN_LAYERS="M8 M9" \
	  $(PICTURE_CMD) flow/picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/picture_eco_final.log

eco-picture: $(ECO_BUILD)/$(DESIGN)_eco_final.png
