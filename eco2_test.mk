# Release 2.1's bench on its patched copy (make eco2-src), its vectors and the mutants of its new RTL lines.
# CI runs test-eco2: the vectors against their generator, then the mutants, whose first step runs every
# bench run on the unmutated design.

.PHONY: test-eco2 test-eco2-cases test-eco2-bench test-eco2-bench-edge2 test-eco2-meta test-eco2-mutants \
  test-eco2-mutants-weak

ECO2_BENCH_BUILD := build/bench_eco2
ECO2_MUTANT_BUILD := build/mut_eco2

test-eco2: test-eco2-cases test-eco2-mutants

# the ERR_SAT flags and run err_sat's vectors, written again and compared with the committed ones
test-eco2-cases:
	rm -rf $(ECO2_BENCH_BUILD)/cases_sat
	python3 tests/gen_sat_cases.py --out $(ECO2_BENCH_BUILD)/cases_sat > /dev/null
	diff -r tests/cases_sat $(ECO2_BENCH_BUILD)/cases_sat

# every run of eco/eco2/design.json at the grade's 800 ps, at the package's four edge taps and at two
test-eco2-bench: eco2-src
	ECO2_SRC=$(ECO2_SRC) BENCH_BUILD_DIR=$(ECO2_BENCH_BUILD) bash tests/eco2/run_bench.sh

test-eco2-bench-edge2: eco2-src
	ECO2_SRC=$(ECO2_SRC) BENCH_BUILD_DIR=$(ECO2_BENCH_BUILD) bash tests/eco2/run_bench.sh 2

# the same runs with tests/meta's synchronizers, which take two or three edges, on three seeds
test-eco2-meta: eco2-src
	ECO2_SRC=$(ECO2_SRC) BENCH_BUILD_DIR=$(ECO2_BENCH_BUILD)_meta BENCH_META=1 bash tests/eco2/run_bench.sh

# each mutant of the new lines through every run; a survivor fails
test-eco2-mutants: eco2-src
	python3 tests/eco2/mutants.py --source $(ECO2_SRC) --out $(ECO2_MUTANT_BUILD)

# the check seen to fail: the workload run alone leaves survivors, so this target must fail
test-eco2-mutants-weak: eco2-src
	! python3 tests/eco2/mutants.py --source $(ECO2_SRC) --out $(ECO2_MUTANT_BUILD)_weak --runs workload
