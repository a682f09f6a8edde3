=============
Design review
=============

The plan was reviewed before any RTL was written, from the requirements and
the plan alone. Each finding below gives the failing case, its severity, the
fix that the specification now carries, the test or run that covers it and
its state at the commit named in the README. The bench runs named below
are those of the top-level bench (``tb/cde_slice_tb.sv``). A second review of the plan
added R2-1 and R2-2.

Severity: A breaks function or a target, B breaks it in a corner case or
error path, C costs margin or leaves a target unproven.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 26 22 12

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - state
   * - DR-1
     - Block k at cycle 0, block k+1 at cycle 17: commutators on one
       16-cycle phase mishandle the second block.
     - A
     - Free-running 16-cycle frame; ``u_iro`` starts each block at the next
       frame start; ``u_oro`` restores the constant ``LATENCY``.
     - bench run ``gaps`` (gaps of 1 to 15 and 17 or more cycles), latency
       assertion on every block
     - pass: 28 blocks, gaps of 0 to 18, 20, 23, 31 to 33 and 47 cycles
   * - DR-2
     - E = 2, output word 0 needs words 7 and 9; reading the history in
       natural order puts the TD result 16 cycles off the FD result.
     - A
     - Read words 8 - E/2 .. 15, then 0 .. 7 - E/2, rotate words after the
       wrap, hold the first E.
     - bench run ``td_only`` at E = 2 in the sign-off and at E = 4 in the
       project's own run
     - pass at E = 4 and E = 2
   * - DR-3
     - Back-to-back blocks put non-trivial twiddles on three lanes a cycle;
       two multipliers cannot carry them.
     - A
     - Two twiddle stages of three complex multipliers in each transform.
     - unit cell table of the first synthesis; bench run ``workload`` at
       full rate
     - pass: 6 multipliers a transform; workload bit-exact
   * - DR-4
     - Swap requested on an idle link, block 1 ns later tagged with the old
       page, stale status clears the pending swap, the next write lands in
       the page that block reads.
     - A
     - Four-phase swap handshake with the page number; the core tags new
       blocks from the synchronized request and acknowledges after a drain
       time longer than any block's stay before the end of ``u_td``.
     - bench run ``swap``
     - pass
   * - DR-5
     - Valid and page registers behind closed clock gates keep power-up
       values through reset; ``out_valid`` pulses before any input.
     - A
     - Every clock gate enable includes its domain's synchronized reset.
     - gate simulation from random starts; bench assertion that outputs are
       0 and known from reset until the first block
     - pass: gate simulation from 4 starts on both netlists
   * - DR-6
     - A reset shorter than a clk_cfg cycle reaches the core alone; the
       copies of the page disagree.
     - B
     - ``u_cfg`` alone owns page and page-valid; minimum reset 20 ns with
       both clocks running; the one-clock case is specified.
     - bench run ``reset``
     - pass
   * - DR-7
     - A one-cycle error strobe sampled by the 5 ns clock is missed about
       82% of the time.
     - B
     - Sticky bits held in clk_core, crossing as levels.
     - bench run ``errors``
     - pass
   * - DR-8
     - Bins 0 to 31 written, then a swap: bins 32 to 63 use power-up
       content.
     - B
     - A written bit per bin and tap; a swap with any bit clear is refused.
     - bench run ``swap``; gate simulation from random memory content
     - pass
   * - DR-9
     - A stage of 740 ps of logic misses by 36 ps with LVT flops.
     - C
     - About 705 ps of logic per stage with LVT flops.
     - placed timing at SS with the flop Vt reported
     - pass: +47.7 ps placed, flops 94% RVT
   * - DR-10
     - The -44 ps trial bar holds at 36% SLVT, leaving no slack for the
       later return to RVT.
     - C
     - The bar holds only with SLVT at or under 35% in the same netlist.
     - trial report: slack and Vt shares side by side
     - pass: +47.7 ps at 9.4% SLVT
   * - DR-11
     - Chain 7 holds only the clk_cfg flops, so 8 chains within 5% is
       impossible.
     - C
     - Chains 0 to 6 within 5%; chain 7 at its own length.
     - the project's chain check; chain flush in simulation
     - pass: 1,360 x 7 within 0.0%, chain 7 191
   * - DR-12
     - 186 x 85 um with no margin gives 54.2% utilization, 59% with a 2 um
       margin.
     - C
     - Core sized at 53% with taps counted; the margin lies outside.
     - the project's utilization check at the floorplan
     - pass: 53.0% at the floorplan
   * - R2-1
     - Constant 127+127j input, 45-degree unit-gain coefficient 91+91j:
       a 10-bit intermediate of 722 wraps to -302 and the output turns
       negative.
     - A
     - Every requantization adds half an LSB, truncates and saturates, in
       the RTL and the model (specification, Arithmetic).
     - bench run ``saturate``; model self-test of the same case
     - pass: output positive (saturated), never wrapped
   * - R2-2
     - A clear held as a level for 11 to 19 core cycles erases a block
       abort that arrives meanwhile.
     - B
     - The clear is a four-phase handshake; the core clears once on the
       synchronized request's rising edge, a simultaneous error wins.
     - bench run ``errors``; unit bench of ``u_cfg`` and ``u_ctrl``
     - pass

Hand-off review
===============

