====================================================
03: clock tree, scan enable and register file clocks
====================================================

The first clock tree stage freed ``scan_en`` so that the scan flops' SI
checks, which hold only while SE is high, are timed and repaired for hold.
Setup repair then chased paths from ``scan_en`` to the SE pins of the
clk_core flops. The port carries an input delay on clk_cfg of 2000 ps, and
the crossing bound from clk_cfg to clk_core (888.9 ps) applied to it:

.. code-block:: text

   The worst path runs from scan_en to u_cmul.g_lane\[1\].product_ii\[17\]$_DFF_P_/SE, with slack -1694.194.
   Removed 1533 buffers.

The repair also took buffers out of the ``scan_en`` tree. The sign-off holds
``scan_en`` constant in both modes, so its own paths are never timed there.
The flow now sets a false path from ``scan_en`` in its own sessions
(``read_flow_constraints`` in ``flow/setup.tcl``); the committed constraints
are unchanged. The SI hold checks stay, and the tree keeps 395 buffers.

The register files' clock pins are taken off the clock nets before the tree
is built. The first version hung each on the feed of the "nearest leaf
buffer", found by a walk that stopped at any buffer driving a sequential
cell. The ICG clock gates are sequential, so the walk stopped near the root,
and the macros were clocked far ahead of the flops (slow corner, estimated
wires):

.. code-block:: text

   112.9   network latency u_iro_ram.u_mem/rclk
   402.4   network latency u_ctrl.g_tap_page[1].taps[31]$_DFF_P_/CLK
   307.4   setup skew (clk_core)

Only 25 leaf buffers of clk_core are ungated, so the nearest one stood up to
70 um from some macros. Each macro clock pin now gets a BUFx4f at the pin,
and the flow tries the 16 ungated tree nets nearest it as its feed, keeping
the one whose arrival at the pin is nearest the flops' mean
(``flow/macro_clocks.tcl``, report ``cts_macro_clocks.txt``).

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS
     - FF hold WNS
     - macro clock arrival, extracted, SS late
   * - scan_en free, no false path
     - -1694 ps
     - (not reached)
     - (not reached)
   * - false path, walk stops at clock gates
     - +30.1 ps
     - +10.0 ps
     - 113 ps against flops 260 to 402 ps (estimated)
   * - feed beside the nearest ungated leaf
     - +22.2 ps
     - +9.8 ps
     - 309 to 346 ps against flops 290 to 309 ps
   * - feed chosen by arrival, 16 candidates
     - +20.3 ps
     - +10.8 ps
     - 288 to 325 ps, inside the flops' 290 to 325 ps

The flops' own spread is 36 ps extracted. The project's clock tree check
(``checks/clock_tree.tcl``) still fails: it reads 76.2 ps against its limit of
44.4 ps. It times the tree on the platform's clock wire estimate of 51 ohm/um
rather than on extraction, and takes the early arrival of one pin against
the late arrival of another. It was not changed here.

The coefficient memory's ``wclk`` on clk_cfg lands 59 ps after the clk_cfg
flops' mean; clk_cfg has a 5 ns period and its paths have over 1.7 ns of
slack.

The sign-off's timing checks on the routed layout with this tree
(``signoff run signoff/cde_slice.toml --only slack,electrical,clocks``)
passed all three:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.88889 setup_slack_ns=0.031643 hold_slack_ns=0.010194

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core mean arrival
     - clk_cfg mean arrival
     - port skew, clk_core
   * - SS
     - 288 ps
     - 163 ps
     - 22.0 ps (limit 44.4)
   * - TT
     - 209 ps
     - 112 ps
     - 13.2 ps
   * - FF
     - 164 ps
     - 84 ps
     - 7.5 ps

Clock skew is 40.4 ps and the largest clock slew at TT is 31.1 ps (limit
60). The worst setup path (SS, +31.6 ps) runs inside ``u_td``; the worst
hold path (FF, +10.2 ps) ends at ``u_hist0_ram.u_mem/raddr_in[6]``. All
paths through the register files rest on their typical-only views and are
estimates.
