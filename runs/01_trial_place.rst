==========================================
01: trial netlist through placement
==========================================

The first full-size synthesis and placement of the slice, at both edge-tap
counts, on the designed floorplan. Runs ``make synth synth-edge2 place`` at
commit eb336d0 (``EDGE_TAPS`` = 4) and ``make place`` at commit e907961
(``EDGE_TAPS`` = 2), 4 threads each.

Cell count
==========

The architecture estimated 52,000 cells. Synthesis gave 38,378 at two edge
taps and 41,986 at four, so ``EDGE_TAPS`` was set to 4, the nearer. Both
transforms came in below their estimates: a 4-lane radix-4 transform with
delay-switch-delay transposes needs 960 registers a transpose and six 10 x
10 complex multipliers, about 12,000 cells, not 15,000.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - E = 2
     - E = 4
   * - u_fft
     - 15,000
     - 12,530
     - 12,007
   * - u_ifft
     - 15,000
     - 12,812
     - 12,374
   * - u_cmul
     - 5,000
     - 4,315
     - 4,140
   * - u_td
     - 4,000 (8,000 at E = 4)
     - 4,388
     - 8,974
   * - u_iro
     - 2,000
     - 958
     - 948
   * - u_oro
     - 2,500
     - 1,097
     - 1,068
   * - u_hist
     - 1,000
     - 398
     - 397
   * - u_sum
     - 1,000
     - 677
     - 690
   * - u_cfg
     - 1,500
     - 482
     - 566
   * - u_in, u_ctrl, top
     - 5,000
     - 716
     - 817
   * - total
     - 52,000
     - 38,378
     - 41,986

The count stays 19% under the plan at E = 4. Nothing was added to reach it.

Placement at E = 4
==================

Scan flops were swapped in after the floorplan, and the chains were
stitched after the first global placement. The figures below come from the
placement stage, at SS with ideal clocks, 5% OCV and 27 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - E = 2
     - E = 4
   * - cells after placement (no taps, fill)
     - 39,976
     - 44,483
   * - worst setup slack
     - +46.8 ps
     - +47.7 ps
   * - total negative slack
     - 0
     - 0
   * - SLVT / RVT / LVT share of cells
     - 9.7% / 73.4% / 16.9%
     - 9.4% / 72.5% / 18.1%
   * - flops RVT
     - 98%
     - 94%
   * - core (um)
     - 178.4 x 81.0
     - 186.5 x 84.8
   * - utilization at the floorplan / after placement
     - 53.0% / 55.1%
     - 53.0% / 54.5%
   * - scan chains 0 to 6 / chain 7
     - 1,239 to 1,240 / 158
     - 1,360 each / 191

The ten worst setup paths at E = 4 (placement, SS):

.. code-block:: text

   u_ifft.u_twiddle2.g_lane[2].u_rom.o_twiddle[2]  -> .u_mul.product_ii[18]   47.7
   u_td.tap_im[1][1][2]                             -> u_td.lower_ri[1][1][12] 48.7
   u_td.tap_re[0][0][2]                             -> u_td.lower_rr[0][0][12] 48.8
   u_ifft.u_twiddle1.g_lane[2].u_rom.o_twiddle[1]  -> .u_mul.product_ri[19]   49.3
   u_ifft.u_twiddle2.g_lane[2].u_rom.o_twiddle[11] -> .u_mul.product_ir[16]   50.5
   u_td.tap_im[0][0][4]                             -> u_td.upper_ri[0][0][11] 50.7
   u_ifft.u_twiddle1.g_lane[2].u_rom.o_twiddle[1]  -> .u_mul.product_ri[18]   51.5
   u_ifft.u_twiddle2.g_lane[3].u_rom.o_twiddle[0]  -> .u_mul.product_ri[15]   51.6
   u_td.tap_re[0][0][2]                             -> u_td.lower_ir[0][0][12] 51.7
   u_ifft.u_twiddle1.g_lane[3].u_rom.o_twiddle[3]  -> .u_mul.product_ii[19]   52.3

Every one of them is a single-stage 10 x 10 or 9 x 8 product: a twiddle or tap
register, the partial products, a compressor tree of full adders and the
final carry chain, about 770 ps. The trial bar (-44 ps with SLVT at most
35%) is met with 92 ps to spare, at 9.4% SLVT.

Not judged here: clock tree, hold, routing, extracted parasitics. The
synthesis report's own estimate (-94.8 ps worst, by fan-out wires before
repair) was not used as a figure.