The landed layout, constraints and records were reviewed again before the
hand-off, against the frozen outline. Each finding below was given a
failing case and a covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 26 22 12

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - state
   * - H-1
     - The specification's limits changed at RTL freeze (frozen die area of
       at most 17,000 um2, cell ceiling 84,000), so the project's copy
       differed and the lock check failed.
     - C
     - Limits copied again. The specification and the README say that
       52,000 cells was an early estimate and that the full design at
       E = 4 is about 42,000 cells, with nothing padded or cut.
     - sign-off lock and goals (die 16,998.7 um2)
     - pass
   * - H-2
     - Mutants 93 and 103 hold the clock-gate enable of ``u_td``'s pipeline
       at 1. Every output stays bit-exact, so no test failed, yet the gate
       never closes.
     - C
     - The specification states each gate's rule. A bind into the gate
       cell cannot go into the sign-off's bench, which refuses it as
       reaching inside the design, so the project's clock-gating run holds
       every gate to its rule in each cycle. The design and the draw are
       unchanged. Survivor 8 stays, proved equivalent.
     - ``make test-gating`` (14 runs); faults ``gating_td_valid_stuck``
       and ``gating_td_product_stuck``
     - pass: both mutants fail the gating run; the sign-off still lists
       them as survivors (29 of 30, 18 of 20)
   * - H-3
     - The bad-input tests of the project's own checks were run by hand, so
       a check that stops being able to fail would go unseen.
     - C
     - Each becomes a sign-off fault (``tests/faults/``): utilization,
       floorplan and pin sides, scan chain lengths, scan flush and the
       four-state reset check in every run; equivalence, Vt shares, clock
       skew, a layout with no clock tree, a signal wire on M8, the views
       check and the hand-off SDC check at a release.
     - sign-off faults
     - pass: 7 of 7 in a whole run, 15 of 15 at the release (run record 11)
   * - H-4
     - Run record 07 addressed a section to a role outside the design and
       left a reading of the limits open.
     - C
     - Rewritten as a plain note: the drop is judged on the register
       files' Liberty power plus the specification's 2 and 3 mW (40.5 mW
       where those figures alone give 12 mW), and meets 3% on it. Every
       document and record was read once for the same fault.
     - reading of ``doc/`` and ``runs/``
     - pass
   * - H-5
     - Setup at SS ends at +13.9 ps after the return to RVT, so a later
       ECO starts with no slack on the worst paths.
     - C
     - No design change. The README and the integration notes give the
       margin per mode, the units of the hundred worst endpoints and how
       the recovery's margin is set.
     - ``make margin``; sign-off slack
     - pass (documented)
   * - H-6
     - Crosstalk, current density, dynamic drop and the assumed feed
       points were not listed as unanalysed.
     - C
     - One list, "Not analysed", in the README and the integration notes;
       the feed points are stated as a requirement on the chip.
     - reading of the README and integration notes
     - pass
   * - H-7
     - The hand-off SDCs sourced the sign-off's own Tcl file, so another
       timer failed at the first line.
     - B
     - One stand-alone SDC per mode and corner, with port delays as
       numbers: budget plus (inputs) or less (outputs) the clock arrival
       of the reference register at that corner (``flow/handoff_sdc.tcl``).
     - ``make handoff-sdc-qa``: worst setup and hold per mode, corner and
       port group equal the project's within 1 ps; fault
       ``handoff_sdc_input_budget``
     - pass
   * - H-8
     - The Liberty models and the LEF were written unchecked. The check
       then found that ``scan_en`` had no arc (the models were written
       with it held at 0) and that the SS model gave clk_core a minimum
       period of 894.5 ps, from one twiddle path that the layout's timer
       put 15.7 ps behind the sign-off's timer under that case analysis.
     - B
     - Models written with ``scan_en`` free: they carry its arcs, every
       other arc moves by 0.008 ps or less, and the SS minimum period is
       878.9 ps. ``checks/views.py`` holds ports, directions, arcs, the
       die and the pin plan.
     - ``make views-qa``; faults ``views_pin_on_north_edge`` and
       ``views_arc_deleted``
     - pass
   * - H-9
     - The integration notes left the clock insertion delay to the README
       and said nothing of the feed points.
     - C
     - The notes give insertion delays at SS, TT and FF, the feed points
       as a requirement, power, leakage, the Vt mix, the scan protocol,
       the reset sequence and what was not analysed.
     - ``checks/clock_tree.tcl`` at each corner; ``make leakage``
     - pass
   * - H-10
     - The specification stood in ``spec/``, away from the other hand-off
       documents.
     - C
     - Moved to ``doc/cde_slice.rst``; README, design.json and references
       follow.
     - sign-off design (reads the specification's path)
     - pass
   * - H-11
     - No release had been declared.
     - C
     - ``make handoff`` gathers every view with a manifest of checksums
       and the commit; release 1.0 in the README and ``doc/release.rst``.
     - ``signoff run --release``; ``make handoff`` from a clean checkout
     - pass: release 1.0 at commit 6ed6760 (run record 11)

Release 1.1 review
==================

The change of release 1.1, the restore of the core's page after a reset of
clk_core alone, was reviewed from the requirements and the changed
specification alone, before its patch was written. Each finding was given a
failing case, a fix in the specification or the patch, and a covering bench
case in the patched bench (runs ``restore``, ``restore_meet`` and
``restore_flow``). E-8 and E-9 were found by the bench itself.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 26 22 12

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - state
   * - E-1
     - A restore is up and a swap waits behind it. A second clk_core reset
       while the restore's acknowledge is up makes the core load the page
       again, and the swap's request then rises during the core's drain. If
       the core kept its drain count, the acknowledge would come early and
       release a page that blocks still read.
     - B
     - The specification states that ``u_ctrl`` loads the tag and taps and
       restarts its drain on every rise, and acknowledges only after a whole
       ``T_DRAIN`` since the last rise (as the 1.0 RTL does), and that the
       request's page is held until the next request starts (E-9).
     - run ``restore_meet``: second reset swept around the acknowledge
       with a swap queued, then the old page rewritten
     - pass
   * - E-2
     - A reset of clk_core alone breaks the 20 ns rule of ``rst_n``, so the
       ports did not define it, and a pulse with a clk_cfg edge inside it
       resets both domains by phase.
     - B
     - The interface defines three kinds of pulse: both domains, clk_core
       alone (at least two clk_core periods, no clk_cfg edge within 50 ps,
       or clk_cfg stopped) and any other, for which no bound holds.
     - runs ``restore``, ``restore_meet`` and ``reset``: every core-only
       pulse lies between two clk_cfg edges
     - pass
   * - E-3
     - A core reset after the core's acknowledge of a host swap, while
       ``u_cfg`` completes it, leaves the core without the new page. The
       interface said that no restore is made while a swap is pending.
     - B
     - The row of the interface says that a restore of the new page
       follows a reset after the acknowledge, and that a reset before it
       makes the core take the request again.
     - run ``restore``: reset in the swap's drain (no restore) and after
       its acknowledge (restore of the new page)
     - pass
   * - E-4
     - A ``CTRL`` swap taken as the restore starts: the specification gave
       the swap precedence while the interface sent it after the restore.
     - C
     - One rule in both: a swap taken before the restore's request starts
       goes in its place; one taken later follows the restore's
       acknowledge. Writes are refused from the ``CTRL`` write on.
     - run ``restore_meet``: ``CTRL`` at clk_cfg edges 1 to 6 after the
       reset
     - pass
   * - E-5
     - The times of ``STATUS`` bit 3 counted from inside the design and were
       one edge short.
     - C
     - Both edges stated at the ports: set in a read at or after the sixth
       clk_cfg edge after ``rst_n`` falls; clear by the 48th clk_core edge
       after it rises plus 161 clk_core and six clk_cfg periods.
     - runs ``restore`` and ``restore_meet``: bit 3 read at those edges
     - pass
   * - E-6
     - The 48-edge bound left out the crossings' budgets of one clk_core
       period each.
     - C
     - Restated with the budgets: 6 x 5 ns + 10 x 0.889 ns = 38.9 ns,
       within 44 periods, four to spare.
     - run ``restore``: assertion on every block from the 48th edge;
       the bench fails at a bound of 20
     - pass
   * - E-7
     - clk_core stops with a request between its synchronizer's two flops,
       clk_cfg alone is reset, and clk_core runs again: the core sees a
       rise and loads a page marked valid whose words were never written.
     - B
     - ``swap_valid`` goes with the request, 0 after a reset of clk_cfg until
       the first request, and becomes the core's page-valid bit.
     - run ``restore_meet``: clk_cfg reset swept over 21 stop points of
       clk_core; a copy with ``swap_valid`` held at 1 fails it
     - pass
   * - E-8
     - A reset while output beats flow: ``out_data`` holds a beat for one
       cycle while ``out_valid`` is already low, against the interface
       (zero whenever ``out_valid`` is low). Release 1.0 has the fault.
     - C
     - ``u_oro`` clears ``out_data`` from the first edge of a reset.
     - run ``restore_flow``: resets while beats flow, ``out_data`` checked
       in every cycle; it fails on the 1.0 RTL
     - pass
   * - E-9
     - A swap's acknowledge is seen, ``u_cfg`` makes the inactive page
       active and drops ``swap_req`` at the same edge, and a core that
       leaves a short reset just then still sees the request high. The page
       it carried, the inactive one, had just flipped, so the core loaded
       the old page as valid, and the host's next writes went into the
       page that its blocks read.
     - B
     - The request's page is a register, chosen when the request starts
       and held until the next one starts (``request_page``); the
       acknowledge makes it active if it is not.
     - run ``restore``: core-only reset swept over the swap's acknowledge
       with a 1.9 ns pulse; it failed at 32 edges before the fix
     - pass

Release 1.1 with metastable synchronizers
=========================================

The benches run at zero delay, so every crossing takes exactly two edges.
``make test-meta`` runs them again with each synchronizer's first stage
settling to the old value at random where its input has just changed
(``tests/meta``), so that a crossing takes two or three edges and the clock
phases at which requests meet move. The reset synchronizers keep two edges
in one pass and take three in another. E-10 to E-14 were found so. Release
1.1's bench then also ran clk_cfg up to 0.5% fast and at a phase set by the
seed, so that its edges drift over clk_core's during a run, and 480 runs on
24 seeds passed with no new finding (run record 14).

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 26 22 12

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - state
   * - E-10
     - A second clk_core reset falls after the core's acknowledge of a
       restore, before ``u_cfg`` takes it. ``u_cfg`` still takes it and
       ends the restore. Where ``swap_req`` fell before the core left reset,
       the core had no page, and bit 3 fell for a clk_cfg cycle until the
       new restore set it (``restore pending`` fell and rose again within
       three cycles 33 times in 72 runs of ``restore``, ``restore_meet``
       and ``restore_flow``, by a monitor in a scratch copy). Where the core
       took the page again from the request still up, bit 3 fell before the
       sixth clk_cfg edge or a drain, against the interface. Blocks stayed
       bit-exact in every run.
     - C
     - Bit 3 also shows a loss that is seen and not yet taken up
       (``restore_shown`` in ``u_cfg``), so it stays set between the two
       restores. The specification states the race, both outcomes and the
       bound; the bench takes a fall of bit 3 from the sixth clk_cfg edge
       after such a second reset as the core holding the page, and then
       judges blocks with it.
     - ``make test-meta``: ``restore_meet`` and ``restore_flow`` failed on 9
       of 24 seeds before the fix
     - pass
   * - E-11
     - The bench's lower bound on the completion of a swap that a reset
       met counts 161 clk_core periods of 888.889 ps, but its clock runs at
       888 ps (the half period rounded to the picosecond), 0.14 ns less. A
       run read the swap complete 0.1 ns before the bound.
     - C
     - The bench reckons every bound in the period that it runs.
     - ``make test-meta``: ``restore`` failed on 6 of 24 seeds before
     - pass
   * - E-12
     - The bench's sweep of a reset over a swap's acknowledge counted a hit
       only where a restore followed. Where the core took the page again
       from the request still up, the reset met the window uncounted, and
       one run had no hit at all.
     - C
     - A hit is a reset that falls while the swap reads pending, after the
       acknowledge: a restore follows, or the swap reads complete sooner
       than a drain after ``rst_n`` fell. A third pass of the sweep falls
       2.5 ns later, with the 1.9 ns pulse.
     - ``make test-meta``: ``restore``, seed 6
     - pass
   * - E-13
     - With a reset synchronizer at three edges, the block and the write
       that the benches send in the first cycle after a reset come one edge
       before the domain leaves reset. The interface takes them only from
       the fourth edge, so the block is not seen and its beats set
       ``ERR_STRAY``, which the benches do not expect.
     - C
     - Release 1.1's bench takes ``+reset_edges=3`` and waits for the third
       edge. Release 1.0's bench is locked, so its runs keep the reset
       synchronizers at two edges.
     - ``make test-meta`` (``eco-reset``); ``make
       test-meta-release-reset`` fails in run ``reset`` on 9 of 16 seeds
     - pass (1.1); open for the 1.0 bench, listed
   * - E-14
     - A reset of clk_core alone that cuts a block: the cut raises
       ``ERR_ABORT`` in the cycles before the core's reset takes effect, the
       reset clears it, but the pulse crosses to clk_cfg and a ``STATUS``
       read just after shows it, while the interface said that the reset
       clears it. The 1.0 RTL behaves the same.
     - C
     - The interface and the specification state that reads taken before
       the sixth rising clk_cfg edge after ``rst_n`` falls may show
       ``ERR_ABORT`` or ``ERR_STRAY`` of a cut block; release 1.1's bench
       allows them there.
     - ``make test-meta`` (``eco-reset``): ``restore`` failed on seed 1 of 16
       before
     - pass (1.1); not seen in the 1.0 bench's runs

Hand-off finding on release 1.0
===============================

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 26 22 12

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - state
   * - F-1
     - In shift mode OpenSTA with the kit's Liberty leaves 9,245 of the
       9,716 register clock pins without a clock, so a chip team timing
       the hand-off in shift mode sees 471 registers. The clock gates'
       first fall arc from CLK to GCLK has the condition
       ``(ENA) + (!ENA * SE)``, true with ``SE`` held at 1, and OpenSTA then
       drops the unconditional arc, the only one that rises.
     - C
     - The integration notes give the cause and the change to a chip
       team's copy of the library (that ``when`` deleted). The hand-off SDCs
       in shift mode are written, and checked, with such a copy, made at
       run time by ``flow/icg_liberty.py``; every register is timed and the
       worst shift slack is held to the sign-off's.
     - ``make handoff-sdc-qa``: no register clock pin without a clock in
       shift mode at SS and FF; with the installed Liberty the check fails
       (471 of 9,716)
     - pass

1.25 GHz grade review
=====================

The grade's budgets (specification, 1.25 GHz grade) were reviewed before its
first placement from the requirements and the specification alone. The
review recomputed the budgets at 800 ps and worked the port paths, the
crossings, the multipliers under the SLVT cap, the register files, hold at
FF, the clock tree, the drop and the outline. It found no case that fails a
target by the plan's own figures, and nine budgets that were wrong, missing
or without margin. Each was given a run or a test on the grade's layout
(run record 15).

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 26 22 12

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - state
   * - G-1
     - The restore's load comes at most 6 x 5 ns + 10 x 0.8 ns = 38.0 ns
       after ``rst_n`` rises, 47.5 periods. If ``rst_n`` rises just before
       a clk_core edge, the load can fall on the 48th edge itself, so the
       promise for blocks sampled from the 48th edge holds with no edge to
       spare (four at 1.125 GHz), and a zero-delay bench cannot show the
       crossings' own budgets.
     - C
     - The specification shows that the load comes at or before the 48th
       edge, and that ``u_in`` takes the tag one edge after it samples
       ``in_sob`` (stage 2), so a block sampled at the load's edge has the
       new page. The interface's bound of 48 edges stands for both grades.
     - The sign-off's bench at 0.8 ns (``restore``, ``restore_meet``,
       ``restore_flow``); ``make test-meta-grade``: the bench at 800 ps with
       metastable synchronizers and clk_cfg drifting, 60 runs. The crossings'
       wire budgets are argued, not simulated.
     - pass
   * - G-2
     - The project's clock check holds every sink to 5% of the period,
       40.0 ps at 800 ps, where release 1.0 measured 39.9 ps and release
       1.1 40.0 ps. The grade's first layout measured 41.6 ps: registers
       over 38.8 ps, ``u_td``'s held window words 33 ps past the mean behind
       their gate, and ``u_iro_ram`` early.
     - B
     - The grade's tree builder holds register clock pins to 30 ps of slew
       (``grade/1g25/flow_settings.tcl``); the slew at a register fell from
       37.5 to 24.1 ps and the spread over every sink to 29.2 ps.
     - ``checks/clock_tree.tcl`` on the grade's final layout
     - pass
   * - G-3
     - The ``out_*`` margin at 800 ps was quoted from release 1.0's slack at
       TT (+249.3 ps, so +160 ps). At SS the same path arrives about 100 ps
       later, so the margin is nearer +45 to +61 ps.
     - C
     - The specification takes the port slacks from the grade's sign-off
       at SS.
     - The sign-off's slack at SS on the final layout: ``out_*`` +77.3 ps
       (+87.8 ps on the first layout), ``in_*`` met
     - pass
   * - G-4
     - Butterflies, sums, saturations, bin products and clock-gate enables
       were budgeted from release 1.0's placed slacks. Routing took 14 to
       17 ps from the product stages, so a stage with +52 ps placed could
       miss by over 50 ps routed at 800 ps.
     - C
     - The grade's placed and routed worst paths by class are recorded
       (run record 15); no class is planned RVT-only.
     - The flow's timing at each stage and the sign-off's setup at SS
     - pass
   * - G-5
     - The multipliers' fit assumed all-RVT cones. Release 1.0's routed
       netlist already had 8.5% SLVT and 17.6% LVT, so the margin from
       more LVT is about 24 ps, not a factor of three.
     - C
     - The specification gives the smaller margin. The grade's Vt shares at
       placement, routing and the end are recorded.
     - The grade's Vt mix reports (placed, routed, final)
     - pass
   * - G-6
     - In the same outline the grade starts above the requirements' 53%
       (55 to 58% planned), and a routed 62 to 63% would meet the
       placement's target density; congestion over ``u_hist0_ram`` scales
       toward 98%.
     - C
     - The specification states the start as a consequence of the fixed
       outline, and the grade's own window (53 to 62%) is checked at the
       floorplan. The global route must not overflow.
     - ``checks/utilization.py`` with the grade's window; the global
       route's overflow and the congestion map (run record 15)
     - pass
   * - G-7
     - 48 spare scan flops with their clocks tied lie on no chain, against
       full scan, and are unclocked endpoints and extra state for the
       equivalence checks; 624 RVT spare and tie cells raise the RVT share.
     - C
     - Spare cells are named ``spare_*``; the project's chain checks list
       spare flops apart and fail on any other flop off a chain; the Vt mix
       is reported with them, and the integration notes say how a
       metal-only change takes them onto the tree.
     - ``checks/spares.py``, ``checks/scan_chains.py`` and the scan flush
       on the final layout; the sign-off's structure, constrained and equiv
       checks
     - pass
   * - G-8
     - The register-to-register table leaves out clock skew; a launch
       clocked 40 ps after its capture cuts a stage from 599 to 561 ps.
     - C
     - The specification states that the table assumes no skew; the routed
       slacks that set "to gain" include it.
     - None beyond the sign-off's setup at SS
     - pass
   * - G-9
     - The hold estimates leave out skew: with about 21 ps of spread at FF
       an LVT flop driving a flop falls to about -10 ps, and the hold
       buffers that follow are not counted in the utilization.
     - C
     - The hold buffers of the grade's repair are counted (run record 15).
     - The sign-off's hold at FF
     - pass

