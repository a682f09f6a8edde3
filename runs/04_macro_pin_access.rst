===================================================
04: routing, pin access of the 128x64 register file
===================================================

The first detailed route left 315 violations (143 in a fresh check), all on
M4 and M5 along the west pin edge of ``u_hist1_ram`` at x = 99.36 um:

.. code-block:: text

   Short            srcs: net:_1137_ net:VDD   (99.4080, 9.1190) - (99.4330, 9.1210) on Layer M4
   Lef58EolKeepOut  srcs: net:_1168_ net:_1169_ (99.3600, 13.7170) - (99.3600, 13.7390) on Layer M5

An M5 power strap crosses that macro 0.3 um inside its pin edge, so the
macro was moved to x = 97.2 um. The route then left 322 violations in the
same places, and the cause was found in the wires:

.. code-block:: text

   - _1137_ ( u_hist1_ram.u_mem rdata_out[3] ) ...
     + ROUTED M4 ( 97212 9132 ) RECT ( 11 -12 61 12 )
       NEW M4 ( 97212 9132 ) VIA45

The fakeregfile_128x64 LEF has its pins at x = 0 to 0.024 um and its M4
supply bars from x = 0.048 um. With the macro upright at a multiple of
0.048 um, an M5 track (offset 0.012 um) runs through every pin centre; the
router drops a via into the pin, and the via's M4 enclosure reaches the
supply bar. Mirrored, as ``u_hist0_ram``, no M5 track crosses the pins and
they are reached on M4. The 64x64 register file keeps 0.072 um between pins
and bars and routes clean upright.

The floorplan now puts an M5 obstruction, 0.048 um wide, over the pin column
of each fakeregfile_128x64 (``pin_via_keepout_masters`` in
``flow/settings.tcl``), and the macro is back at its planned x = 99.36 um.

.. list-table::
   :header-rows: 1

   * - run
     - router's count
     - fresh check
   * - planned floorplan
     - 315
     - 143
   * - macro moved to x = 97.2 um
     - 322
     - 143
   * - M5 keepout over the pin column
     - 0
     - 0

The route stage fails on any entry of the fresh check; it failed on both
runs above. Global route has no overflow (0 / 0 / 0 in its congestion
table). ``global_route`` was seen to stop with GRT-0116 on a bad input
(M2 to M7 blocked across the die but for a 2 um gap), so a stage that
passes has no overflow. The technology LEF has no antenna rules, so
``check_antennas`` finds nothing and could not be seen to fail.

Congestion
----------

Global route after the fix, from its congestion table:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              469744         50059           10.66%             0 /  0 /  0
   M3              721702        116411           16.13%             0 /  0 /  0
   M4              546539        101878           18.64%             0 /  0 /  0
   M5              556711         39764            7.14%             0 /  0 /  0
   M6              389064         55253           14.20%             0 /  0 /  0
   M7              405319         21223            5.24%             0 /  0 /  0
   Total          3089079        384588           12.45%             0 /  0 /  0

``04_congestion.png`` is the congestion map written by ``make picture``
(``flow/congestion.tcl``) from ``build/cde_slice/5_1_grt.def``, copied here
unchanged. It comes from a global route of the same placement in the
picture tool, not from the router's own. Its table
(``reports/congestion_map.csv``) has no gcell over 100 %, 255 of 52,104 over
90 %, and the fullest at 97 %; the register files themselves show red
because their obstructions fill M1 to M4.
