===========================
cde_slice release 1.0
===========================

Release 1.0 is the first hand-off of ``cde_slice``, the hybrid
chromatic-dispersion equalizer slice, hardened flat on ASAP7 at 1.125 GHz
with ``EDGE_TAPS`` = 4. It is built from commit 6ed6760 and was signed
off by the release run of the sign-off (``signoff run
signoff/cde_slice.toml --release``, run record 11) on a clean checkout of
that commit, with nothing open.

Contents
========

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
=======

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
=====================

The figures that rest on the register files' typical-only views (their
paths, the power and the drop) are estimates. What the sign-off does not
analyse is listed in the integration notes (Not analysed). The known
weaknesses are listed in the README.