Release 2.1 review
==================

The change of release 2.1, ``ERR_SAT`` in metal on release 2.0's layout
(specification, Output saturation flag), was reviewed from the
requirements, the interface, the specification's section on the change and
the RTL patch, starting before the ECO stage was written; the stage was
drawn while the review ran, so its last findings read the drawn layout as
well. The review ran release 2.0's and the patched bench with an
independent checker bound in, a full-range screen of the drawn change
against the patched synthesis, timing on both layouts at SS and FF, and the
project's clock and scan-chain checks. Each finding is entered with its fix
and the run that covers it (run record 16). Severity as above; "-" marks a
point that was checked and holds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 26 22 12

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - state
   * - M-1
     - A spare NAND2 on the ``cfg_wdata[8]`` port net, beside its input
       buffer: the sign-off lists the port under ``port_buffers``. The
       change's DEF reader took wire coordinates for pins, so ``port:``
       never resolved behind the buffer.
     - A
     - The tap reads ``net3555``, behind the buffer; a net that only gains a
       pin keeps its wires and gains a branch on M1 to M4; the reader stops
       at the wiring; ``flow/eco2/assign.py`` fails on a gate on a port net.
     - sign-off ``electrical``, item ``port_buffers``
     - pass (run record 16)
   * - M-2
     - ``checks/scan_chains.py`` fails on the ECO: 7 clocked spare flops on
       no chain (it exempted spare flops with a tied clock only).
     - B
     - The 7 flops stay off every chain, named by the change
       (``--used``, ``SCAN_USED`` for the scan flush); the integration notes
       give the faults that the scan test cannot reach.
     - ``checks/scan_chains.py --used``, the scan flush on ``eco_final.v``
     - pass (run record 16)
   * - M-3
     - The plan's budget, at most five gates and 60 to 120 ps, does not
       hold: the path into ``pend_sat`` has 7 spare gates after the
       saturation logic; with ``pend_sat`` 50 um from ``s_bo`` setup missed
       by 9.7 to 12.9 ps (the ECO's own first layout by 42 ps).
     - C
     - Gates of the late path pinned to clusters (``at=`` in the change),
       lane 3 at the tree's last gate; the measured budget in the
       specification.
     - sign-off ``slack`` at SS on the ECO's layout
     - pass (run record 16)
   * - M-4
     - The clock leaf choice took any ``clknet_leaf`` with a ``CLK`` pin, a
       clock gate's too: in one draw the synchronizer sat at 166 ps against
       218 to 226 ps for the clk_cfg registers, and an earlier draw would
       have put clk_core's spread at 113 to 158 ps against 40 ps.
     - C
     - Only leaves whose loads are all registers are taken.
     - ``checks/clock_tree.tcl`` and sign-off ``clocks`` on the ECO
     - pass (run record 16)
   * - M-5
     - A tap on ``net3711``, the driver of the ``out_valid`` port, cut its
       output slack at SS from +146.4 to +74.7 ps.
     - C
     - The event reads the register's QN net ``u_oro._0460_``, which keeps
       its wires and gains a branch.
     - sign-off port budgets and ``slack``
     - pass (run record 16)
   * - M-6
     - The tap search and the screen drew every sum within -200 to 200, so
       upper sum bits followed the sign and a partial net (``u_sum._0208_``)
       passed for the whole condition.
     - C
     - Half of the sums are drawn over their full 14 bits in both scripts.
     - ``flow/eco2/check.py`` on the drawn change; equivalence is the proof
     - pass (run record 16)
   * - M-7
     - The plan's counts and places (about 45 gates, clock wires within
       10 um) differ from the drawn change; that existing nets are routed
       again is not said.
     - C
     - The specification and run record 16 give the drawn figures.
     - none beyond the documents
     - done
   * - M-8
     - Documents: "44 samples" is 48 - E; the mask is three bits, not two;
       the synchronizer table lacks ``ERR_SAT``; the ``ID`` sentence lacks
       revision 2.
     - C
     - The interface and the specification corrected.
     - none beyond the documents
     - done
   * - M-9
     - After a reset of clk_cfg alone, bits 4, 5 and 8 read clear until the
       synchronizer refills (true of bits 4 and 5 since release 1.0); the
       interface does not say so.
     - C
     - One sentence in the interface's Reset section.
     - the patched bench's reset run masks those reads as the interface says
     - done
   * - M-10
     - Does the sample phase fall on the block's last word in every case?
     - \-
     - none: a bound checker saw 8,495 samples over the 11 runs at 0.8 ns,
       none off word 15, no flag or event mismatch over 2,528 flagged
       blocks (dropped, cut, restored, back-to-back and first blocks)
     - the patched bench's runs
     - holds
   * - M-11
     - The clear handshake: event in the clear cycle, a clear of bit 8 alone,
       two clears in a row, ``cfg_ack`` against the cleared level.
     - \-
     - none: the event wins; bit 8 alone loads mask bits 0 and 1 as 0; the
       second request waits for the first acknowledge; the cleared level and
       the acknowledge cross by equal synchronizers within one clk_cfg period
     - the patched bench's clear runs
     - holds
   * - M-12
     - The new crossing: glitch, reset gating, bound.
     - \-
     - none: one gate with one asynchronous input before the first stage, as
       for bits 4 and 5; slack to the 800 ps bound +487.5 and +342.6 ps
     - sign-off ``crossings`` and ``slack``
     - holds
   * - M-13
     - Each reset alone.
     - \-
     - none: ``block_sat``, ``pend_sat`` and ``read_sat`` have no reset and
       none acts after one; the synchronizer and mask bit reset as bits 4
       and 5 do
     - the patched bench's reset runs
     - holds
   * - M-14
     - Spares within reach, wires, hold at FF, masks.
     - \-
     - none: 409 of 480 spares left, every kind free within 25 um of the
       four units; hold on new flops at least +17.9 ps at FF
     - sign-off ``slack`` at FF, ``frozen``
     - holds

