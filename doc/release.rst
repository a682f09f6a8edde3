==================
cde_slice releases
==================

Release 2.1
===========

Release 2.1 is release 2.0, the 1.25 GHz grade, with an output saturation
flag: ``STATUS`` bit 8, ``ERR_SAT``, set by an output block that the slice
drives with a saturated sample, cleared by ``ERR_CLEAR`` bit 8 under the
rules of ``ERR_ABORT`` and ``ERR_STRAY``; ``ID`` reads revision 2. Data,
latency, throughput and every other register are release 2.0's. The
1.125 GHz releases do not take it.

It is a change in metal on release 2.0's final layout: 71 spare cells
rewired and 7 flop pins moved, no cell added, removed, moved or resized.
Metals 1 to 7 and vias 1 to 6 change; vias 7 and 8, metals 8 and 9 and every
layer below metal 1 are release 2.0's, so release 2.0's base masks serve
it. Die, pins, pin order and the register files' places are release 2.0's.

Sign-off
--------

``signoff/cde_slice_1g25_eco2.toml`` includes the grade's locked limits and
holds the change to release 2.0's final layout with ``[frozen]`` (base
layers, ports, pins, pin order, outline, and the shapes on vias 7 and 8 and
metals 8 and 9). Its verdicts and figures are in the README (Release 2.1)
and run record 16. ``make signoff`` on a clean checkout of f913e9b rebuilt
releases 1.0, 1.1, 2.0 and 2.1 and gave SIGNOFF PASS on release 2.1's
configuration, with every own script passing on its layout. ``signoff run
signoff/cde_slice_1g25_eco2.toml --release`` gave SIGNOFF PASS (31 checks
passed, faults 7 of 7, record 21 of 21, nothing pending, 21 min 12 s at 12
cores). Every one of the die's 180 DRC windows has been drawn on release
2.0's and on release 2.1's layouts, each draw passing.

Contents
--------

``make handoff-eco2`` gathers release 2.1's views in
``build/cde_slice_1g25_eco2/handoff`` with its ``MANIFEST``: GDS, LEF,
netlist, Liberty and SPEF at SS and FF, SDCs by mode and corner, the Vt mix,
the leakage of release 2.0's and 2.1's layouts, and the change's lists:
``change_resolved.txt`` (each gate, its spare and its nets),
``changed_cells.txt`` and ``compare.txt`` (cells and nets changed against
release 2.0).

What differs from release 2.0:

- ``STATUS`` bit 8 and ``ERR_CLEAR`` bit 8 (``ERR_SAT``), ``ID`` revision 2;
- 7 spare flops clocked and 64 spare gates in use, off the scan chains
  (integration notes, Release 2.1);
- the change's path into ``pend_sat`` is now the worst setup path at SS,
  and ``out_valid``'s output margin is smaller (README).

Release 2.0
===========

Release 2.0 is the 1.25 GHz grade of ``cde_slice``: release 1.1's RTL and
bench, function for function, laid out afresh with clk_core at 800 ps in
release 1.0's die, pin shapes, places and order and register-file places,
so that the chip can place either grade in the same slot. clk_cfg stays at
200 MHz, scan shift at 100 MHz, and the port budgets stay in ns (355 ps in,
400 ps out, 2.5 ns configuration). Its layout and ``make signoff`` were
run on a clean checkout of commit 0f4760c, and its release run on commit
f53276b, which changes only the files that the equivalence faults bring
into the sign-off's copies (run record 15).

Sign-off
--------

``signoff/cde_slice_1g25.toml`` includes the grade's locked limits, gives
clk_core's period to the constraints of each mode (``CDE_CORE_PERIOD_PS``)
and holds ports, pins, pin order and outline to release 1.0's final layout
(``[frozen]``). ``make signoff`` on a clean checkout gives SIGNOFF PASS (31
checks), and ``signoff run signoff/cde_slice_1g25.toml --release`` gives
SIGNOFF PASS with nothing open. Every own script passes on the final
layout. Releases 1.0 and 1.1 keep their verdicts.

Contents
--------

``make handoff`` gathers the grade's views in
``build/cde_slice_1g25/handoff`` with its ``MANIFEST``: GDS, LEF, netlist,
Liberty and SPEF at SS and FF, SDCs by mode and corner, the Vt mix and the
leakage before and after the return to RVT. ``make handoff-eco`` and ``make
handoff-release`` still gather release 1.1's and release 1.0's.

What differs from release 1.1:

- clk_core at 800 ps; power, drop, leakage and margins follow (Figures);
- synthesis by units, so that a functional ECO in one unit leaves the
  others cell for cell as laid out (specification, 1.25 GHz grade);
