# the test command that CI runs: function first, then the flow through global placement
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8

.PHONY: test test-model test-unit test-signoff test-bench-edge2 test-gating test-meta test-meta-release test-meta-eco test-meta-grade test-prep test-lanes test-meta-release-reset early check-floorplan test-steps

# The grade's configuration (test-signoff-grade) is left out: its RTL and bench are release 1.1's, which
# test-signoff-eco runs through lock, design, bench, coverage and mutants. Release 2.1 adds its lock and design
# checks (test-signoff-eco2) and its patched bench with the mutants of its new lines (test-eco2). Release 2.2 adds
# its lock and design checks (test-signoff-lp), its clock-gating checker on every gate (test-gating-lp), the
# mutants of its new gates' enables, whose first step runs every run of its bench on the unmutated design
# (test-lp-mutants), the directed check of its handshakes with exact synchronizers (test-handshake-lp-exact),
# its bench's run cfg_reset at clk_core periods of 800 and 888.9 ps at both edge-tap counts (test-lp-cfg-reset),
# and its flow through global placement with its floorplan check, equivalence proof,
# early sign-off, and the four-state check with its register-file clocks and their planted fault (lane 8). No run of an earlier release is dropped for it: each runs a different RTL or bench.
# CI (.ci/run) makes the patched copies first (TEST_PREP), then runs the lanes side by side, each lane's steps
# one after another: steps that build the same files share a lane, and the longest steps lead their lanes.
TEST_PREP := eco-src grade-src eco2-src lp-src
TEST_LANE_1 := test-signoff-eco
TEST_LANE_2 := test-signoff test-signoff-eco2 test-signoff-lp
TEST_LANE_3 := test-meta-release test-gating test-model test-lp-cfg-reset
TEST_LANE_4 := test-meta-eco test-bench-edge2
TEST_LANE_5 := test-eco2 test-unit test-handshake-lp-exact
TEST_LANE_6 := ci-place check-floorplan equiv scan-flush xcheck early
TEST_LANE_7 := grade-ci-place grade-check-floorplan grade-equiv grade-early
TEST_LANE_8 := lp-ci-place lp-check-floorplan lp-equiv lp-early lp-xcheck lp-xcheck-rf-selftest
TEST_LANE_9 := test-gating-lp test-lp-mutants
TEST_LANES := 1 2 3 4 5 6 7 8 9
TEST_STEPS := $(TEST_PREP) $(foreach lane,$(TEST_LANES),$(TEST_LANE_$(lane)))

test: $(TEST_STEPS)

test-steps:
	@echo $(TEST_STEPS)

test-prep:
	@echo $(TEST_PREP)

# one line a lane
test-lanes:
	@$(foreach lane,$(TEST_LANES),echo $(TEST_LANE_$(lane));)

test-model:
	python3 model/test_model.py

test-unit:
	bash tests/unit/run_fd.sh
	bash tests/unit/run_cfg.sh
	bash tests/unit/run_smoke.sh

# the design's own edge-tap count runs in the sign-off; the other count runs here
test-bench-edge2:
	bash tests/run_bench.sh 2

# the bench with the clock-gating checker bound into every gate cell, at both edge-tap counts
test-gating:
	bash tests/gating/run.sh 4 2

# the bench with metastable synchronizers, which take two or three edges: release 1.0, and release 1.1's
# patched copy with its reset synchronizers at two edges and then late as well
test-meta: test-meta-release test-meta-eco

test-meta-release:
	bash tests/meta/run.sh release

# eco-reset runs the binary that eco builds
test-meta-eco: eco-src
	bash tests/meta/run.sh eco
	bash tests/meta/run.sh eco-reset

# the same runs of release 1.1's bench at the 1.25 GHz grade's clk_core of 800 ps, where the restore's bound of
# 48 edges has none to spare (design review G-1)
test-meta-grade: grade-src
	META_PERIOD_NS=0.8 ECO_SRC=$(GRADE_SRC) META_BUILD_DIR=build/meta_grade bash tests/meta/run.sh eco
	META_PERIOD_NS=0.8 ECO_SRC=$(GRADE_SRC) META_BUILD_DIR=build/meta_grade bash tests/meta/run.sh eco-reset

