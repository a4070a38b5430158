Run G: the register port change, built and signed off
======================================================

Run G builds the subsystem after the register port change of commit
``df31384`` (the ready and seconds synchronizers take no reset) in one
build folder that started empty, with ``make`` for every stage. It ran in
three parts, all in one clone whose build folder was new:

1. 21:09 UTC on 28 December, at ``75dbf80``: ``make`` of the slice's GDS and
   views alone, started while the RTL change was written. It was stopped by
   its process group at 21:59:49, as the slice's global route ended, so
   that the whole run could go on from the commit with the change. The
   slice's inputs are equal in content at both commits (the change is in
   ``rtl/top``), so the stamps kept the finished slice stages.
2. 22:00, at ``3ae4e16``: ``make signoff RELEASE=1 THREADS=12``. It built the
   slice from its detailed route on, the whole top, and ran the slice's
   sign-off. It was stopped at 00:34 during the top's sign-off, after the
   top's finish report showed a setup miss (below).
3. 00:37, at ``3367455`` (the ECO fix below, and ``811b667``, which empties
   the pending list): ``make signoff RELEASE=1 THREADS=12``. Make found the
   slice and the top up to their detailed routes up to date by content and
   ran the top's ECO rounds, finish and GDS again, then both sign-offs and
   the own checks.

Stage times
-----------

Seconds. Slice (six threads): synthesis 42, floorplan 9, power grid 46, scan
8, placement 450, placement repair 101, abstract 11, clock tree 568, global
route 1,769, detailed route 1,602, extraction 24, ECO 1,662, Vt stage 77,
finish 15, GDS 10, views 114, 124 and 124. Top (part 2): synthesis 10,
floorplan 6, power grid 286, scan 7, placement 219, placement repair 29,
clock tree 272, global route 739, detailed route 1,241, ECO round 1 1,012.

The slice
---------

