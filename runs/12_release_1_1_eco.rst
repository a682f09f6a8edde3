==================================================
12: release 1.1, the page restore as an ECO on 1.0
==================================================

Release 1.1 adds the restore of the core's page after a reset of clk_core
alone, fixes ``out_data`` at the first edge of a reset (design review E-8)
and sets ``ID`` bits [7:4] to 1. The RTL and the bench stay as released;
``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch`` are applied by make to a
copy in ``build/cde_slice_eco1/src``. The ECO stage (``eco_layout.mk``,
``flow/eco/``) edits release 1.0's final database, which make rebuilds from
the committed scripts, and ``signoff/cde_slice_eco1.toml`` signs it off.

Start
=====

``make eco-start-check`` holds the rebuilt 1.0 database to
``eco/release_1.0.manifest``: the netlist and the SPEF of release 1.0's
hand-off manifest and the DEF of the same build, by size and SHA-256. All
three were equal on the working build (a copy of the release build) and
on the clean checkout of the release 1.1 commit (README, Release 1.1).

Patch
=====

The patched RTL is synthesized by the flow's own synthesis
(``build/cde_slice_eco1/1_synth.v``: 41,971 cells, 9,719 flops, against
41,981 and 9,711 for release 1.0). ``eco/eco1/changed.txt`` names the
endpoints whose function the patch changes, in 18 groups: the D pins of 204
registers, the enables of four clock gates and eight new registers
(``u_cfg.restore_pending``, ``request_open``, ``request_page``,
``request_made`` and the two synchronizers of the core's tag). A
comparison by eqcheck of the 1.0 and the patched netlists found all groups
but ``cfg_rdata[3]`` and ``[4]``; leaving either out stopped the stage or
failed the equivalence proof at that bit, so both stay.

``flow/eco/cones.py`` takes the union of the endpoints' fan-in cones in the
patched netlist, back to registers, ports, clock gates and macros.
``flow/eco/patch.tcl`` adds those cells under the prefix ``eco1`` (RVT),
moves each endpoint onto its new net, puts each new register on clk_cfg's
leaf net and scan enable next to its nearest neighbour of that clock and
stitches it into chain 7 in front of that neighbour (191 to 199 flops), and
sweeps the gates that nothing reads any more.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - 7_1 patch
     - 212 endpoints; 415 gates and 8 registers added; 268 gates swept;
       722 nets touched
     - 2 s
   * - 7_2 place
     - 423 new cells placed among the locked start cells, 385 um of
       displacement in all; 10 moved over 12 rows, the farthest
       (``u_cfg.u_core_valid_sync.first_stage``) 5.8 um, since no place
       was free nearer
     - 2 s
   * - 7_3 route
     - incremental global and detailed route of the changed nets;
       repair added 4 cells and changed 25 nets; 0 router violations,
       0 antenna violations
     - 18 s
   * - final
     - extraction, database, netlist, DEF and SPEF
     - 6 s

Comparison of the two DEFs (``flow/eco/compare.py``):

- cells added 969: 419 logic, 8 registers, 542 fillers;
- cells removed 1,254: 268 logic, 986 fillers;
- start cells moved or resized: 0;
- nets 427 added and 268 removed; of the start nets, 299 have other pins
  and 305 were routed again (10 of them with the same pins).

The sign-off's frozen check (start ``build/cde_slice/6_final.def``; ports,
pins, pin order, outline, placement and clock tree kept) passes with the
268 swept gates and the 8 added registers as its exceptions
(``eco/eco1/frozen_except.toml``, written by ``flow/eco/frozen_except.py``
from the comparison). Its figures: cells_added 426, cells_removed 268,
cells_resized 0, cells_moved 0, nets_rerouted 992.

Own targets
===========

The bounds come from the patch's synthesized size, 415 gates and 8
registers (423 cells) touching 722 nets:

- cells_added at most 465: the patch and a tenth more for repair buffers.
  Measured: see below.
- nets_rerouted at most 1,083: the nets the patch touches and half again
  for neighbours that the router moves aside. Measured: see below.

Timing before and after
=======================

Worst slack in ps, from the flow's extraction, one corner a session, with
``scan_en`` free (``make eco-layout-reports``). Total negative slack and
violating endpoints are 0 in every case.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - 10.0
     - 10.0
     - 32.2
     - 32.2
   * - func, fast
     - 297.7
     - 297.6
     - 10.3
     - 10.6
   * - shift, slow
     - 496.8
     - 350.1
     - 32.2
     - 32.2
   * - shift, fast
     - 695.6
     - 630.8
     - 10.3
     - 10.6

