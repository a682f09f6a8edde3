=================
Integration notes
=================

``cde_slice`` is one of the 44 slices of the dispersion equalizer, 22 per
polarization. The distributor hands each slice whole overlapped 64-sample
blocks in turn, and the combiner interleaves their outputs. This page lists
what chip integration needs beyond the interface document (cde_slice
interface). Figures are those of releases 1.0 and 1.1 at 1.125 GHz unless
named otherwise; the 1.25 GHz grade (release 2.0) has a section of its own
(1.25 GHz grade), and so do its spare cells.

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
so the chip's clock tree must deliver clk_core to each slice's pin early by
the slice's own insertion delay (Clock insertion delay, below). Every port
is timed with a BUFx4 driver and a 10 fF load.

``in_*`` go straight into flops and ``out_*`` come straight from flops, so
the slice adds no logic to either budget.

Boundary arcs
=============

The Liberty models time every port from the slice's clock pin, so the
slice's own clock tree lies inside each arc. A negative setup figure means
that the data may arrive after the clock edge at the pin. Each figure is the
worst of its group over its ports and both edges, read from the models of
the final layout by ``make views-qa`` (``checks/views.py --table``; layout
of release 1.0, commit 6ed6760). ``rst_n`` has setup arcs only, since its hold is a
false path. The models are written with ``scan_en`` free, so it has arcs to
both clocks, although it is held constant in each mode.

.. list-table:: setup and hold at the pins, worst of each group, ps (20 ps clock and 20 ps data transition)
   :header-rows: 1

   * - inputs
     - clock
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``in_*``
     - clk_core
     - -62.6
     - 223.6
     - -51.5
     - 134.7
   * - ``cfg_*``
     - clk_cfg
     - 476.9
     - 105.0
     - 218.2
     - 65.7
   * - ``scan_in[6:0]``
     - clk_core
     - -51.9
     - 238.8
     - -56.6
     - 140.1
   * - ``scan_in[7]``
     - clk_cfg
     - -43.2
     - 102.0
     - -27.1
     - 61.0
   * - ``scan_en``
     - clk_core
     - 1008.1
     - 345.7
     - 486.0
     - 196.5
   * - ``scan_en``
     - clk_cfg
     - 541.6
     - -5.3
     - 270.1
     - -10.0
   * - ``rst_n``
     - clk_core
     - -200.3
     - no arc
     - -111.2
     - no arc
   * - ``rst_n``
     - clk_cfg
     - -61.2
     - no arc
     - -34.0
     - no arc

.. list-table:: clock to output, worst of each group, ps (20 ps clock transition, 10 fF load)
   :header-rows: 1

   * - outputs
     - clock
     - clock to output at SS
     - clock to output at FF
     - shortest at FF
   * - ``out_*``
     - clk_core
     - 648.2
     - 323.0
     - 248.9
   * - ``cfg_*``
     - clk_cfg
     - 445.4
     - 219.2
     - 181.2
   * - ``scan_out[6:0]``
     - clk_core
     - 662.4
     - 347.5
     - 278.4
   * - ``scan_out[7]``
     - clk_cfg
     - 445.3
     - 218.8
     - 210.5


Clock insertion delay
=====================

The slice's clock trees, from the clock pin to every register and
register-file clock pin, on the final layout with its extracted wires and
no derate (``checks/clock_tree.tcl`` with ``CHECK_CORNER`` set, on the
layout of release 1.0, commit 6ed6760). The chip's tree balances each slice's pin
against the mean.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest register
     - mean
     - latest register
     - register files
   * - clk_core
     - SS
     - 319.7 ps
     - 325.8 ps
     - 355.3 ps
     - 315.4 to 350.5 ps
   * - clk_core
     - TT
     - 227.6 ps
     - 234.5 ps
     - 250.5 ps
     - 224.5 to 248.1 ps
   * - clk_core
     - FF
     - 174.8 ps
     - 182.6 ps
     - 191.3 ps
     - 173.0 to 189.4 ps
   * - clk_cfg
     - SS
     - 189.3 ps
     - 195.6 ps
     - 197.3 ps
     - 148.1 ps (``u_coef_ram`` write clock)
   * - clk_cfg
     - TT
     - 131.4 ps
     - 138.2 ps
     - 139.6 ps
     - 102.2 ps
   * - clk_cfg
     - FF
     - 98.2 ps
     - 105.4 ps
     - 107.2 ps
     - 76.5 ps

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
``CTRL`` bit 0, and poll ``STATUS`` until bit 2 (swap pending) clears.
``ID`` bits [7:4] give the revision: 3 for release 2.2, 2 for release 2.1,
1 for releases 1.1 and 2.0, 0 for release 1.0. The slice needs clk_core
running for a swap and for an ``ERR_CLEAR`` of the input errors; with
clk_core stopped those requests are not acknowledged. In release 2.2 the
first such request after a reset of clk_cfg alone also waits until clk_core
runs whenever the stopped core still held the request before it (cde_slice
interface, Requests that meet).

