# equivalence, scan flush and four-state reset checks; outputs under $(BUILD)/verify

VERIFY := $(BUILD)/verify
# the last netlist of the flow that CI builds; give the final one as NETLIST=...
NETLIST ?= $(BUILD)/3_1_gpl.v
# the reset check runs on the RTL and on the synthesized netlist
XCHECK_NETLIST ?= $(BUILD)/1_synth.v
EQUIV_THREADS ?= 4
# the proof took 31 s on 42,000 cells; the budget leaves room for a larger netlist
EQUIV_WALL_S ?= 600
VERIFY_SEED ?= 1

.PHONY: equiv scan-flush xcheck verify equiv-selftest scan-flush-selftest xcheck-selftest xcheck-rf-selftest verify-selftest

# the inner stages of a synthesis of the same RTL and settings guide the proof;
# without them the search had no answer after 9 minutes
$(VERIFY)/stages/ladder.txt: $(BUILD)/synth.sha tools/equiv.tcl
	rm -rf $(VERIFY)/synth $(VERIFY)/stages
	mkdir -p $(VERIFY)
	EQUIV_STAGES=$(abspath $(VERIFY)/stages) $(MAKE) --no-print-directory BUILD=$(VERIFY)/synth \
	  SYNTH_CMD="$(SYNTH_TOOL) tools/equiv.tcl" $(VERIFY)/synth/1_synth.v > $(VERIFY)/stages.log 2>&1 \
	  || { tail -20 $(VERIFY)/stages.log; exit 1; }
	@test -f $@ || { echo "the synthesis wrote no stages"; exit 1; }
	@cmp -s $(VERIFY)/synth/1_synth.v $(BUILD)/1_synth.v \
	  || echo "note: the stages come from a netlist unlike $(BUILD)/1_synth.v; they still only guide"

equiv: $(VERIFY)/stages/ladder.txt
	@test -f $(NETLIST) || { echo "equiv: FAIL: missing $(NETLIST)"; exit 1; }
	EQUIV_TOP=$(DESIGN) EQUIV_RTL="$(RTL)" EQUIV_DEFINES="$(DEFINES)" \
	EQUIV_LIBS="$(LIBERTY) $(MACRO_LIBERTY)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  tools/equiv.sh $(NETLIST) $(VERIFY)/stages $(VERIFY)/equiv

scan-flush:
	tests/scan/run.sh $(NETLIST) $(VERIFY)/scan $(VERIFY_SEED)

# XCHECK_RF=1 (release 2.2) adds the check of the gated register-file clock pins
XCHECK_RF ?= 0
xcheck:
	XCHECK_RTL="$(RTL)" XCHECK_DEFINES="$(DEFINES)" XCHECK_RF=$(XCHECK_RF) \
	  tests/xcheck/run.sh $(XCHECK_NETLIST) $(VERIFY)/xcheck $(VERIFY_SEED)

verify: equiv scan-flush xcheck

# each check on a broken copy of its input must fail by a found difference, not by a
# fault of its own; the copies are build outputs only
SELFTEST := $(VERIFY)/selftest

equiv-selftest: $(VERIFY)/stages/ladder.txt
	@test -f $(NETLIST) || { echo "equiv-selftest: FAIL: missing $(NETLIST)"; exit 1; }
	mkdir -p $(SELFTEST)
	sed '0,/^ AND2x2_ASAP7_75t_\(R\|L\|SL\) /s// OR2x2_ASAP7_75t_\1 /' $(NETLIST) > $(SELFTEST)/one_gate.v
	test "$$(diff $(NETLIST) $(SELFTEST)/one_gate.v | grep -c '^>')" = 1 \
	  || { echo "equiv-selftest: FAIL: not one gate changed"; exit 1; }
	EQUIV_TOP=$(DESIGN) EQUIV_RTL="$(RTL)" EQUIV_DEFINES="$(DEFINES)" \
	EQUIV_LIBS="$(LIBERTY) $(MACRO_LIBERTY)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  tools/equiv.sh $(SELFTEST)/one_gate.v $(VERIFY)/stages $(SELFTEST)/equiv > $(SELFTEST)/equiv.log 2>&1; \
	  status=$$?; tail -n 3 $(SELFTEST)/equiv.log; \
	  if [ $$status -ne 0 ] && grep -q 'FAIL: not equivalent' $(SELFTEST)/equiv.log; then \
	    echo "equiv-selftest: PASS: one changed gate is found"; \
	  else echo "equiv-selftest: FAIL: the changed gate was not found"; exit 1; fi

scan-flush-selftest:
	@test -f $(NETLIST) || { echo "scan-flush-selftest: FAIL: missing $(NETLIST)"; exit 1; }
	mkdir -p $(SELFTEST)
	python3 tests/scan/break_chain.py $(NETLIST) $(SELFTEST)/one_chain.v
	tests/scan/run.sh $(SELFTEST)/one_chain.v $(SELFTEST)/scan $(VERIFY_SEED) > $(SELFTEST)/scan.log 2>&1; \
	  status=$$?; grep FAIL $(SELFTEST)/scan.log; tail -n 1 $(SELFTEST)/scan.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL flush' $(SELFTEST)/scan.log; then \
	    echo "scan-flush-selftest: PASS: the broken chain fails in simulation"; \
	  else echo "scan-flush-selftest: FAIL: the broken chain was not found in simulation"; exit 1; fi

xcheck-selftest:
	mkdir -p $(SELFTEST)
	broken=$$(python3 tests/xcheck/break_reset.py $(SELFTEST)/rtl $(RTL)) || exit 1; \
	  XCHECK_RTL="$$broken" XCHECK_DEFINES="$(DEFINES)" \
	  tests/xcheck/run.sh $(XCHECK_NETLIST) $(SELFTEST)/xcheck $(VERIFY_SEED) > $(SELFTEST)/xcheck.log 2>&1; \
	  status=$$?; grep FAIL $(SELFTEST)/xcheck.log; tail -n 1 $(SELFTEST)/xcheck.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL rtl idle out_valid: x or z' $(SELFTEST)/xcheck.log; then \
	    echo "xcheck-selftest: PASS: the missing reset shows as x"; \
	  else echo "xcheck-selftest: FAIL: the missing reset was not found"; exit 1; fi

# release 2.2: a read gate whose enable nothing drives must fail the register-file clock check in the RTL run
xcheck-rf-selftest:
	mkdir -p $(SELFTEST)
	broken=$$(python3 tests/xcheck/break_rf_gate.py $(SELFTEST)/rtl_rf $(RTL)) || exit 1; \
	  XCHECK_RTL="$$broken" XCHECK_DEFINES="$(DEFINES)" XCHECK_RF=1 \
	  tests/xcheck/run.sh $(XCHECK_NETLIST) $(SELFTEST)/xcheck_rf $(VERIFY_SEED) > $(SELFTEST)/xcheck_rf.log 2>&1; \
	  status=$$?; grep FAIL $(SELFTEST)/xcheck_rf.log; tail -n 1 $(SELFTEST)/xcheck_rf.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL rtl register-file clocks: 10 pins, x or z at [1-9]' $(SELFTEST)/xcheck_rf.log; then \
	    echo "xcheck-rf-selftest: PASS: the undriven enable shows as x at a pin"; \
	  else echo "xcheck-rf-selftest: FAIL: the undriven enable was not found"; exit 1; fi

verify-selftest: equiv-selftest scan-flush-selftest xcheck-selftest
