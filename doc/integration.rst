=================
Integration notes
=================

``cde_slice`` is one of the 44 slices of the dispersion equalizer, 22 per
polarization. The distributor hands each slice whole overlapped 64-sample
blocks in turn, and the combiner interleaves their outputs. This page lists
what chip integration needs beyond the interface document (cde_slice
interface).

Placement at the spine
======================

Every data pin is on the south edge, in the spine's order: ``in_valid``,
``in_sob``, then input lane 0, output lane 0, input lane 1, output lane 1
and so on up to output lane 3, then ``out_valid``. A slice reaches the
spine from its south edge only. The west edge carries the configuration
port, both clocks, the reset and the scan ports. North and east edges have
no pins, so slices can abut there.

Timing at the boundary
======================

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the slice
     - reference
   * - ``in_*``
     - 355 ps of the 888.9 ps period, input delay
     - mean clock arrival at the slice's registers
   * - ``out_*``
     - 400 ps, output delay
     - mean clock arrival
   * - ``cfg_*``
     - 2.5 ns in and out, on clk_cfg
     - mean clock arrival
   * - ``scan_*``
     - 4 ns in and out at the 10 ns shift clock
     - mean clock arrival

Budgets count from the mean arrival of the clock at the slice's registers,
so the chip's clock tree must deliver clk_core to each slice's pin with the
slice's insertion delay accounted for (the README gives it once the tree is
built). Every port is timed with a BUFx4 driver and a 10 fF load.

``in_*`` go straight into flops and ``out_*`` come straight from flops, so
the slice adds no logic to either budget.

Latency and throughput
======================

Every block's first output beat leaves exactly ``LATENCY`` = 115 clk_core
cycles after its ``in_sob`` beat, whatever the gaps before it. The combiner
aligns all 44 slices on that figure; it does not depend on the edge-tap
count. A block gives 44 new samples (``EDGE_TAPS`` = 4) in 11 beats. At the
full rate of one block every 16 cycles a slice carries 2.75 samples a cycle.

Configuration sequence
======================

After reset no page is valid, and every block's output is zero. To load a
filter, write all 64 ``BIN`` registers and both ``TAP`` registers, then
``CTRL`` bit 0, and poll ``STATUS`` until bit 2 (swap pending) clears. The
slice needs clk_core running for a swap and for an ``ERR_CLEAR`` of the
input errors; with clk_core stopped those requests are not acknowledged.

Reset
=====

``rst_n`` is asynchronous and must stay low for 20 ns or more with both
clocks running. The first beat or request is taken at the fourth rising
edge of its clock after ``rst_n`` rises.

Scan
====

Eight muxed-D chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
clk_core and chain 7 on clk_cfg. Both clocks run at 10 ns in shift. The
scan flops have only an inverting output, so data inverts at every flop.
Clock gates open while ``scan_en`` is high.

Power
=====

Supply pins are the M9 straps of VDD and VSS. The static IR-drop limit of
3% per rail belongs to the slice alone; the chip's own grid adds its drop on
top.

Hand-off views
==============

``make views`` builds the GDS, the LEF abstract, Liberty models at SS and
FF, the final netlist, SPEF and the SDCs under ``build/cde_slice/views``.
Figures that rest on the register files' typical-only timing views are
estimates.