Reset
=====

``rst_n`` is asynchronous and must stay low for 20 ns or more with both
clocks running. Each clock domain leaves reset through its own two-flop
synchronizer, two or three of its clock edges after ``rst_n`` rises. The
first beat or request is taken at the fourth rising edge of its clock after
``rst_n`` rises. ``out_valid``, ``out_data``, ``cfg_ack`` and ``cfg_rdata``
are 0 before the 20 ns pulse ends. After reset no page is valid, so the
chip must load a filter (Configuration sequence) before the output means
anything. A reset of one domain alone is specified in the interface
document (cde_slice interface, Reset).

From release 1.1 a reset seen by clk_core alone (a pulse of two clk_core
periods or more with no rising clk_cfg edge inside it or within the
interface document's window of it: 117.0 ps for release 1.1, 137.0 ps for
release 2.0, 137.1 ps for release 2.1 and 181.9 ps for release 2.2; or one
with clk_cfg stopped)
needs no host action: the slice restores the valid page to the core, and
blocks whose ``in_sob`` comes at or after the 48th rising clk_core edge
after ``rst_n`` rises are bit-exact. ``STATUS`` bit 3 shows the restore
while it runs. ``ERR_ABORT`` or ``ERR_STRAY`` in a read taken within six
clk_cfg cycles after such a reset may come from the block that the reset
cut and be clear again in the next read, so software that polls ``STATUS``
after a core reset judges the errors from a later read. Release 1.0 left the
output at zero after such a reset until the host wrote a whole page and
swapped, although ``STATUS`` showed the page as valid.

Scan
====

Eight muxed-D chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 are on clk_core and chain 7 on clk_cfg. Both clocks run at 10 ns in
shift, and ``scan_en`` = 1 selects shift in both domains. Clock gates open
while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inversions, scan input to scan output
     - data at ``scan_out``
   * - 0 to 6
     - clk_core
     - 1,360 each
     - even (1,370 to 1,418)
     - as shifted in
   * - 7
     - clk_cfg
     - 191
     - odd (197)
     - inverted

The scan flops have only an inverting output, so data inverts at every flop,
and the inverters between them come in pairs. The figures come from the
chain trace of the scan flush on the final netlist (``make scan-flush
NETLIST=build/cde_slice/6_final.v``).

``scan_en`` is a static mode pin. It reaches every scan flop and clock
gate through a buffer tree, so it may change only while the clocks run at
the 10 ns shift period or are stopped, and must settle within the setup
time that the Liberty models give it (Boundary arcs). ``scan_en`` must be 0
in functional mode. There is no at-speed capture with ``scan_en`` switching
at 1.125 GHz.

Power and supply grid
=====================

Supply pins are the M9 straps of VDD and VSS. The static IR-drop limit of
3% per rail belongs to the slice alone, and the chip's own grid adds its
drop on top.

The drop analysis assumes that the chip feeds the slice through bumps on
its M9 straps, and this is a requirement on the chip's bump plan:

