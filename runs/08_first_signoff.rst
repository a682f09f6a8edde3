==========================================
08: first whole sign-off run
==========================================

``signoff run signoff/cde_slice.toml --record -j 12`` on the routed layout
of commit 3a21491 (``make gds views picture``, 2 min 38 s), 17 min 32 s of
wall time. Every group ran: function, logic, timing in ``func`` and
``shift`` at SS, TT and FF, layout, decks and project.

.. code-block:: text

   PASS  placement 4/4  size 2/2  structure 6/6  design 14/14  grid 7/7
   PASS  macros 11/11  bench 11/11  coverage 3/3  crossings 7/7  equiv 6/6
   PASS  electrical 13/13  parasitics 3/3  corners 11/11  slack 36/36
   PASS  lvs 7/7  power 4/4  constrained 19/19  exceptions 3/3  clocks 16/16
   PASS  sdc 21/21  gatesim 14/14  routing 6/6  drc 3/3  mutants 2/2
   PASS  rtl 7/7  goals 5/5
   FAIL  ir           0 of 2 items passed, 1004 s
         fail drop/VDD: 5.3709 % (at most 3), 37.6 mV at u_iro_ram.u_mem (25.78, 22.56)
         fail drop/VSS: 4.5887 % (at most 3), 32.1 mV at u_hist0_ram.u_mem (73.3, 25.2)
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels, faults, record
   SIGNOFF FAIL cde_slice (not signed off): 27 passed; failed: ir

Figures (``runs/signoff.csv``): setup slack +31.6 ps, hold slack +10.2 ps,
power 76.1 mW at TT on the workload (internal 49.7, switching 13.7,
leakage 0.69, of which the register files 40.5), 41,981 synthesized cells,
cell area 7,581 um2, core 15,808 um2, wire 216,403 um.

.. list-table:: slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +31.6
     - +267.7
     - +326.5
     - +25.9
     - +16.7
     - +10.2
   * - shift
     - +502
     - +629
     - +696
     - +25.9
     - +16.7
     - +10.2

Notes the run printed: the register files' timing and power are estimates
(typical-only views); the mutants check kept its three known survivors
(run record 02); ``rtl`` proved all but 1,651 of 30,251 compare points,
which rest on 20,000 random cycles (the bin multiplier's products); DRC ran
on 36 of the die's 180 windows and judged no marker (20,212 markers lie in
13 rules that stock blocks break too).

The drop
========

The drop at the standard cells is 1.5 to 2% in the north half of the core
and 3 to 3.5% in the south half, where the register files stand; at the
files' supply pins it reaches 4.6 to 5.4%, although a feed point lies 7 um
from the worst one. Most of the drop is therefore in the stack from M9 down
to the files' M4 supply bars and in the south half's straps. The register
files draw 40.5 mW of the 76.1: the sign-off adds the 2 and 3 mW that the
requirements give for each file to the files' own Liberty power (1.345 pJ
on every edge of each clock pin, whether or not the file is accessed). The
requirements' figure alone would be 12 mW. The grid is being strengthened
(run record 07); the two rows stay on the pending list until then.
