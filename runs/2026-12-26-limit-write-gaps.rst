Limit writes with spread beats, slice mutant draw
=================================================

The slice's main bench runs caught 25 of the 30 mutants in the draw, one under
the bar of 26 that binds at a release, where the extra bench run ``wrap`` does
not count. Four survivors were left to the main runs besides the seconds WRAP
mutant that only ``wrap`` reaches. This record covers survivor 9, which is now
caught, and what was tried on the other three. The RTL did not change.

Cause
-----

Survivor 9 inverts bit 0 of the limit-write receiver's rule register::

   rtl/slice/urr_lw_rx.sv:43: u_lw_rx.rule[0] inverted (Yosys's $dff, pin Q, bit 0 of 10)

As Yosys reads the RTL, the register is a ``$dff`` whose load enable is a
multiplexer that feeds Q back to D, so the inverted Q is written back as well.
While the register holds, the bit flips every cycle. Only the bank select at
beat 6 (``pending_banks``) reads it, because the row uses bits 9 to 2. Six
cycles after beat 0 the bit has flipped an even number of times, so with the
seven beats in consecutive cycles every write still lands in its own bank.

We checked this on a copy of the receiver in ``build/`` with that feedback
written out. Every main run passed on it. A plain inversion with no feedback
failed all eight runs, so the bench did check the bank of a write. It never
sent beats that were not back to back.

Fix
---

The receiver counts a beat in each cycle with ``lw_valid`` high, so it takes a
write whose beats have idle cycles between them. The interface document now
says so in its section on the limit write, and the top still sends the beats
in consecutive cycles. The run ``writes`` ends with eight writes of EVTTH at one
packet to rows 90 to 97, one bank after the other, each with one to three idle
cycles before one of beats 1 to 6. The count is odd at least once in every
bank. Each write is followed by an event on the written rule and one on the
other rule of its row, and the reference model judges both. On the copy with
the fault the run failed::

   MISMATCH t=3089.0 ns rule 361: unexpected report EVTTH up=0 down=400 packets=1 seconds=0 flag=1
   MISMATCH t=23165.0 ns 5 expected reports, notices or linked commands not seen in 20000 cycles
   BENCH FAIL 6 mismatches in test writes

Sign-off
--------

``signoff run signoff/urr_slice.toml --only bench,mutants -j 3 --out build/mut_1``::

   PASS  bench        11 of 11 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 271 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release

and in ``mutants/mutants.csv``::

   9,all,caught,test=writes,"rtl/slice/urr_lw_rx.sv:43: u_lw_rx.rule[0] inverted (Yosys's $dff, pin Q, bit 0 of 10)"

A repeat with coverage on the committed bench (``--only
bench,coverage,mutants``, ``build/mut_2``) gave the same draw, lines at 100%
and branches at 99.5% (191 of 192, all but an else branch of the
linked-command queue).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - main runs alone
     - 25 of 30
     - 26 of 30
   * - with ``wrap``
     - 26 of 30
     - 27 of 30
   * - control logic
     - 20 of 20
     - 20 of 20
   * - run ``writes``, cycles
     - 3,374
     - 3,572
   * - run ``writes``, Verilator CPU time (mean of three)
     - 0.021 s
     - 0.020 s

The before figures are those of the slice sign-off on the revised budgets
(runs/2026-12-26-rebudget.rst). The other seven runs did not change, and the
eight together took 0.7 s of RTL simulation in the bench check.

Survivors left
--------------

Survivors 2, 5 and 12 are unchanged. The README gives the reason for each, and
none has a test. We ran the main runs on three more copies in ``build/``, each
with a wider fault than the sign-off's: ``free[3]`` held at 0 in every output
queue, the sweep walker's clock-gate enable tied high, and slot 3 of every
bank's report queue on the inverted clock. All eight runs passed on each copy.
This agrees with the reasons given but proves nothing, and the sign-off's own
proof did not decide them within its time.

Not run: the gate-level repeats of the new ``writes`` run and a release run
(``--release``).
