=====================================================
10: the project's own checks, each on a bad input
=====================================================

Each check of ``checks/`` and each simulation or proof of ``verify.mk`` was
run once on a deliberately broken input, kept outside the repository, and
failed as it should. The commands and their last lines:

.. code-block:: text

   $ python3 checks/utilization.py fp_wide_rows.def                      (rows doubled)
   fail: utilization 26.50 % lies outside 52.0 to 54.0 %
   FAIL utilization                                                       exit 1
   $ python3 checks/utilization.py fp_cut.def                            (file cut short)
   error: ParseError: the file ends inside SPECIALNETS
   FAIL utilization                                                       exit 1
   $ python3 checks/vt_mix.py synth_all_slvt.v                           (every RVT cell named SLVT)
   fail: SLVT 84.20 % is over 35 %
   fail: RVT 0.00 % is under 30 %
   FAIL vt_mix                                                            exit 1
   $ python3 checks/scan_chains.py place_cut_chain.def                   (one SI link removed)
   fail: chain 3: after 221 flops the chain reaches nothing
   fail: 1019 flops are on no chain, first u_ctrl.clear_prev$_DFF_P_ on 'clk_core'
   fail: clk_core chains differ by 82.18 %, over 5 %
   FAIL scan_chains                                                       exit 1
   $ python3 checks/floorplan.py --floorplan fp_wide_rows.def --placed place_turned_macro.def
   fail: floorplan utilization 26.50 % is not about 53 %
   fail: core aspect 4.403 is not 2.2 with the long edge south
   fail: u_coef_ram.u_mem is placed S: upright or mirrored only (N, FN)
   fail: u_coef_ram pins face east, away from u_cmul
   fail: u_coef_ram: the hold band of 0.0 um2 is under 52.5 um2
   fail: 1 pins on the north edge, first cfg_ack
   FAIL floorplan                                                         exit 1
   $ python3 checks/floorplan.py --floorplan 2_floorplan.def --placed gpl_routed_m8.def --settings settings_m9.tcl
   fail: signal_layers is M2-M9: signals must stay within M1 to M7 and reach M7
   fail: 1 signal nets are routed above M7, first cfg_ack
   FAIL floorplan                                                         exit 1
   $ CHECK_DEF=build/cde_slice/3_place.def openroad -no_init -exit checks/clock_tree.tcl
   fail: clk_core drives 435 register clock pins straight from its port: no tree was built
   fail: clk_cfg drives 36 register clock pins straight from its port: no tree was built
   FAIL clock_tree                                                        exit 1
   $ CHECK_DEF=build/cde_slice/missing.def openroad -no_init -exit checks/clock_tree.tcl
   error: set CHECK_DEF to a DEF after clock tree synthesis
   FAIL clock_tree                                                        exit 1

The clock check also failed on a real layout, that of commit 1748eda, where
two register files were clocked 29 ps before the registers (skew 56.1 ps
over every sink against 44.4 ps; run record 09).

``make verify-selftest`` repeats the three checks of ``verify.mk`` on
broken copies:

- equivalence: one AND2x2 of the netlist through global placement turned
  into an OR2x2 gives "Found difference for PO:
  u_hist0_ram.u_mem.wdata_in[47]" and "Verdict: NOT-EQUIVALENT (exit 1)";
- scan flush: the scan input of ``u_fft.first_pipe[26]`` moved to another
  flop's output gives 16 passed, 2 failed (532 flops on no chain, and 8,988
  clk_core flops in the shifted data against 9,520 in the netlist);
- four-state reset check: a copy of ``cde_oro.sv`` without the reset of
  ``pend_valid`` gives 33 passed, 5 failed (``out_valid`` and ``out_data``
  unknown at 345 of 353 idle samples).

The placement check of CI (``make ci-place``) failed on a constraint that
matches nothing, a turned macro, overlapping macros, a grid cut off from a
macro, cells with no supply, and the two reset synchronizers' first stages
while ``rst_n`` had no arrival (since mended in the SDC).

The first-run commands of the checks of ``checks/`` used broken copies of
the layouts of that time (commit eb336d0 to 3a21491); the clock check's two
runs above were made on the current build.