- each rail has bumps 43.2 um apart along two rows, 44.5 um apart
  (y = 22.3 um and 66.8 um from the die's south edge);
- the rows of one rail are staggered by 21.6 um, and the VSS bumps sit
  10.8 um from the VDD bumps, so the two rails alternate along each row;
- each bump is a 16 um pad over one M9 strap, which it feeds at three
  points 7.2 um apart;
- VDD has 8 bumps (24 feed points) and VSS 9 (27 feed points) on this die.

The exact feed points are listed in ``signoff/cde_slice.toml`` under
``[power]``. A chip plan with fewer or farther bumps must repeat the drop
analysis.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power on the workload at TT
     - 76.4 mW, of which 40.5 mW are the register files
     - sign-off power, workload run
   * - leakage at TT, after the return to RVT
     - 0.668 mW (standard cells 0.024 mW, register files 0.645 mW)
     - ``make leakage``
   * - leakage at SS, after the return to RVT
     - 0.838 mW (standard cells 0.194 mW)
     - ``make leakage``
   * - leakage at TT and SS before the return to RVT
     - 0.688 mW and 0.965 mW
     - ``make leakage``
   * - threshold mix of the standard cells
     - RVT 89.31%, LVT 7.24%, SLVT 3.46%
     - ``checks/vt_mix.py`` on the final layout
   * - static drop at 3 and 2 mW per register file over their Liberty power
     - 2.08% VDD, 2.03% VSS (estimate: typical-only register-file views)
     - sign-off ir

Timing margin
=============

The signed-off layout leaves little setup margin at SS in functional mode,
so a later ECO starts close to zero on the worst paths.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - func
     - +13.9 ps
     - +10.6 ps
   * - shift
     - +502.4 ps
     - +10.6 ps

The figures are the sign-off's (release run, run record 11). On the flow's own
extraction the hundred worst functional setup endpoints at SS lie between
+10.0 and +11.4 ps: 31 in ``u_fft``, 30 in ``u_td``, 24 in ``u_ifft``, 13 in
``u_cmul`` and 2 in ``u_sum``. The hundred worst hold endpoints at FF lie
between +10.6 and +14.1 ps, spread over ``u_fft`` (27), ``u_cfg`` (26),
``u_ifft`` (13), ``u_td`` (11) and the smaller units (``make margin``).

The return to RVT sets this margin. It swaps a cell only where its setup
slack is at least ``setup_margin`` plus ``recover_slack_guard`` (10 + 10 ps,
``flow/settings.tcl``), and keeps a swap only while setup stays at or above
``setup_margin`` and hold at ``hold_margin`` (10 ps each). Every path that
had more than that spare was spent. An ECO that needs more room can rerun
the recovery stage from the routed database (``5_route.odb``) with a larger
``setup_margin``, at the price of more LVT and SLVT cells and more leakage.

1.25 GHz grade
==============

Release 2.0 is a second speed grade of the same slice: release 1.1's RTL
laid out afresh with clk_core at 800 ps (1.25 GHz). The sections above
hold for it except where this section says otherwise; its figures come
from its final layout and sign-off (run record 15).

Drop-in. The die (190.782 x 89.100 um), the pin shapes, places, layers and
order, the supply straps' layers and the register files' places are those
of release 1.0, so the chip can place either grade in the same slot. The
sign-off holds ports, pins, pin order and outline to release 1.0's final
layout (``[frozen]`` in ``signoff/cde_slice_1g25.toml``: 0 changes). The
LEF obstructions follow each layout's own routing.

Function. The RTL is release 1.1's, so ``ID`` reads the same word
(``0xCE14``, revision 1) on both: software cannot tell the grades apart by
``ID``. Latency stays 115 cycles, 92.0 ns at 800 ps against 102.2 ns, and a
block still gives 44 samples in 16 cycles, 3.44 GS/s. The restore after a
core reset keeps its bound of the 48th clk_core edge (design review G-1).

Timing at the boundary. The budgets outside the slice are the same in ns:
``in_*`` 355 ps and ``out_*`` 400 ps, which leave 445 ps and 400 ps of the
800 ps period inside, with configuration and scan as above. The grade's
models (``make grade-views``, ``checks/views.py --table``):

.. list-table:: setup and hold at the pins, worst of each group, ps (20 ps clock and 20 ps data transition)
   :header-rows: 1

   * - inputs
     - clock
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``in_*``
     - clk_core
     - -55.8
     - 220.2
     - -50.0
     - 126.7
   * - ``cfg_*``
     - clk_cfg
     - 481.6
     - 133.5
     - 231.0
     - 70.2
   * - ``scan_in[6:0]``
     - clk_core
     - -60.5
     - 259.1
     - -48.3
     - 147.7
   * - ``scan_in[7]``
     - clk_cfg
     - -60.9
     - 129.1
     - -29.4
     - 66.5
   * - ``scan_en``
     - clk_core
     - 1314.7
     - 329.6
     - 651.7
     - 183.0
   * - ``scan_en``
     - clk_cfg
     - 716.4
     - -162.9
     - 355.1
     - -78.4
   * - ``rst_n``
     - clk_core
     - -191.9
     - no arc
     - -112.0
     - no arc
   * - ``rst_n``
     - clk_cfg
     - -81.8
     - no arc
     - -38.6
     - no arc

.. list-table:: clock to output, worst of each group, ps (20 ps clock transition, 10 fF load)
   :header-rows: 1

   * - outputs
     - clock
     - clock to output at SS
     - clock to output at FF
     - shortest at FF
   * - ``out_*``
     - clk_core
     - 588.3
     - 311.3
     - 242.3
   * - ``cfg_*``
     - clk_cfg
     - 486.0
     - 235.7
     - 200.9
   * - ``scan_out[6:0]``
     - clk_core
     - 640.5
     - 335.2
     - 274.7
   * - ``scan_out[7]``
     - clk_cfg
     - 468.6
     - 232.3
     - 221.8

Clock insertion (``checks/clock_tree.tcl`` with ``CHECK_CORNER``, no
derate). The grade's tree limits the slew at register clock pins to 30 ps
(design review G-2):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest register
     - mean
     - latest register
     - register files
   * - clk_core
     - SS
     - 307.0 ps
     - 313.9 ps
     - 336.2 ps
     - 308.8 to 316.1 ps
   * - clk_core
     - TT
     - 220.2 ps
     - 227.8 ps
     - 239.5 ps
     - 218.1 to 223.5 ps
   * - clk_core
     - FF
     - 169.7 ps
     - 178.9 ps
     - 185.5 ps
     - 166.8 to 173.2 ps
   * - clk_cfg
     - SS
     - 217.8 ps
     - 222.0 ps
     - 226.0 ps
     - 173.0 ps (``u_coef_ram`` write clock)
   * - clk_cfg
     - TT
     - 145.6 ps
     - 152.1 ps
     - 155.7 ps
     - 115.9 ps
   * - clk_cfg
     - FF
     - 105.4 ps
     - 112.8 ps
     - 116.4 ps
     - 84.6 ps

A chip that carries both grades on one clk_core tree balances each slot to
its own mean: the grade's is 11.9 ps earlier at SS than release 1.0's.

Scan. Chains 0 and 1 hold 1,367 flops and chains 2 to 6 hold 1,366, all on
clk_core, and chain 7 199 on clk_cfg. Chains 0, 1 and 7 give their data
inverted at ``scan_out``, chains 2 to 6 as shifted in (``make
grade-scan-flush`` on the final netlist): a test program written for
release 1.0's chains does not fit the grade. The 48 spare flops are on no
chain.

Power and margin. On the workload at TT the grade draws 88.1 mW (register
files 44.9 mW), against 76.4 mW. The static drop is 2.34% on VDD and 2.28%
on VSS with the same bump plan, on the files' drop-analysis power scaled
to 1.25 GHz (3.333 and 2.222 mW). Leakage at TT is 0.706 mW before and
0.676 mW after the return to RVT (SS: 1.086 and 0.893 mW); RVT 87.33%,
LVT 8.57%, SLVT 4.10% of the standard cells. The sign-off leaves +13.6 ps
of setup at SS and +8.0 ps of hold at FF in functional mode, and +318.0 ps
of setup in shift mode. On the flow's own extraction the hundred worst
functional setup endpoints at SS lie between +10.0 and +11.0 ps: 31 in
``u_fft``, 29 in ``u_ifft``, 20 in ``u_cmul``, 18 in ``u_td`` and 2 in
``u_sum``. The hundred worst hold endpoints at FF lie between +9.0 and
+14.0 ps, 44 of them in ``u_fft`` and 28 in ``u_ifft`` (``make
grade-margin``). A later change to the grade starts with less hold margin
than one to release 1.0 (+10.6 ps).

Spare cells
===========

The 1.25 GHz grade carries 480 spare cells for metal-only changes, in 24
clusters of 20 RVT cells: four ``INVx2``, four ``NAND2x1``, four
``NOR2x1``, three ``AO22x1``, three ``BUFx2`` and two ``SDFHx1``. The kit
has no 2:1 multiplexer: an ``AO22x1`` with a spare inverter on the select
makes one. Releases 1.0 and 1.1 have none.

Eight clusters lie over each transform (``fft0`` to ``fft7`` in the west
half, ``ifft0`` to ``ifft7`` in the east), three in the edge-tap FIR
(``td0`` to ``td2``), three along the multiplier at the north centre
(``cmul0`` to ``cmul2``), and one each by the summer (``sum0``) and the
output reorder (``oro0``). ``checks/spares.py`` lists every cluster with
its place and counts the cells (``build/cde_slice_1g25/reports/
spares.txt``); a cell is named ``spare_<cluster>_<n>`` and its tie cells
``sparetie_<cluster>_<n>``.

Every input, a spare flop's ``CLK``, ``SE`` and ``SI`` among them, is tied
low through six ``TIELOx1`` cells a cluster, eight inputs at most a tie;
every output is free. No spare switches, and the spare flops take no clock
and join no chain. A metal-only change uses them so:

- take cells from the cluster nearest the logic that changes, and leave
  their places as they are;
- cut each input that the change uses from its tie net and connect it to
  its new net; connect the output to its loads in place of their old
  driver. A tie cell that keeps no load may stay;
- a spare flop that becomes a register has its ``CLK`` cut from the tie and
  joined to the nearest leaf net of its clock, of the same gated branch as
  its neighbours. Its arrival, skew and hold were not budgeted: time it at
  SS and FF, and where hold fails add delay with spare ``BUFx2`` cells. It
  stays off the chains (``SE`` and ``SI`` tied) unless the change restitches
  one and runs the scan flush again;
- destroy the wires of the touched nets alone, route them incrementally
  (global route, then detailed route), and sign off with the placement held
  by the sign-off's ``[frozen]`` table: no cell added, removed or moved;
- count the spares used, so the next change knows what remains.

The spares and their ties raise the cell count by 624 (1.2%), the RVT
share by 0.15 points and leakage at TT by under 0.001 mW (estimate). Counted on release 1.0's
48,010 placed cells they are 1%; of the grade's 52,765 they are 0.91%.

Release 2.1: ERR_SAT in metal
=============================

Release 2.1 is release 2.0 with ``STATUS`` bit 8, ``ERR_SAT``, cleared by
``ERR_CLEAR`` bit 8, and ``ID`` revision 2 (interface, Output saturation).
It is a metal-only change on release 2.0's final layout: the cells, their
places and the fill are those of release 2.0, so the masks below metal 1
are reused. Its boundary (die, pins, pin order) and its timing models'
ports are release 2.0's.

Masks. The change's nets are routed on metal 2 to 4 with pin access on
metal 1; the detailed router moved three neighbouring nets and one touched
net onto metal 5 to 7 at five places (run record 16). The masks that change
are metal 1 to 7 and vias 1 to 6 (``V1`` to ``V6``). Vias 7 and 8, metals 8
and 9 (the supply straps) and every layer below metal 1 are release 2.0's.

Spare cells used. 71 of the 480: 7 ``SDFHx1``, 14 ``AO22x1``, 17 to 19
``NAND2x1``, 20 to 23 ``NOR2x1`` and 9 to 10 ``INVx2`` by the drawn change
(``build/cde_slice_1g25_eco2/reports/assign.txt`` gives each gate's spare
and cluster; ``checks/spares.py --used`` lists the used spares apart), and
no ``BUFx2``. 409 remain for a later change. Tie cells that keep no load
stay in place.

Registers. ``u_sum.block_sat``, ``u_oro.pend_sat`` and ``u_oro.read_sat``
and ``u_ctrl.core_err[2]`` on leaf nets of clk_core, and the two stages of
``ERR_SAT``'s synchronizer and ``u_cfg.err_clr_mask[2]`` on leaf nets of
clk_cfg, each the nearest leaf that clocks registers alone. The
configuration's crossings name them by their spare instances.

Scan. The 7 flops stay off every chain, with ``SE`` and ``SI`` on their
tie cells; the chains, their lengths and inversions are release 2.0's
(``checks/scan_chains.py --used``, the scan flush with ``SCAN_USED``). The
scan test therefore neither loads nor observes them: stuck-at faults in the
7 flops and in the 64 gates of the change (the saturation OR of
``u_sum``, the flag's path in ``u_oro``, the sticky bit in ``u_ctrl``, the
synchronizer, the ``STATUS`` and ``ID`` read terms and the clear logic in
``u_cfg``) are reached only where they reach a scanned register: the
``STATUS``, ``ID``, clear and acknowledge registers of ``u_cfg`` that the
change rewired capture the read and clear terms, while the saturation OR,
``block_sat``, ``pend_sat``, ``read_sat``, ``core_err[2]`` and the
synchronizer are covered by the functional test alone (the patched bench's
``err_sat`` run).

Timing. The port budgets, clocks and constraints are release 2.0's. The
change's longest path, a kept sample's over-range net through the
saturation OR into ``pend_sat``, ends within a few ps of the period at SS
(run record 16 gives the sign-off's figure); ``out_valid``'s output slack
falls because the event reads the net that drives its port buffer.

Release 2.2: gated register-file clocks
=======================================

Release 2.2 is release 2.1's function at 1.25 GHz, ``ERR_SAT`` included,
with ``ID`` revision 3 (interface, Registers) and the handshake rule of
its requests. Its ports, pin shapes, pin
order, die and register-file places are release 2.0's, so it drops into
the same slot as releases 2.0 and 2.1. Its layout is new: every mask
changes.

Clocks. Each register file's read and write clock passes its own
``ICGx1`` (``cde_icg``) with the port's ``ren`` or ``wen`` as enable and
``scan_en`` as ``SE``, and the gate drives the pin's buffer. A port that
is not accessed sees no edge; in shift every gate is open. clk_core's
spread over every sink, the ten register-file pins included, is 24.4 ps
at SS (``checks/clock_tree.tcl``, run record 19); clk_core's insertion
at SS is 310.3 to 334.6 ps, against release 2.1's 307.0 to 336.3 ps.
clk_cfg's insertion at SS is 187.2 to 258.8 ps: its registers from 247.2
ps, and ``u_coef_ram``'s gated write pin, fed from the tree's root, at
187.2 ps, a spread of 71.6 ps. At TT and FF clk_core's insertion is 219.2
to 234.9 ps and 166.4 to 182.7 ps, clk_cfg's 125.0 to 179.1 ps and 90.7 to
134.1 ps.

Handshakes. The swap, restore and clear requests follow the rule of the
specification (Pages and the swap), which needs clk_cfg's period above
five clk_core periods (4.0 ns at 800 ps). The first swap or clear after a
reset of clk_cfg alone waits for clk_core when the stopped core still held
the request before it (interface, Requests that meet).

Read data. A register file's ``rdata`` holds the last word read in every
cycle without a read, in the memory model. The Liberty models do not state
it (one arc from the read clock, no condition on ``ren_in``). No unit uses
a word outside the cycle after its own read (specification, Power
(release 2.2)).

Power. 74.79 mW on the workload at TT, against release 2.1's 88.12 mW:
standard cells 42.53 against 43.24, the register files' Liberty power
18.93 against 31.56, the drop-analysis power 13.33 as before. Every figure
is an estimate on the register files' abstract Liberty models (run record
18).

Scan. The chains, their lengths and inversions are made afresh for the
new layout (``checks/scan_chains.py``). The new gates' own stuck-at faults
(``ENA``, the latch, ``GCLK``, the pin buffer behind each) reach only a
register file, which is on no chain, so the scan test cannot detect them
(design review P-7). A gate stuck closed shows in the function: the
register file's port then writes or reads nothing.

Hand-off. ``make lp-handoff`` gathers the views in
``build/cde_slice_1g25_lp/handoff`` with its ``MANIFEST``: GDS, LEF,
netlist, Liberty and SPEF at SS and FF, SDCs by mode and corner, the Vt
mix, the leakage, and the power report at TT by group and unit.

Not analysed
============

The sign-off and the project's own checks leave these out:

- crosstalk (signal-integrity) delay and noise, since no timer here models
  coupling and the kit's libraries carry no noise data;
- current density (electromigration), since the kit gives no current
  limits. The largest strap current was recorded in run record 07;
- dynamic voltage drop, since only the static drop is analysed;
- the drop with any feed points other than those listed above;
- timing, power and the drop with register-file views at SS and FF, since
  the kit has typical views only; those figures are estimates;
- DRC over the whole of release 1.0's layout. The sign-off judges 36 of
  its 180 windows a run. Twenty-seven draws on that layout passed and
  covered 168 windows together, so 12 were never checked. Release 1.1's
  layout, the one handed off, passed in all 180 windows over 81 draws
  (run record 14). Release 2.0's layout passed in all 180 over 40 draws,
  release 2.1's in all 180 over 18 draws (run record 16), and release
  2.2's in all 180 over 19 draws (run record 17);
- metal fill and density, and timing with fill;
- stuck-at test coverage, since no ATPG was run. Only the chains' shift
  is simulated;
- timed gate-level simulation: the netlist simulations run without delays;
- a full proof in the sign-off's own comparison of RTL and netlist, where
  1,663 of 30,251 compare points rest on 20,000 random cycles. The
  project's equivalence proof covers the whole netlist.

Hand-off views
==============

``make handoff`` gathers the views of the 1.25 GHz grade's final layout
(release 2.0) in ``build/cde_slice_1g25/handoff`` with a ``MANIFEST`` of
each file's SHA-256 and the commit that built them. ``make handoff-eco``
gathers release 1.1's, the ECO's, in ``build/cde_slice_eco1/handoff``, and
``make handoff-release`` release 1.0's in ``build/cde_slice/handoff``. The
files are the same for all three, except that release 1.1's leakage file
gives release 1.0's and release 1.1's final layouts, at TT and SS. The
grade's views are timed with clk_core at 800 ps.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``cde_slice.gds``
     - layout, with the register files as empty cells of their names
   * - ``cde_slice.lef``
     - abstract: die, pins, obstructions, supply straps on M9
   * - ``cde_slice.v``
     - final netlist
   * - ``cde_slice_SS.lib``, ``cde_slice_FF.lib``
     - timing models at SS and FF, each written in a session of its own
   * - ``cde_slice_SS.spef``, ``cde_slice_FF.spef``
     - extracted parasitics (the kit has one set of extraction rules)
   * - ``cde_slice_func_SS.sdc``, ``cde_slice_func_FF.sdc``,
       ``cde_slice_shift_SS.sdc``, ``cde_slice_shift_FF.sdc``
     - constraints by mode and corner, standing alone
   * - ``cde_slice_vt_mix.txt``
     - threshold mix of the standard cells
   * - ``cde_slice_leakage.txt``
     - leakage at TT and SS before and after the return to RVT

The hand-off SDCs need no other file. Their port delays count from the
clock's edge at the slice's clock port. An input's delay is its budget plus
the clock arrival at the register nearest the mean arrival at that corner
(the late arrival for ``-max``, the early one for ``-min``), and an output's
delay is its budget less that arrival. Each file names that register and
states its arrivals in its first lines. The delays hold only with the
clocks propagated through the slice's own tree. ``make handoff-sdc-qa``
times each file against the project's own constraints on the hand-off
netlist and SPEF, per mode, corner and port group, within 1 ps.

In shift mode OpenSTA, reading the kit's sequential Liberty as it stands,
passes no rising edge through a clock gate whose test enable is held at 1.
In each clock gate of ``asap7sc7p5t_SEQ_*VT_{SS,FF}_nldm_220123.lib``
(``ICGx1_ASAP7_75t_R`` and the others) the arc from ``CLK`` to ``GCLK`` has
an unconditional timing group, which rises and falls, and two fall groups
with a ``when``. OpenSTA turns the unconditional group off wherever the
``when`` of another group is true, and that of the first fall group,
``(ENA) + (!ENA * SE)``, is true once ``scan_en`` holds ``SE`` at 1. A chip
team deletes that one ``when`` line from each clock gate in its own copy of
the sequential Liberty and times shift mode with the copy; the ``sdf_cond``
beside it, which OpenSTA does not read for this, may stay.
``flow/icg_liberty.py`` writes such a copy at run time, and
``make handoff-sdc-qa`` times shift mode with it. With the installed files
9,245 of the 9,716 register clock pins have no clock in shift mode at SS and
at FF, and deleting the ``sdf_cond`` instead leaves the same 9,245 without
one; with the copy all 9,716 have a clock. The project's shift constraints
then give setup +497.2 ps and hold +32.2 ps at SS, and +695.9 ps and
+10.6 ps at FF, against the sign-off's +502.4, +31.8, +698.1 and +10.6 ps on
its own extraction. The shift files handed off with release 1.0 were
written with the installed Liberty, so their arrivals come from the 471
ungated registers. Against the project's constraints with every register
clocked, their port groups lie up to 6.3 ps apart at SS and 3.6 ps at FF,
and their smallest slack is hold at the configuration inputs at FF, +9.9 ps
where the project's constraints give +11.4 ps. make now writes the shift
files with the copy, for release 1.1 and for a rebuild of release 1.0, and
such files agree with the project's constraints within 0.001 ps in every
group. The figures come from ``make handoff-sdc-qa`` on the release 1.0
views, read against the sign-off report of the release run (run record
11); release 1.1's are in run records 12 and 13.

Figures that rest on the register files' typical-only timing views are
estimates.
