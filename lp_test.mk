# Release 2.2's tests on its patched copy (make lp-src): the clock-gating check with the register files'
# gates, the mutants of those gates, and release 2.2's bench with every run of rev/2.2/design.json.

.PHONY: test-gating-lp test-gating-lp-edge2 test-lp-mutants test-lp-mutants-weak test-lp-bench test-handshake-lp \
  test-handshake-lp-exact test-lp-cfg-reset

LP_DESIGN := rev/2.2/design.json
# clk_core of the 1.25 GHz grade
LP_TEST_PERIOD_NS := 0.8
# threads of each build and runs at once, pinned so that the time on a shared machine is known
LP_TEST_JOBS ?= 4
LP_GATING_BUILD := build/gating_lp
LP_MUTANT_BUILD := build/mut_lp
LP_BENCH_BUILD := build/bench_lp
LP_PLANTED := $(LP_GATING_BUILD)/planted

LP_GATING = GATING_SRC=$(LP_SRC) GATING_DESIGN=$(LP_DESIGN) GATING_PERIOD_NS=$(LP_TEST_PERIOD_NS) GATING_RF=1 \
  GATING_JOBS=$(LP_TEST_JOBS) GATING_RUN_JOBS=$(LP_TEST_JOBS)

# all 31 gates, the register files' ten to their exact rule, in every run of release 2.2's bench at the
# package's four edge taps
test-gating-lp: lp-src
	$(LP_GATING) GATING_BUILD_DIR=$(LP_GATING_BUILD) bash tests/gating/run.sh 4

# the same at two edge taps, which a second build puts past CI's budget
test-gating-lp-edge2: lp-src
	$(LP_GATING) GATING_BUILD_DIR=$(LP_GATING_BUILD) bash tests/gating/run.sh 2

# each gate's enable stuck at 1, stuck at 0 and inverted, and its SE tied low, through the clock-gating
# check; a survivor fails
test-lp-mutants: lp-src
	python3 tests/lp/mutants.py --source $(LP_SRC) --design $(LP_DESIGN) --out $(LP_MUTANT_BUILD) \
	  --period-ns $(LP_TEST_PERIOD_NS) --jobs $(LP_TEST_JOBS)

# The check seen to fail. Every run reaches every port with its enable high and low and in the shift
# window, so each mutant dies on any single run, and no run set leaves a survivor. Two planted faults stand
# in (tests/lp/planted.sh): read clocks taken past their gates, which the bench passes, and read data that
# does not hold; the check must fail each for its own reason.
test-lp-mutants-weak: lp-src
	$(LP_GATING) bash tests/lp/planted.sh $(LP_SRC) $(LP_PLANTED)

# every run of rev/2.2/design.json at the grade's 800 ps, at the package's four edge taps
test-lp-bench: lp-src
	ECO2_SRC=$(LP_SRC) BENCH_DESIGN=$(LP_DESIGN) BENCH_COPY_TARGET=lp-src BENCH_BUILD_DIR=$(LP_BENCH_BUILD) \
	  BENCH_PERIOD_NS=$(LP_TEST_PERIOD_NS) BENCH_JOBS=$(LP_TEST_JOBS) bash tests/eco2/run_bench.sh

# run cfg_reset alone at both edge-tap counts and at clk_core periods of 800 and 888.9 ps: its sweeps place
# their stops by clk_core cycles around the end of a withdrawn request's drain, which moves with the period.
# The four builds run side by side, two threads each; every one is judged.
LP_CFG_RESET_BUILD := build/bench_lp_cfg_reset
LP_CFG_RESET_PERIODS_NS := 0.8 0.8889
test-lp-cfg-reset: lp-src
	@status=0; for taps in 4 2; do for period in $(LP_CFG_RESET_PERIODS_NS); do \
	  ECO2_SRC=$(LP_SRC) BENCH_DESIGN=tests/lp/cfg_reset.json BENCH_COPY_TARGET=lp-src \
	    BENCH_BUILD_DIR=$(LP_CFG_RESET_BUILD)/p$$period BENCH_PERIOD_NS=$$period BENCH_JOBS=2 \
	    bash tests/eco2/run_bench.sh $$taps > $(LP_CFG_RESET_BUILD).e$$taps.p$$period.log 2>&1 & \
	done; done; wait; \
	for taps in 4 2; do for period in $(LP_CFG_RESET_PERIODS_NS); do \
	  log=$(LP_CFG_RESET_BUILD).e$$taps.p$$period.log; \
	  line=$$(grep -E '^(PASS|FAIL) ' $$log | cut -c1-160); \
	  echo "clk_core $$period ns: $${line:-FAIL e$$taps: no verdict, see $$log}"; \
	  grep -q '^1 passed, 0 failed$$' $$log || status=1; \
	done; done; exit $$status

# the swap/restore and error-clear handshakes, eight directed cases that judge themselves, through a synchronizer
# model with crossing delays of 0 to 790 ps and late first stages (tests/handshake/run.sh). It fails: a first
# stage of the model can take a change late however early before the edge it came, and race and race_late then
# complete a swap on the old drain (run record 18). CI runs the other seven cases with exact first stages.
test-handshake-lp: lp-src
	HANDSHAKE_JOBS=$(LP_TEST_JOBS) bash tests/handshake/run.sh $(LP_SRC)/rtl

LP_HANDSHAKE_EXACT := normal_swap normal_clear race clearstale cfgreset_drain cfgreset_ack cfgreset_clear

test-handshake-lp-exact: lp-src
	HANDSHAKE_JOBS=$(LP_TEST_JOBS) HANDSHAKE_LATE_SEEDS= HANDSHAKE_CASES="$(LP_HANDSHAKE_EXACT)" \
	  bash tests/handshake/run.sh $(LP_SRC)/rtl