In part 2 the slice's sign-off at the release bars passed every check but
``clocks``, whose only failing item was the pending list: the row
``urr_slice:clocks`` (run F's clock pin) had nothing left to cover, and the
command asks for such a row to be removed. Commit ``811b667`` empties the
list, and ``make signoff-slice RELEASE=1 THREADS=3`` on the same layout
(23:31 to 00:03) gave **SIGNOFF PASS**, 29 checks: setup +12.2 ps at SS,
hold +18.2 / +12.8 / +4.8 ps at SS / TT / FF, clock-pin slew 33.8 ps at TT
(bar 60 ps; the far-register step of ``eaefd53`` did its work), port
registers 33.5 ps from the mean, 53,373 placed cells, 70.33 mW at TT, IR
drop 0.18%, mutants 26 of 30 and 20 of 20 in control logic, DRC clean,
record within 2% of runs/signoff.csv.

The top's first pass and its setup miss
---------------------------------------

The top of part 2 reached its GDS at 00:29. Its finish report on the
extracted wires with the slice views read setup **-62.1 ps** at SS (one
endpoint), hold +25.5 / +13.9 / +5.4 ps at SS / TT / FF, and one max-slew
violation, 435.8 ps at ``wire19352/A`` against 320 ps. The failing path is
``u_crossbar.entries[72]_reg`` to ``scan_out[2]`` in func mode: in the
second ECO round, ``repair_design`` put ``wire23950``, a BUFx2, on a 153 um
net of that path, and on the final extraction the BUFx2 drove 43 fF
(59.6 ps, then 188.7 ps in the next buffer). The round's rule for weak
buffers reads the slew at a buffer's loads, but a net that the repair made
has no extracted wires yet (the repair reported that it used wire load
models), so the rule read the net as short and kept the BUFx2.

Commit ``3367455`` adds a step to both ECO rounds: a buffer that the round's
repair put in, weaker than BUFx12f and not a hold buffer, takes BUFx12f of
its Vt when the pins of its output net span more than 100 um. On part 2's
final database, with ``wire23950`` taken as new, the step picks it
(152.9 um). The top's sign-off of part 2 was stopped, since its slack and
electrical checks could only fail on that layout.

The top, built again
--------------------

Part 3's stage times, seconds: ECO round 1 1,121, extraction 17 and ECO
round 2 1,075, finish 459 with its extraction 17, GDS 45; the top reached its
GDS at 01:22:46. The new step upsized ``wire23834`` (BUFx2 to BUFx12f, 143.1
um) in round 1 and nothing in round 2; both rounds routed to 0 violations.
Finish on the extracted wires with the slice views: setup **+17.8 ps** at SS,
hold +25.5 / +13.9 / +5.4 ps at SS / TT / FF, no max-slew or max-cap
violation; 34 Vt swaps for the slice port budgets, none left over; 32 Vt swaps
for hold; smallest slice port hold share margin 5.0 ps (``u_slice1/tick``, FF),
no delay cell. Clock-pin slew at the slice pins 59.5 ps at SS, 51.9 ps at TT
and 48.7 ps at FF (``u_slice0/clk``).

The own checks
--------------

- **Flat timing: FLAT TIMING PASS.** Judged slacks: setup +13.6 ps at SS
  in func mode (+650.9 ps in shift), hold +22.3 ps at SS and +5.3 ps at FF
  in both modes. Every row of the budget table is at zero or more in both
  modes. The narrowest: ``tick`` hold +8.0 ps (``u_slice1``), ``scan_out``
  setup +13.3 ps (``u_slice3/scan_out[1]``), ``lw_data`` hold +13.6 ps,
  ``ready`` hold +14.6 ps; ``qh_data`` setup +16.5 ps (``u_slice7``).
- Scan shift: PASS, the slice's 4 chains (2,949 cycles) and the top's 9
  chains through the slices (11,020 cycles).
- Four-state reset simulation of the RTL: PASS, both orders of the reset
  pins.
- SLVT share of the final netlists: slice 6.1% (57,169 cells), top 4.1%
  (45,953 cells), against 32%: PASS.
- Flat IR sum: IR SUM PASS, VDD 2.06% (slice 0.18% and top 1.89%) and VSS
  1.94% against 3%.

**Top sign-off at the release bars: SIGNOFF PASS**, 30 checks, with the
slice's report of part 3 also SIGNOFF PASS (29 checks, the same figures as
above). Setup +17.8 ps at SS, hold +25.5 / +13.9 / +5.4 ps at SS / TT / FF;
clock-pin slew 34.4 ps at TT; port registers 28.0 ps from the mean; 17,443
cells at synthesis and 28,176 placed; 566.9 mW on the workload; IR drop
1.89%; mutants 27 of 30 and 18 of 20 in control logic (survivors 5, 7 and
28, and 91 and 101); DRC clean on the command's sample of 738 of 3,686
windows; record within 2% of runs/signoff.csv. ``make signoff`` of part 3
ended at 02:28 with exit status 0 (slice and top sign-off, own checks and IR
sum all 0), 1 hour 51 minutes after its start.

The view check on run G's layouts
---------------------------------

``make view-check`` on run G's views, netlists and SPEF, two threads a
session, beside the top's sign-off: **72 of 84 figures within 3 ps** (12
findings): the scan ports at every corner (input early and late by 13.7 to
17.5 ps, output late at TT and FF by 5.8 and 7.5 ps), ``qh_data`` late at TT
and FF (-5.9, -8.8 ps), ``qh_credit`` late at SS (+3.5 ps) and ``rpt_credit``
late at TT (-3.8 ps). The causes are those of run record Where the slice view
and flat timing still differ.

What is left
------------

- The slice's timing view: 72 of 84 figures within 3 ps; the causes are in
  the layout beside the pins, and neither fix is in the flow.
- doc/budget_table.rst still gives run F as its after column; run G's table
  is the one ``make flat-timing`` writes to build/flat_timing.
- runs/signoff.csv was not renewed from run G; both levels' record checks
  passed against it.
- The top's mutant 28 survives: reaching bit 14 of the Gray seconds copy
  takes 16,384 ticks.