- 480 spare cells in 24 clusters for metal-only changes (integration
  notes, Spare cells);
- the clock tree's sink slew limited to 30 ps (design review G-2);
- scan chains of 1,366 and 1,367 flops, chains 0 and 1 inverting; a test
  program for release 1.0 or 1.1 does not fit the grade;
- ``ID`` reads as in release 1.1: software cannot tell the grades apart.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional (800 ps)
     - +13.6 ps
   * - hold at FF, functional
     - +8.0 ps
   * - setup at SS, scan shift (10 ns)
     - +318.0 ps
   * - hold at FF, scan shift
     - +8.0 ps
   * - power on the workload at TT
     - 88.1 mW, of which the register files 44.9 mW (estimate)
   * - static drop, VDD and VSS
     - 2.34% and 2.28% (estimate)
   * - leakage at TT, before and after the return to RVT
     - 0.706 and 0.676 mW
   * - leakage at SS, before and after
     - 1.086 and 0.893 mW
   * - Vt mix of the standard cells, routed
     - RVT 70.37%, LVT 19.22%, SLVT 10.42%
   * - Vt mix of the standard cells, final
     - RVT 87.33%, LVT 8.57%, SLVT 4.10%
   * - cells
     - 44,686 synthesized, 52,765 placed (480 spares and 144 ties among them)
   * - utilization
     - 54.2% at the floorplan, 60.3% routed
   * - clk_core insertion at SS
     - 307.0 to 336.2 ps, mean 313.9 ps; 29.2 ps over every sink
   * - die
     - 190.782 x 89.100 um, 16,998.7 um2, as release 1.0
   * - latency
     - 115 clk_core cycles, 92.0 ns
   * - new samples a 16-cycle block
     - 44, 3.44 GS/s

Limits of the release
---------------------

The same as release 1.0's (below), and the known weaknesses of release 2.0
in the README: hold at FF under the flow's aim of 10 ps, spare flops whose
clocks no one budgeted, and the restore's bound with no clk_core edge to
spare.

Release 1.1
===========

Release 1.1 is the first change to the released block, commit 1ef6327,
whose layout was built and signed off on a clean checkout of commit
39cff3c (the next commit changed documents, the sign-off record and the
names of two ECO targets). It adds the restore of the core's page after a
reset seen by clk_core alone: with a valid page and no swap pending, the
slice sends the active page to the core again through the swap handshake,
with no host access, and every block whose ``in_sob`` comes at or after the
48th rising clk_core edge after ``rst_n`` rises is bit-exact. ``STATUS`` bit
3 shows the restore while it runs, and ``ID`` bits [7:4] read 1.
``out_data`` is zero from the first edge of a reset, which release 1.0 did
not ensure (design review E-8). The specification, the interface and the
integration notes describe release 1.1 and say what release 1.0 did
differently.

Release 1.1 was first declared at commit 092d765. Bench runs with
metastable synchronizers then found that a second clk_core reset at a
restore's acknowledge could leave bit 3 clear for a clk_cfg cycle while the
core had no page (design review E-10). Bit 3 now also shows a loss that is
seen and not yet taken up, and the ECO was made again. The same runs found
three faults of the bench (E-11 to E-13), and the interface now says that a
``STATUS`` read just after a core reset may still show ``ERR_ABORT`` or
``ERR_STRAY`` of the block that the reset cut (E-14). Commit 092d765's
layout is replaced, and its hand-off with it.

The change is an ECO on release 1.0's layout. make rebuilds release 1.0's
final database from the committed scripts and holds it to the released
checksums, applies the RTL and bench patches in ``eco/eco1`` to a copy,
synthesizes it, and edits the database in a scripted stage: 419 gates and 8
registers added, 268 gates swept, no start cell moved (run records 12 and
13).

Sign-off
--------

``signoff/cde_slice_eco1.toml`` signs the ECO off with the same locked
limits, a ``[frozen]`` table (ports, pins, pin order, outline, placement and
clock tree kept from release 1.0), the new crossing and its own goals on
cells added and nets rerouted. On a clean checkout every check passes but
equiv, which stands open in ``signoff/pending`` as a fault of the tool: the
check cannot decide 149 product registers of four twiddle multipliers
between release 1.0's multipliers, which the ECO keeps, and the
resynthesis of the patched RTL. Two proofs by the equivalence checker stand in (``make
eco-equiv``). The release run passes every other check (29, with faults 8
of 8 and record 21 of 21), so release 1.1 misses the release bars on equiv
alone, which they do not let stand open.

Contents
--------