Release 2.2 review
==================

The clock gating of the register files in release 2.2 (specification, Power
(release 2.2)) was reviewed before its RTL was written. The review worked
from the requirements, the interface, the specification's sections on the
power, the memories, the pipeline, the reset, scan and clock gating, the
clock trees and the 1.25 GHz grade, release 2.1's RTL, the register-file
models and Liberty, and release 2.1's sign-off database. Four things were
run. The first was release 2.1's RTL and bench with the plan's gates added
in the two wrappers, outside the project. Each file was driven through its
gates, and a second model on the free clocks was compared with it in every
cycle. All seven bench runs were made at 0.8 ns, and one mutant was run. The
second was a timed simulation of the ICG model. The third was a timing run
of the gate at a file pin at SS and FF. The fourth was timing at SS on
release 2.1's layout, with the sign-off's constraints and parasitics. The
power breakdown was recomputed from that sign-off. The rest was reasoned,
and the table says which findings were. Severity is as above, and "-"
marks a point that was checked and holds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 26 22 12

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - state
   * - P-1
     - The plan puts the gate at the pin in place of the pin's buffer, so
       an ICGx1 drives the file's 25 fF clock pin alone. At SS, RVT, it
       takes 194 ps, and its output slew is 385 ps against the kit's
       320 ps. Even SLVT takes 128 ps with 271 ps of slew, over the 227 ps
       that the file's Liberty covers. That is not "one gate's delay". The
       BUFx4f that drives the pin now takes 72 ps. (run: gate on a file
       pin, SS and FF)
     - A
     - The gate stands beside the pin's BUFx4f and drives it. Gate and
       buffer take 95 ps at SS with 76 ps of slew (45 ps and 33 ps at FF).
       The specification's cost in cells and its clocking now say so.
     - sign-off ``electrical`` (slew) and ``slack``;
       ``checks/clock_tree.tcl``
     - pass (run record 17): layout A, the gate alone on the pin, failed
       ``electrical`` with 383 ps of slew; B and C, gate then buffer,
       pass it
   * - P-2
     - Enable setup at SS, 800 ps. On release 2.1's layout the enables
       reach the file pins with +430.7 to +497.4 ps to spare. The
       exception is ``coef_ren``, at +240.9 ps: its path runs from
       ``u_fft.valid_pipe[26]`` through five gates and two of the pin's
       hold buffers, not "at most two gates". The gate is clocked before
       the pin by its own delay and the buffer's, and its setup is 68 ps
       against the pin's 50 ps. With P-1 fixed, that leaves about
       +128 ps on ``coef_ren`` (estimate). With the gate on the pin as
       planned, it leaves about +29 ps. (run: timing on release 2.1's
       layout; reasoned from it)
     - C
     - The gate's enable is taken ahead of the pin's hold buffers, since
       the gate's hold is -32 ps and its clock comes early. The
       specification gives the measured path and the budget.
     - sign-off ``slack`` at SS (clock-gating checks on every new
       ``ENA``)
     - pass (run record 17): each ``ENA`` hangs on the enable's last
       cell, ahead of the pin's buffers, with no hold buffer on these
       nets; ``coef_ren`` at ``ENA`` +199.4 ps at SS, the others +315.8 ps
       or more (``make lp-gate-enables``)
   * - P-3
     - Hold at FF on the new enables.
     - \-
     - none. The gate is clocked about 45 ps before the pin at FF, its
       hold is -20 ps, and the enable's register is clocked at the mean,
       so about 90 ps is left before any wire (reasoned). The file pins
       keep the arrival that their feed point is chosen for.
     - sign-off ``slack`` at FF
     - pass (run record 17): hold at FF +10.0 ps
   * - P-4
     - An access in the cycle after a gate closes and in the cycle it
       opens again. The history read at E + 5 cycles before the IFFT
       output. A ``u_coef_ram`` write on clk_cfg while the core reads.
       Each reset alone and the first access after it.
     - \-
     - none. In all seven runs (workload, gaps, td_only, saturate, swap,
       reset, errors) the bench passed bit-exact with the gates in
       place. Every file's ``rdata`` equalled the free-clock model's in
       every cycle, and every gated edge matched an access. A mutant
       whose history read gate opens a cycle late failed td_only, with
       10 ``rdata`` mismatches. (run)
     - ``make test-gating`` extended to the ten gates: the edge rule in
       every cycle, ``rdata`` against a free-clock model, and a mutant of
       each enable killed
     - pass (run record 17): ``make test-gating-lp`` and
       ``make test-lp-mutants`` (40 of 40 killed)
   * - P-5
     - "``rdata`` holds without a read" is said of the Liberty and of
       the RTL. The Liberty has one ``rclk`` arc and no condition on
       ``ren_in``, so it says when ``rdata`` may change, not that it
       holds. The RTL's landing registers also load ``rdata`` in cycles
       without a read: ``u_cmul``'s coefficient register in every cycle
       a word is in flight, ``u_iro``'s landing register in 32 cycles for
       16 reads, and ``u_oro``'s for two cycles after the last read. Those
       words are never used. Equivalence treats the files as black boxes
       and cannot show that the gating leaves the function unchanged.
     - C
     - The specification now says that the held word rests on the model.
       The loads outside a read are unused, and a gate only removes edges.
       Simulation against a free-clock model covers the gating, not the
       equivalence check.
     - the ``rdata`` comparison of P-4 in ``make test-gating``; the
       equivalence check for RTL against the netlist only
     - done; the held word rests on the model (run record 17, Gating,
       mutants and bench: a weakness of the check)
   * - P-6
     - The plan says that every gate is closed from the first cycle of a
       reset. The first reset edge clears the enable registers, so the
       edge that ends the first cycle of reset still carries the last
       access, as with a free clock. The Reset section says that every
       gate's enable includes its domain's reset (DR-5), and these
       enables do not. Before the first reset the enables are unreset
       scan flops, so the gates pass X. A four-state model then writes
       nothing, while silicon may write a word that is never read. The
       two-state runs saw one edge at time 0 on three of the ten gates.
       (reasoned; the edge at time 0 was seen in the run)
     - C
     - The gates are closed from the second cycle of a reset. They are
       the stated exception to DR-5, since the files have no reset and a
       reset must not add accesses. ``make test-gating`` judges them
       from the second reset cycle on, and from the first rising edge.
     - ``make test-gating``, reset run; the four-state run: each new
       ``GCLK`` is known from the second cycle of the first reset
     - pass (run record 17): ``make test-gating-lp`` judges the gates
       from the first rising edge and the second reset cycle, in the
       reset run; ``make lp-xcheck`` finds every register-file clock pin
       known from the second edge of its domain's reset on, in the RTL and
       the layout's netlist, and fails on a planted undriven enable
       (``make lp-xcheck-rf-selftest``)
   * - P-7
     - Scan shift and capture through the new gates.
     - C
     - In shift and capture, the files are clocked with the enables that
       the chains hold, as in release 2.1 with free clocks. Function
       holds. The new gates' own faults (``ENA``, the latch, ``GCLK``)
       reach only a black box, so the scan test cannot detect them. The
       integration notes list them, as for the spare flops (M-2).
     - the scan flush on the 2.2 netlist; ``checks/scan_chains.py``
     - open (integration notes, Release 2.2): the scan flush passes on
       the layout's netlist; the gates' own faults stay untested
   * - P-8
     - Glitches on the gated clock.
     - \-
     - none. Over 25,000 cycles and three seeds, with the enable and
       ``scan_en`` changing at random instants in either phase, the ICG
       model gave 56,214 pulses. None was clipped or late. A plain AND
       clipped about 3,000 pulses a seed, so the check fails on a bad
       input. The only other case is a change at the rising edge itself,
       which the setup check of P-2 covers. (run)
     - the timed ICG run; sign-off ``slack`` at SS and FF
     - holds
   * - P-9
     - The tree's balance behind the gates. On release 2.1's layout the
       pin buffers' inputs sit at 245 to 263 ps and the pins at 327 to
       334 ps, at SS. A gate on the pin needs a feed point about 135 ps
       before the pin's target. That is the depth of the tree's first
       levels (132 to 184 ps on ``u_iro.ram_ren``'s clock path), not the
       nearest nets, so the pins would land late against the 40 ps
       spread. (run: arrivals; reasoned from them)
     - C
     - With P-1's gate and buffer, the feed point moves about 20 ps
       upstream of today's buffer inputs, chosen among the 48 nearest
       nets as before. Gate and buffer scale with the corner as the
       tree's buffers do (45 ps at FF against 95 ps at SS).
     - ``checks/clock_tree.tcl`` at SS and FF; sign-off ``clocks``
     - pass (run record 17): clk_core 17.8, 13.6 and 15.8 ps over every
       sink at SS, TT and FF, the
       ten file pins -1.1 to +7.3 ps from the registers' mean at the
       tree's estimate; ``u_coef_ram``'s write pin on clk_cfg +69.7 ps,
       within clk_cfg's 16.8 ps spread over every sink once routed
   * - P-10
     - The saving against the breakdown. The table recomputes to
       12.606 mW. The sign-off sets every pin's activity from the
       netlist's simulation (none left unannotated), and release 2.1's
       gated clocks are charged at their own rate, so each gated edge
       is charged. The Liberty charges 1.345 pJ an edge with no
       condition, flat over slew. The ten pin buffers now draw
       0.164 mW. With P-1 they switch only on accesses, and ten ICGx1
       add about 0.03 mW, so the standard cells fall by a few hundredths
       of a mW (estimate). The output reorder is read 12 cycles a block
       (``ORO_READS``), not 11, as its 0.601 share shows. The
       standard-cell target of at most 43.24 mW has no margin, and a new
       layout moves it by tenths. (run: breakdown; reasoned)
     - C
     - The specification says 12 reads. The standard-cell figure stays
       unproven until the sign-off, and the fallback savings stand as
       planned.
     - the power figure of the sign-off run, read by
       ``tools/power_breakdown.py``
     - pass (run record 17): 75.20 mW, standard cells 42.94 mW against
       43.24; register files' Liberty 18.93 against 31.56 mW

Release 2.2 handshake review
============================

The first version of release 2.2's handshake rule (specification, Pages and
the swap, Sticky errors and their clear) was reviewed from the
requirements, the interface, the specification and its RTL. The review
counted edges through the RTL and ran a directed bench on a model of the
synchronizers whose crossing path takes up to one clk_core period and whose
first stage can take a change one edge late. It checked the netlist, the
timing, ``EDGE_TAPS`` = 2 and clk_cfg periods other than 5 ns not at all.
Severity is as above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 26 22 12

   * - id
     - failing case
     - sev
     - fix
     - test or run
     - state
   * - H-1
     - A swap queued behind a restore, a second reset of clk_core alone at
       the restore's acknowledge, and clk_core stopped just after. The
       core leaves reset as ``u_cfg`` drops the request, takes it again
       through the path's delay, and stops with it high. ``u_cfg`` has
       read the core's level low before that rise crossed, starts the
       swap, and the old drain's acknowledge completes it with the core on
       the restore's page. It needs the two crossings' delays to add to
       more than one clk_core period. (run: directed bench at 0.45 and
       0.6 ns)
     - A
     - ``u_cfg`` reads the core only on samples taken at least one clk_cfg
       edge after its request fell (two-edge histories). The core's view
       of a fall reaches ``u_cfg`` within five clk_core periods, 4.0 ns,
       less than clk_cfg's period.
     - ``make test-handshake-lp-exact``, case ``race`` at 0, 450, 600 and
       790 ps
     - pass with exact first stages (run record 18); fails in ``make
       test-handshake-lp``, where a first stage can take late a change
       that came 4 ns before its edge
   * - H-2
     - clk_core stopped with the clear synchronizer's first stage high, a
       reset of clk_cfg alone, a new ``ERR_CLEAR``. On restart the first
       stage gives the core a rise, which clears with the reset's mask
       and acknowledges for one cycle; ``u_cfg`` takes that acknowledge
       for the new request, and the bit stays set. Also with no delay.
       (run: directed bench)
     - A
     - A clear completes only when its request has been high for two
       clk_cfg edges and the core's synchronized request reads high with
       the acknowledge.
     - ``make test-handshake-lp-exact``, case ``clearstale``
     - pass (run record 18)
   * - H-3
     - The interface's bounds counted from the ``CTRL`` or ``ERR_CLEAR``
       write do not hold when clk_core stopped while the core still held
       the previous request or acknowledge, or when a swap waits behind a
       restore's request; the row of a reset of clk_core alone during a
       pending swap does not hold in the second case; "no clear request
       starts before the sixth edge" is false as a lower bound. (run:
       directed bench)
     - C
     - The interface gives the request's edge, its exceptions with their
       bounds, and the completion counted from it (Pages, Swap timing;
       Sticky errors); the row names the restore.
     - counted through the RTL
     - documents; the new exceptions are counted, not simulated
   * - H-4
     - "The rule adds no time": a late first stage of the new
       synchronizer can start the swap after a restore one clk_cfg edge
       later than the acknowledge alone would.
     - \-
     - The specification says the rule lengthens no bound, which counts
       one late edge on each crossing.
     - ``make test-lp-bench`` and the metastable models
     - pass (run record 18)
   * - H-5
     - Found after the hand-off of the layout of 257e97e. A reset of
       clk_cfg alone with clk_core stopped in a swap's or a restore's
       drain, then a new swap: the withdrawn request's drain runs on after
       the restart, and where the core sees the new request rise in the
       cycle in which that drain ends, that end acknowledges the new
       request at once. ``STATUS`` shows the swap complete 56 to 62
       clk_core cycles after the restart while blocks still read the old
       page, and a host that rewrites that page then gets blocks that
       match neither page. (run: the bench's sweep)
     - A
     - The end of a drain acknowledges nothing in a cycle of a rise, so a
       request is acknowledged only at the end of the drain begun at its
       own rise.
     - the bench's run ``cfg_reset`` (its drain-end sweeps), ``make
       test-lp-cfg-reset`` at 800 and 888.9 ps and both edge-tap counts
     - pass; fails on the RTL before the mend (run record 19)
