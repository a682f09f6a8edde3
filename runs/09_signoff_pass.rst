=====================================
09: whole sign-off runs two and three
=====================================

Run two
=======

``signoff run signoff/cde_slice.toml --record -j 12`` on the layout of
commit 1748eda (scan chains ending on reset flops, the return to RVT after
routing, the finer power grid), 18 min 33 s. Every check passed. The ``ir``
check failed only on its two pending rows, since nothing failed under them
any more:

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 1100 s
         fail pending/drop/VDD: nothing fails under the pending row cde_slice:ir:drop/VDD: remove the row
         fail pending/drop/VSS: nothing fails under the pending row cde_slice:ir:drop/VSS: remove the row
   SIGNOFF FAIL cde_slice (not signed off): 27 passed; failed: ir

The drop was 2.08% on VDD and 2.04% on VSS. The project's clock check
still failed on that layout: clk_core skew over every sink, register files
included, was 56.1 ps against its 44.4 ps bound. The registers spread 21.6
ps (313 to 334 ps), while ``u_hist1_ram`` was clocked at 284 ps and
``u_coef_ram``'s read clock at 287 ps. At the tree stage their feeds had
been chosen among the 16 nearest tree nets, all leaf nets, and the best of
them was 42 ps early. With 48 nets tried and up to three more buffers for a
pin that is still early, every register-file clock pin came within 12 ps
of the registers' mean at the tree stage, and the routed skew over every
sink fell to 39.9 ps (commit 5d423a6). The pending list was then empty.

Run three
=========

``make gds views picture`` at commit 5d423a6 (7 min 23 s), then
``signoff run signoff/cde_slice.toml --record -j 12``, 18 min 43 s:

.. code-block:: text

   PASS  lock 2/2  placement 4/4  design 14/14  size 2/2  structure 6/6
   PASS  grid 7/7  bench 11/11  macros 11/11  coverage 3/3  crossings 7/7
   PASS  equiv 6/6  parasitics 3/3  electrical 13/13  slack 36/36
   PASS  corners 11/11  lvs 7/7  routing 6/6  exceptions 3/3
   PASS  constrained 19/19  clocks 16/16  sdc 21/21  gatesim 14/14
   PASS  mutants 2/2  drc 3/3  power 4/4  rtl 7/7  ir 2/2  goals 5/5
   PASS  ir  drop/VDD: 2.0804 % (at most 3), 14.6 mV at u_iro_ram.u_mem (25.78, 22.56)
             drop/VSS: 2.0294 % (at most 3), 14.2 mV at u_hist0_ram.u_mem.rclk_buffer (78.894, 40.5)
   SIGNOFF PASS cde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: slack by mode and corner, run three (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +13.9
     - +249.3
     - +318.7
     - +31.8
     - +18.9
     - +10.6
   * - shift
     - +502.4
     - +630.1
     - +698.1
     - +31.8
     - +18.9
     - +10.6

Other figures of run three (``runs/signoff.csv``): clk_core mean arrival
318 ps at SS, 230 at TT, 179 at FF; clock skew 37.1 ps; port skew 30.8 ps;
clock slew 26.1 ps at TT; power 76.4 mW at TT on the workload (internal
50.0, switching 13.7, leakage 0.669; the register files 40.5); 48,010
placed cells, cell area 7,656 um2, utilization 56.9%; wire 216,953 um.

Notes that the run printed: the register files' timing, power and drop are
estimates, resting on their typical-only views; the three mutants of run
record 02 survive; ``rtl`` leaves part of the bin multiplier's products to
20,000 random cycles; DRC ran on 36 of the die's 180 windows, and 29,139
markers lie in 14 rules that stock blocks break too (run record 07: most
are V7.M8.AUX.2 at the vias into the finer M8 mesh).

The project's own scripts on the same layout (``make own-checks``): the
equivalence proof of the final netlist against the RTL, the scan flush of
all 8 chains (18 passed), the four-state reset check of the final netlist
(38 passed), utilization 52.93% at the floorplan, Vt shares RVT 89.31%,
LVT 7.24%, SLVT 3.46%, scan chains 1,360 x 7 and 191, the floorplan
targets, and the clock check (clk_core 39.9 ps over every sink, clk_cfg
registers 8.0 ps apart) all pass.

Worst paths of run three
========================

The worst setup and hold path of each mode and corner, from the sign-off's
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func  SS setup   +13.9 ps  u_ifft.u_bfly1.o_data[53]$_DFF_P_ -> u_ifft.u_twiddle1.g_lane[2].u_mul.product_rr[18]$_DFF_P_
   func  SS hold    +31.8 ps  u_fft.u_bfly2.o_data[32]$_DFF_P_ -> u_fft.u_twiddle2.g_lane[1].u_rom.o_twiddle[11]$_DFF_P_
   func  TT setup  +249.3 ps  u_oro.out_data[16]$_DFF_P_ -> out_data[16]
   func  TT hold    +18.9 ps  cfg_addr[5] -> u_cfg.coef_lane[1]$_DFF_P_
   func  FF setup  +318.7 ps  u_oro.out_data[7]$_DFF_P_ -> out_data[7]
   func  FF hold    +10.6 ps  u_fft.u_twiddle2.g_lane[1].u_mul.product_ii[13]$_DFF_P_ -> u_fft.u_twiddle2.g_lane[1].u_mul.product_ii[15]$_DFF_P_
   shift SS setup  +502.4 ps  u_cfg.active_page$_DFF_P_ -> u_ctrl.g_tap_page[0].taps[2]$_DFF_P_
   shift SS hold    +31.8 ps  u_fft.u_bfly2.o_data[32]$_DFF_P_ -> u_fft.u_twiddle2.g_lane[1].u_rom.o_twiddle[11]$_DFF_P_
   shift TT setup  +630.1 ps  u_cfg.active_page$_DFF_P_ -> u_ctrl.g_tap_page[0].taps[2]$_DFF_P_
   shift TT hold    +18.9 ps  cfg_addr[5] -> u_cfg.coef_lane[1]$_DFF_P_
   shift FF setup  +698.1 ps  u_cfg.active_page$_DFF_P_ -> u_ctrl.g_tap_page[0].taps[2]$_DFF_P_
   shift FF hold    +10.6 ps  u_fft.u_twiddle2.g_lane[1].u_mul.product_ii[13]$_DFF_P_ -> u_fft.u_twiddle2.g_lane[1].u_mul.product_ii[15]$_DFF_P_

In shift mode the clk_core paths have a 10 ns period, so the worst setup
path there is the crossing bound of 888.9 ps between the clocks.