The sign-off on the ECO's layout gives +13.9 ps of setup at SS and +10.6 ps
of hold at FF in functional mode, as for release 1.0. Shift setup at SS
falls from +502.4 to +307.4 ps. The new worst shift path is the crossing's
maximum delay of one clk_core period from ``u_cfg.active_page`` through the
restore's page select to the core's tap copies: the select drives 34 loads
through one buffer, 569 ps against 889 ps. It meets its bound with 296 ps
(flow) or 307 ps (sign-off) to spare.

Equivalence
===========

The sign-off's equiv check compares the ECO's netlist with the patched
RTL's synthesis. It leaves the next states of 149 product registers of four
twiddle multipliers undecided (754 s), and the same 149 at patience 4
(2,475 s); after the ``u_oro`` fix, 148 (852 s). The ECO keeps release
1.0's multipliers, and the resynthesis builds them another way: a one-bit
change of ``ID_WORD`` alone moved ``u_fft`` from 12,007 to 12,032 cells.
Listing the registers under ``[[retimed]]`` did not change the verdict and
was taken out, since they are not retimed. The item stands open in
``signoff/pending`` as a fault of the tool, and two proofs by eqcheck stand
in (``make eco-equiv``, 43 s together):

- ``make eco-equiv-rtl``: the patched synthesis equals the patched RTL
  (with the synthesis's stages as hints, as ``make equiv`` proves release
  1.0);
- ``make eco-equiv-layout``: the ECO's netlist equals the patched synthesis
  register by register with paired names, in 14 s. With one AND gate of the
  ECO's netlist made an OR it ends NOT-EQUIVALENT and names that gate
  (fault ``eco_equivalence_one_gate``).

The sign-off's rtl check proves the ECO's netlist against the patched RTL,
with 1,661 of 30,275 compare points (multiplier products) resting on
20,000 random cycles.

What failed on the way
======================

- The stage was first written against a draft of the patch. The review's
  ``swap_valid`` (E-7) added ``u_cfg.request_made`` and changed
  ``u_ctrl.cur_tag``; the stage stopped with "u_cfg.request_made missing from
  the layout" until the list of endpoints named them.
- The bench's run ``restore_flow`` failed on the patched RTL and on release
  1.0 (E-8). The fix in ``u_oro`` added 64 endpoints, and the stage was run
  again from its first step: 148 endpoints, 351 gates and 202 swept
  became 212, 414 and 268.
- The bench's sweep of a core reset over a swap's acknowledge (E-3) failed
  ``restore`` at 32 edges with a 1.9 ns pulse: the request's page flipped
  as the request fell, so a core leaving reset just then loaded the old
  page (E-9). The page became a register held until the next request
  (``u_cfg.request_page`` in place of ``request_restore``), and the stage
  was run again: 415 gates and 722 nets.
- ``[frozen] start`` named the 1.0 ``.odb``, which the sign-off's reader
  cannot open; it names the DEF.
- The crossings check found ``u_cfg.request_made`` to ``u_ctrl.cur_tag[0]``
  unlisted; it joined the qualified entry of ``swap_page`` and ``swap_taps``.
- The ECO's stamps first shared names with the flow's (``place.sha``,
  ``route.sha``, ``final.sha``). A make of the views in the ECO's folder then
  took the flow's rules and started a floorplan there; it was stopped, and
  the ECO's stamps are named ``eco_*.sha``.

Whole sign-off of the working build
===================================

``signoff run signoff/cde_slice_eco1.toml`` on the working build, before
the record was written: 29 checks passed, equiv open as above, record
failed for want of a row. Lines from the report::

    PASS  frozen       7 of 7 items passed, 183 s
    PASS  bench        14 of 14 items passed, 191 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  crossings    8 of 8 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  drc          3 of 3 items passed, 686 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  rtl          7 of 7 items passed, 772 s
    PASS  ir           2 of 2 items passed, 838 s
    OPEN  equiv        5 of 6 items passed, 852 s
    PASS  goals        8 of 8 items passed, 0 s

Coverage 99.69% of lines and 99.03% of branches; mutants 29 of 30 and 18 of
20. Power on the workload at TT 76.44 mW; drop 2.08% on VDD and 2.03% on
VSS; clock slew 32.0 ps at most; port skew at clk_core 30.8 ps at SS.
