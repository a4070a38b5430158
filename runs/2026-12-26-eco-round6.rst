Seconds WRAP run, hold at SS through the slice view, top ECO round 6
====================================================================

Two items were open after the top's fifth ECO round: the slice's mutant draw
caught 25 of 30 against a bar of 26, so the slice stood OPEN and the top's
levels check with it; and flat timing, which did not judge hold at SS, put 35
endpoints at up to -7.2 ps there while the top's own timing read +12.1 ps.
This record covers the bench run that answers the last reachable survivor, the
slice's sign-off that followed, the cause of the hold gap, the sixth ECO round
that closes it, and the flat and sign-off runs on its layout. The RTL did not
change.

Seconds WRAP run
----------------

Survivor 27 of the slice draw holds ``old_sec[15]`` at 0 in the WRAP term of
``u_bank0`` (``rtl/slice/urr_bank.sv``, line 473). It shows only once a rule's
active seconds pass 32,767, which takes 32,768 sweeps with the rule active in
each; no input presets the count. The new run ``+test=wrap`` of the slice
bench gives rows 255 of all four banks (rules 1020 to 1023, the last the
marker) one event ahead of each of 32,770 sweeps. Each of the four rules must
report WRAP exactly once, at the 32,768th sweep, and the reference model
checks every report. The run takes 9.2 million cycles, 28 s in Verilator.

A first version put the events on the marker rule alone, in bank 3; the draw
mutates the instance ``u_bank0`` only, so the mutant survived. With one rule in
each bank it is caught: under the mutant every sweep after the 32,768th
reports WRAP again.

The run is too long for the gate-level repeats of the main runs (at the
1.9 kcycles/s measured on the slice netlist, about 80 minutes for each of the
eight starts of the two netlists), so it stands as an ``[[extra_bench]]`` in
``signoff/urr_slice.toml``, with the same bench top and files. The sign-off
command counts an extra bench for the coverage and mutant checks of a normal
run, but not at a release (``--release``), where the slice's own bench alone
catches 25 of 30, under the bar. The other four survivors are argued out of
reach in the Status of the README; no test was found for them.

``signoff run signoff/urr_slice.toml --only bench,coverage,mutants`` then read
26 of 30 in the draw over all modules and 20 of 20 in control logic, lines
100%, branches 99.5%. The pending row was removed.

Slice sign-off
--------------

The whole slice sign-off (``build/slice_signoff``, both modes, the layout of
the second pass) gave SIGNOFF PASS: 28 checks pass, 6 not applicable (frozen,
antenna, rebuilt, levels, faults, record). Setup +12.4 ps at SS, hold +7.8 ps,
cell area 8,096.8 um2, power 70.4 mW. The mutant check took 1,000 s of the
run beside other work.

Hold at SS through the slice's timing view
------------------------------------------

The 35 endpoints were all registers of report station 1's south side
(``u_reports.g_station[1].u_station.u_south``), captured from ``rpt_data`` of
``u_slice1`` and ``u_slice0``. A session of the top's own timing at SS with
the slice view, on the sign-off's database and SPEF, read the 120 worst flat
hold endpoints one by one: on each endpoint launched by a slice (60 of them)
the view read 17.6 to 20.5 ps more slack than flat timing; on each endpoint
launched in the top, within 0.1 ps of it.

On the worst path (``u_slice1/rpt_data[8]`` into ``bodies[8]_reg``) the
capture clock is the same in both (754.5 ps, 11.9 ps of reconvergence
credit), and the data arrives at 747.7 ps flat against 767.1 ps through the
view. The view's arc from ``clk`` to ``rpt_data[8]`` at SS is 424 to 446 ps
over loads of 1.4 to 11.5 fF, one table that serves both the late and the
early path. A session of the slice alone at SS, with the same SPEF and no
input slew on ``clk``, gives 405.8 ps on the early path (falling, 10 fF) and
426.0 ps on the late one (rising); the view's tables at 10 fF are 442.8 and
452.9 ps. Writing the view with the constraint set's derates left out, or with
the clock uncertainty at zero, gave the same tables; 40 ps of slew on ``clk``
added 11 ps. The view's clock-to-output arcs are thus slower than the slice's
own timing, which is pessimistic for setup and optimistic for hold at the top.
Where write_timing_model takes the extra 20 to 35 ps from was not found.

