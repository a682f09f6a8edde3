=====================================================
02: function checks of the sign-off on the full RTL
=====================================================

The sign-off's function and logic checks that need no routed layout, run
on the RTL at ``EDGE_TAPS`` = 4 and on the synthesized netlist, each with
its own output folder, 8 cores.

First mutants run: the RTL as the mutation flow reads it failed
=================================================================

``signoff run signoff/cde_slice.toml --only coverage,mutants`` at commit
194b8dc gave:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 89 s
   ERROR mutants      0 of 1 items passed, 103 s
         error run: with no mutant on, run test=workload of cde_slice_tb does not pass
         on the RTL as Yosys reads it: BENCH FAIL ... beat 0 at cycle 1502:
         expected 03ffed04f90a0ccd got f90e0110040a10e6

Five of seven runs failed on data; ``td_only``, whose bin coefficients are
all zero, passed. Each frequency-domain unit passed its unit bench in the
same netlist form, so the fault lay outside them. The flow's netlist writer
had turned the variable part-select of the coefficient write mask
(``coef_wmask[coef_lane*16 +: 16]``) into a select of 64 bits from a 16-bit
constant at a negative offset, which the simulator read as a full mask:
every bin write overwrote all four lanes of its word. Zero coefficients hid
it. The mask is now built from one constant select per lane (commit
6a47b06), which means the same in both readings.

After the fix
=============

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - coverage
     - pass, 3 of 3 items (90% lines and branches or more)
     - 87 s
   * - mutants
     - pass: 29 of 30 over all modules, 18 of 20 in control logic
     - 218 s
   * - gatesim
     - pass, 14 of 14 (synthesized and final netlists, 3 random starts and all ones)
     - 279 s
   * - size
     - pass, 41,951 of the 104,000 cells allowed
     - 57 s
   * - structure
     - pass, 6 of 6
     - 62 s
   * - crossings
     - pass, 7 of 7
     - 135 s

Three mutants survive the sign-off's mutants check. Survivor 8 cannot be
caught by any test. Survivors 93 and 103 changed no output in any run, and
are caught by the project's clock-gating run (below):

- Survivor 8, ``rtl/cde_twmul.sv`` line 50: bit 6 of ``product_ri +
  product_ir`` stuck at 0 before ``+ HALF`` and ``>>> 8``. HALF is 128, so
  bits 0 to 6 of the sum pass no carry upward, and the shift by 8 keeps
  bits 19:8 only: bit 6 never reaches the result. A miter of ``cde_twmul``
  against the mutated copy passes temporal induction at depth 2 (the same
  miter with bit 8 cleared fails).
- Survivors 93 and 103, ``rtl/cde_td.sv`` lines 70 and 39: the clock-gate
  enable of ``u_td``'s pipeline stuck at 1. The enable is already high in
  every cycle from a block's first history word to its last product, so the
  extra loads fall only in cycles whose results ``u_sum`` does not take
  (``ifft_valid`` low) or whose sums ``u_oro`` does not write. A simulation
  with an always-open copy of ``u_td`` beside the real one, over all 7 runs
  at both edge-tap counts, showed differences in ``u_td``'s output in 72 to
  6,809 cycles a run and none in any cycle that ``u_sum`` takes. This rests
  on that argument and simulation, not on a proof. An equivalence run of
  the RTL with mutant 93 against the final netlist of commit 6ed6760
  (``tools/equiv.sh``, registers free, 1,200 s budget) ended with no
  answer: "no relation between the registers was found" after 865 s, and
  no run was found in which the designs part.

The clock-gating rule
=====================

The specification asks for clock gating, and a gate that never closes
spends the power that the gating saves, so survivors 93 and 103 are a real
fault that no output shows. A checker bound into the gate cell inside the
sign-off's bench was refused: the sign-off's design check counts a bind as
the bench reaching inside the design (item ``bench/inside``), and its gate
simulations turn every cell into inline logic, so a bind has nothing to
attach to there.

The check therefore runs as the project's own: ``tests/gating/run.sh``
(``make test-gating``, in CI) builds the top-level bench with a checker
bound into every ICGx1 cell. It rebuilds the frame counter from the ports
and judges each of the 21 gates in every cycle against its rule in the
specification (Scan and clock gating). On the clean tree all 14 runs pass
at both edge-tap counts, in about 2 minutes at 4 threads. With either
mutant applied as a patch (``tests/faults/mutant_93_td_valid.patch``,
``mutant_103_td_product.patch``) all 7 runs at E = 4 still give BENCH PASS
and fail the check: "clock gate u_td.u_pipe_icg open in 1491 of 1491 cycles
in which it must be closed" (run workload). Both patches are sign-off
faults, so the catch is repeated in every whole run. The sign-off's mutants
figure stays at 29 of 30 and 18 of 20, since it runs only its own bench.

The same checker found the turn gate of ``u_iro`` open for the whole frame
after a block's read frame. That is the unit's design: its enable is the
active bit of the current and the previous frame record, which change only
at a frame end, and the specification now states the rule. It is coarser
than the corner turn needs. When no block follows, the gate clocks its 320
registers for 12 of its 32 open cycles with no data. A copy of the RTL with
the enable narrowed to the phases that load data passed all 7 runs; the
RTL is frozen, so this stays a listed weakness.

The checker's limits: the swap-driven gates of ``u_ctrl`` and ``u_cfg`` are
judged only outside the bench's whole swap window, and host-write gates
only outside the whole request, so a wrong opening inside those spans is
not caught. It runs on the RTL only, with one seed.