# release 1.0's bench with late reset synchronizers: its accesses in the first cycle after a reset can miss,
# which the specification allows and the released bench does not (a listed miss)
test-meta-release-reset:
	bash tests/meta/run.sh release-reset

# the utilization window, low and high in percent: empty for the specification's 53 % start (52 to 54 %)
UTILIZATION_WINDOW ?=
UTILIZATION_ARGS = $(if $(UTILIZATION_WINDOW),--min $(word 1,$(UTILIZATION_WINDOW)) --max $(word 2,$(UTILIZATION_WINDOW)))
FLOORPLAN_ARGS = $(if $(UTILIZATION_WINDOW),--utilization $(UTILIZATION_WINDOW))

test-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_ci

early: $(BUILD)/3_1_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_1_gpl.def --out build/signoff_early

check-floorplan: $(BUILD)/3_1_gpl.odb
	python3 checks/floorplan.py --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_1_gpl.def --settings flow/settings.tcl $(FLOORPLAN_ARGS)

# the whole sign-off: the layout to GDS, the command, then the project's own scripts on the final layout
.PHONY: signoff signoff-release own-checks own-checks-layout

# SIGNOFF_ARGS takes --record to renew runs/signoff.csv, or --release for the release bars (not both).
# Release 1.0 comes first, since the ECO of release 1.1 starts from its final database and the
# 1.25 GHz grade (release 2.0) holds its boundary to it; release 2.0 comes before the change in metal of
# release 2.1, which starts from its final database, and before release 2.2, which holds its boundary to it.
# SIGNOFF_JOBS releases build and sign off side by side where that order allows: with 2, releases 1.1 and
# 2.0 run together, then releases 2.1 and 2.2. Each release has its own build folder, sign-off folder and
# own-check outputs, so none writes another's files; within a release, make runs one job at a time (-j1),
# since its layout, views and GDS share one build folder.
SIGNOFF_JOBS ?= 2
.PHONY: signoff-steps signoff-step-release signoff-step-eco signoff-step-grade signoff-step-eco2 signoff-step-lp

signoff:
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-steps

signoff-steps: signoff-step-eco signoff-step-eco2 signoff-step-lp

signoff-step-release:
	$(MAKE) --no-print-directory -j1 signoff-release

signoff-step-eco: signoff-step-release
	$(MAKE) --no-print-directory -j1 eco-signoff

signoff-step-grade: signoff-step-release
	$(MAKE) --no-print-directory -j1 grade-signoff

signoff-step-eco2: signoff-step-grade
	$(MAKE) --no-print-directory -j1 eco2-signoff

signoff-step-lp: signoff-step-grade
	$(MAKE) --no-print-directory -j1 lp-signoff

signoff-release: $(SIGNED).gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) own-checks

own-checks: $(SIGNED).gds
	$(MAKE) equiv NETLIST=$(SIGNED).v
	$(MAKE) own-checks-layout

# the checks of a final layout other than its equivalence, which an ECO proves in two steps (eco.mk)
own-checks-layout: $(SIGNED).gds
	$(MAKE) scan-flush NETLIST=$(SIGNED).v
	$(MAKE) xcheck XCHECK_NETLIST=$(SIGNED).v
	python3 checks/utilization.py $(FLOORPLAN_DEF) $(UTILIZATION_ARGS)
	python3 checks/vt_mix.py $(SIGNED).def
	python3 checks/scan_chains.py $(SIGNED).def $(SCAN_CHAINS_ARGS)
	python3 checks/floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(SIGNED).def --settings flow/settings.tcl $(FLOORPLAN_ARGS) $(SCAN_CHAINS_ARGS)
	CHECK_DEF=$(SIGNED).def CHECK_SPEF=$(SIGNED).spef openroad -no_init -exit checks/clock_tree.tcl
	$(MAKE) views-qa