The views are still written as before; the top allows for the gap instead.

ECO round 6
-----------

The ECO stage has a sixth round (``ECO_ROUND`` 6, ``flow/top/11_eco.tcl``):
the same repair as rounds 4 and 5, then ``pad_slice_launched_hold`` with a
margin for each scene: 28 ps at SS (the gap of 19 to 20 ps and the 8 ps that
covers a round's reroute) and 16 ps at FF, as in round 5. An endpoint whose
worst hold path in a scene starts at a slice and misses that scene's margin
gets an HB1xp67 delay cell in front of it, if its setup slack keeps 40 ps.
``make top-finish`` now runs six rounds. The round ran from the fifth round's
database (its stamps rewritten and the earlier databases touched in order, so
that make did not repeat rounds 1 to 5), eight threads, 21 minutes:

- 201 delay cells on slice-launched hold paths (endpoints of ``u_slice0`` and
  ``u_slice1``; 182 of them read under 28 ps at SS on the fifth round's
  layout), 4 clock group pads.
- Before routing: setup +5.9 ps at SS, hold +16.1 ps at SS and +8.0 ps at FF.
- Detailed route on the kept guides: 0 violations, 0 antenna nets.

Finish report (``12_finish``, extracted, slice views): setup +7.1 ps at SS;
hold +8.6 / +11.3 / +3.4 ps at SS / TT / FF; top registers 700.4 ps mean at
SS, 11.2 ps after the slices' registers; port registers within 41.5 / 41.4 /
41.3 ps of the mean at SS / TT / FF. The GDS streamed with no orphan cells.

Flat timing, fifth run
----------------------

The flat check now judges hold at SS as well (``FLAT_CHECKS`` of the SS
sessions is ``setup hold``). Read with that judgement, the fourth run's
summaries fail with -7.2 ps on 35 endpoints; the new bad-input case
``tests/cases/flat_timing_hold_ss_fast_slice.tcl`` (every cell of
``u_slice1`` 20% faster on early paths) fails with -52.7 ps on 444 endpoints
against a passing baseline. The fifth run on round 6's layout, with the same
commands as ``make flat-timing`` run directly (make was kept off the build
that the sign-off read): setup +5.6 ps at SS, hold +3.7 ps at SS and +2.9 ps
at FF, in both modes. It fails on 18 port budget findings only; the table is
in ``doc/budget_table.rst`` (Fifth run).

Top sign-off
------------

The whole top sign-off (``signoff run signoff/condor_urr.toml -j 8 --record
--out build/top_signoff``, both modes, 96 minutes beside other runs; the fifth round's run was
kept as ``build/top_signoff_round5``) gave SIGNOFF PASS: 29 checks pass, 5 not
applicable (frozen, antenna, rebuilt, faults, record), the levels check on the
slice's PASS among them.

.. list-table:: Top sign-off after ECO round 6
   :header-rows: 1

   * - figure
     - result
     - limit
   * - setup at SS / TT / FF
     - +7.1 / +149.3 / +220.3 ps (``u_crossbar.read_ptr[7]_reg`` to a clock
       gate's enable at SS)
     - 0
   * - hold at SS / TT / FF
     - +18.6 / +14.6 / +2.5 ps (``rpt_ready`` to
       ``u_reports.u_output.count[0]_reg`` at FF)
     - 0
   * - port registers from the mean clock arrival
     - 41.5 / 41.4 / 41.3 ps at SS / TT / FF (``rpt_data[0]_reg``)
     - 50 ps
   * - clock-pin slew at TT
     - 37.8 ps
     - 60 ps
   * - worst slew, capacitance
     - 275.3 ps (``wire24329/A``), 9.2 fF
     - 320 ps, 23 fF
   * - static IR drop
     - 1.89% VDD, 1.77% VSS
     - 2.5%
   * - DRC
     - clean on 738 of 3,686 windows (the command's sample)
     - clean
   * - mutants
     - 28 of 30, 18 of 20 in control logic
     - 26, 14
   * - power (TT, workload)
     - 567.9 mW
     -

The project's own checks on the same layouts (``make vt-final ir-sum checks``): the flat IR sum
passes (2.06% on VDD, 1.94% on VSS, limit 3%); the SLVT share is 5.0% in
the slice and 2.1% in the top; scan shift passes on the slice (4 chains)
and on the top (9 chains through the slices, 11,020 cycles), and the
four-state reset run passes in both orders.

Clean checkout
--------------

A fresh clone of commit ``642314d`` (the wrap run, before round 6), with an
empty build folder and an empty HOME, ran ``make signoff-slice THREADS=6``
beside the runs above: the slice from synthesis to GDS and its views, then
its whole sign-off. It took 112 minutes and gave SIGNOFF FAIL on one item:
setup at SS -0.4 ps on one endpoint (``u_bank0.u_rpt_queue.read_ptr[1]_reg``
to ``rpt_data[9]_reg``), where the layout of record has +12.4 ps. Every other
check passed, the mutant draw with the wrap run among them. The earlier clean
run of ``00b81d3`` read +0.4 ps there.

The slice's ECO stage repairs setup to a margin of 5 ps and then routes every
net again from the kept guides. On the clean build its repair read +11.4 ps
at SS before that route and the sign-off -0.4 ps after it; the reroute moves
setup by about 12 ps either way. A copy of that clean build ran the ECO stage
again from the same routed database with a setup margin of 20 ps (the only
change): +21.3 ps before the route, and its whole sign-off (``build/slice_signoff`` of that copy, both modes) gave
SIGNOFF PASS: setup +22.7 ps at SS, hold +5.0 ps at FF, port registers
within 37.5 ps of the mean, clock-pin slew 36.7 ps at TT, IR 0.17%, cell area
8,093.8 um2, mutants 26 of 30. The ECO stage now repairs setup to 20 ps.

The layout of record was made with the margin of 5 ps, and its slice ECO stage
has not been run again: a ``make`` in its build folder would now rebuild the
slice from the ECO stage and the top from its clock tree. A clean checkout
builds the slice with 20 ps, which is the layout that passed above.

The same clean checkout then built the top on that slice (the 5 ps slice,
at -0.4 ps), after a pull to commit ``97a175e`` that changed only the top's
scripts, with ``make top-finish THREADS=6``: synthesis to the assembled GDS in
3 hours 10 minutes beside the other runs, each ECO round about 20 minutes.
Its rounds read, before each on the extracted wires, setup -71.4 / -16.0 /
+6.8 / +6.9 / -1.2 / +10.4 ps at SS and hold at FF -17.3 / -1.8 / +2.8 / +3.3
/ +3.8 / -7.1 ps; round 5 added 399 delay cells on slice-launched paths and
round 6 added 323. The finish report (extracted, slice views): setup +8.9 ps
at SS; hold +19.0 / +13.7 / +8.1 ps at SS / TT / FF; port registers within
19.4 / 24.6 / 27.9 ps of the mean at SS / TT / FF; the detailed routes of all
six rounds ended with no violations. Its sign-off and flat timing were not
run in this session, so it has no verdict.

Open
----

- The slice port budgets are still those of the specification; the flat
  table's 18 findings call for a rebudget and a rebuild of both levels.
- The slice's timing view is optimistic for hold at its outputs by 19 to 20 ps
  at SS; the top allows for it by margin, not by a better view.
- At a release run the extra bench does not count, and the slice's mutant
  draw reads 25 of 30.