``make handoff`` gathers the same files as for release 1.0 from the ECO's
database in ``build/cde_slice_eco1/handoff``, with its ``MANIFEST``. The
leakage file gives release 1.0's and release 1.1's final layouts at TT and
SS. The shift SDCs are written with a run-time copy of the kit's sequential
Liberty whose clock gates pass the clock while ``scan_en`` is held, so their
arrivals count from every register (design review F-1). ``make
handoff-release`` still gathers release 1.0's hand-off.

Figures
-------

The figures come from the clean run of run record 13. A clean run of
commit 6cc1824, whose patched bench also takes clk_cfg's period and phase
for the metastable runs, gave the same figures and the same ECO layout
byte for byte (run record 14).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional (888.9 ps)
     - +13.9 ps
   * - hold at FF, functional
     - +10.6 ps
   * - setup at SS, scan shift (10 ns)
     - +395.4 ps
   * - hold at FF, scan shift
     - +10.6 ps
   * - power on the workload at TT
     - 76.4 mW, of which the register files 40.5 mW (estimate)
   * - static drop, VDD and VSS
     - 2.08% and 2.03% (estimate)
   * - leakage at TT and SS
     - 0.668 and 0.838 mW
   * - Vt mix of the standard cells
     - RVT 89.34%, LVT 7.21%, SLVT 3.45%
   * - cells
     - 42,232 synthesized (patched RTL), 48,173 placed
   * - ECO
     - 431 cells added, 268 removed, 0 moved, 999 nets rerouted
   * - die
     - 190.782 x 89.100 um, 16,998.7 um2, as release 1.0
   * - scan chains
     - 7 x 1,360 flops on clk_core, 199 on clk_cfg

Release 1.0
===========
Release 1.0 is the first hand-off of ``cde_slice``, the hybrid
chromatic-dispersion equalizer slice, hardened flat on ASAP7 at 1.125 GHz
with ``EDGE_TAPS`` = 4. It is built from commit 6ed6760 and was signed
off by the release run of the sign-off (``signoff run
signoff/cde_slice.toml --release``, run record 11) on a clean checkout of
that commit, with nothing open.

Contents
--------

``make handoff`` on that commit gathers these files in
``build/cde_slice/handoff``, with a ``MANIFEST`` of their SHA-256 sums and
the commit:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``cde_slice.gds``
     - layout; the five register files are empty cells of their names
   * - ``cde_slice.lef``
     - abstract, 190.782 x 89.100 um
   * - ``cde_slice.v``
     - final netlist
   * - ``cde_slice_SS.lib``, ``cde_slice_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``cde_slice_SS.spef``, ``cde_slice_FF.spef``
     - extracted parasitics
   * - ``cde_slice_func_SS.sdc``, ``cde_slice_func_FF.sdc``,
       ``cde_slice_shift_SS.sdc``, ``cde_slice_shift_FF.sdc``
     - constraints by mode and corner, standing alone
   * - ``cde_slice_vt_mix.txt``
     - threshold mix of the standard cells
   * - ``cde_slice_leakage.txt``
     - leakage at TT and SS before and after the return to RVT

The documents that go with it are the specification (``doc/cde_slice.rst``),
the interface (``doc/interface.rst``), the integration notes
(``doc/integration.rst``) and the design review (``doc/design_review.rst``).

Figures
-------

The figures come from the release run on a clean checkout of commit
6ed6760 (run record 11). Figures that touch the register files rest on
their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional (888.9 ps)
     - +13.9 ps
   * - hold at FF, functional
     - +10.6 ps
   * - setup at SS, scan shift (10 ns)
     - +502.4 ps
   * - hold at FF, scan shift
     - +10.6 ps
   * - power on the workload at TT
     - 76.4 mW, of which the register files 40.5 mW (estimate)
   * - static drop, VDD and VSS
     - 2.08% and 2.03% (estimate)
   * - leakage at TT, before and after the return to RVT
     - 0.688 and 0.668 mW
   * - leakage at SS, before and after the return to RVT
     - 0.965 and 0.838 mW
   * - Vt mix of the standard cells
     - RVT 89.31%, LVT 7.24%, SLVT 3.46%
   * - cells
     - 41,981 synthesized, 48,010 placed
   * - die
     - 190.782 x 89.100 um, 16,998.7 um2
   * - latency
     - 115 clk_core cycles
   * - new samples a 16-cycle block
     - 44 (``EDGE_TAPS`` = 4)
   * - scan chains
     - 7 x 1,360 flops on clk_core, 191 on clk_cfg

Limits of the release
---------------------

The figures that rest on the register files' typical-only views (their
paths, the power and the drop) are estimates. What the sign-off does not
analyse is listed in the integration notes (Not analysed). The known
weaknesses are listed in the README.
