Condor-URR runs
===============

One line per run that decided something. Slack is the worst setup slack at SS
with 5% OCV and 30 ps uncertainty, hold the worst hold slack at FF. Runs before
the clock tree use ideal clocks and estimated wires, so their slack is an
estimate. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``CB_DEPTH`` 8, stock ABC script
     - slice
     - synthesis
     - -447 (no wires)
     - 
     - 
     - 
     - 
     - 
     - size decided ``CB_DEPTH`` 4 (specification, Size)
   * - first placement
     - slice
     - placement repair
     - -259.6
     - -1,846,602
     - 
     - 
     - 
     - 31,739
     - 2026-12-25-slice-placement
   * - ``scan_en`` at the test clock, speed ABC script
     - slice
     - placement repair
     - -20.9
     - -313.8
     - 
     - 
     - 
     - 31,739
     - 2026-12-25-slice-placement
   * - first placement
     - top
     - global route (congestion)
     - +5.8
     - 0
     - 
     - 0
     - 
     - 364,698
     - 2026-12-25-top-placement
   * - first bench runs
     - both
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 2026-12-25-bench-first-runs
   * - first back-end pass
     - slice
     - detailed route, GDS
     - -6.3 (global route)
     - -29.1
     - +10.1
     - 0
     - 0
     - 31,739
     - 2026-12-25-slice-backend-first-pass
   * - first whole sign-off, first layout
     - slice
     - sign-off, both modes
     - -54.7
     - -59.2
     - -0.9
     - 0
     - 0
     - 31,739
     - 2026-12-25-slice-signoff
   * - second pass with the ECO stage
     - slice
     - sign-off, both modes
     - -26.4
     - -38.6
     - +7.6
     - 0
     - 0
     - 31,739
     - 2026-12-25-slice-signoff
   * - new tree, global route without repair, ECO stage
     - top
     - sign-off, both modes
     - -34.9 (flow, extracted)
     - -831.3
     - -26.3 (flow, extracted)
     - 0
     - see record
     - 364,698
     - 2026-12-25-top-backend
   * - first flat run, both final layouts
     - both
     - flat timing
     - -34.9
     - -878.8
     - -26.3
     -
     -
     -
     - doc/budget_table.rst
   * - ECO stage sizes hold cells down
     - slice
     - sign-off, both modes
     - +12.4
     - 0
     - +7.8
     - 0
     - 0
     - 31,739
     - 2026-12-25-second-pass
   * - tree stage rerun, ECO pads groups again, two ECO rounds
     - top
     - sign-off, both modes
     - -60.3
     - -60.3
     - +5.2 (-1.1 at SS)
     - 0
     - see record
     - 364,698
     - 2026-12-25-second-pass
   * - second flat run, second-pass layouts
     - both
     - flat timing
     - -66.6
     - -66.6
     - -6.1
     -
     -
     -
     - doc/budget_table.rst
   * - ECO rounds 3 and 4: own leaf for mixed tree nets, scan buffers into the channel, weak buffers upsized
     - top
     - sign-off, both modes
     - +7.2
     - 0
     - +7.1 (+6.0 at SS)
     - 0
     - 0
     - 364,585
     - 2026-12-26-top-eco-rounds
   * - third flat run, top after round 4, shift-mode clock gates passing the clock
     - both
     - flat timing
     - +6.3
     - 0
     - -3.7
     -
     -
     -
     - doc/budget_table.rst
   * - ECO round 5: hold margin of 16 ps on slice-launched paths
     - top
     - sign-off, both modes
     - +5.9
     - 0
     - +5.4 (+12.1 at SS)
     - 0
     - 0
     - 364,585
     - 2026-12-26-top-eco-rounds
   * - fourth flat run, top after round 5
     - both
     - flat timing
     - +3.8
     - 0
     - +3.6
     -
     -
     -
     - doc/budget_table.rst
   * - slice bench run ``wrap`` as an extra bench (mutants 26 of 30)
     - slice
     - sign-off, both modes: PASS
     - +12.4
     - 0
     - +7.8
     - 0
     - 0
     - 31,739
     - 2026-12-26-eco-round6
   * - ECO round 6: slice-launched hold margin of 28 ps at SS
     - top
     - sign-off, both modes: PASS
     - +7.1
     - 0
     - +2.5 (+18.6 at SS)
     - 0
     - 0
     - 364,585
     - 2026-12-26-eco-round6
   * - fifth flat run, top after round 6, hold at SS judged
     - both
     - flat timing
     - +5.6
     - 0
     - +2.9 (+3.7 at SS)
     -
     -
     -
     - doc/budget_table.rst
   * - clean checkout of ``642314d``, slice
     - slice
     - sign-off, both modes: FAIL
     - -0.4
     - -0.4
     - +5.4
     - 0
     - 0
     - 31,739
     - 2026-12-26-eco-round6
   * - clean checkout of ``97a175e``, top on that slice, six ECO rounds
     - top
     - GDS (finish report, no sign-off)
     - +8.9
     - 0
     - +8.1 (+19.0 at SS)
     - 0
     - 0
     - 364,585
     - 2026-12-26-eco-round6
   * - two-round top flow from the six-round build's clock tree (previous slice views)
     - top
     - GDS (finish report, no sign-off)
     - +8.4
     - 0
     - +5.3 (+6.8 at SS)
     - 0
     - 0
     - 364,585
     - 2026-12-26-top-closure-flow
   * - slice on the revised port budgets, ECO with output delay cells, ``11_vt``
     - slice
     - sign-off, both modes: PASS
     - +11.5
     - 0
     - +6.2
     - 0
     - 0
     - 31,739
     - 2026-12-26-rebudget
   * - sixth flat run, rebuilt slice with the top of ECO round 6
     - both
     - flat timing: FAIL (3 findings)
     - -17.9
     - -46.6
     - +4.8 (+18.5 at SS)
     -
     -
     -
     - doc/budget_table.rst
   * - slice bench run ``writes`` with spread limit-write beats (mutants 27 of 30, 26 of 30 without ``wrap``)
     - slice
     - bench and mutants: PASS
     -
     -
     -
     -
     -
     -
     - 2026-12-26-limit-write-gaps
   * - top rebuilt on the revised slice, two-round flow, first global route
     - top
     - global route: -136.0 after legalization (repair's new nets on M2 and M3)
     - -136.0
     - -264.4
     - +10.0
     - 0
     -
     - 364,585
     - 2026-12-26-top-rebuild
   * - top rebuilt on the revised slice, resistance-aware incremental routes
     - top
     - finish
     - +22.5
     - 0
     - +5.0 (+6.4 at SS)
     - 0
     - 0
     - 364,585
     - 2026-12-26-top-rebuild
   * - seventh flat run, both levels rebuilt on the revised budgets
     - both
     - flat timing: FAIL (3 port rows, top side)
     - +18.1
     - 0
     - +5.0 (+18.5 at SS)
     -
     -
     -
     - doc/budget_table.rst
   * - eighth flat run, after the top's port budget Vt swaps
     - both
     - flat timing: PASS
     - +18.1
     - 0
     - +5.0 (+18.5 at SS)
     -
     -
     -
     - doc/budget_table.rst
   * - slice sign-off with the spread-beat bench
     - slice
     - SIGNOFF PASS
     - +11.5
     - 0
     - +6.2
     - 0
     - 0
     - 31,739
     - 2026-12-26-top-rebuild
   * - clean build at ``809ad2b``
     - slice
     - global route: stopped (DPL-0036 in ``repair_design``)
     -
     -
     -
     - 0
     -
     -
     - 2026-12-27-clean-build
   * - clean build continued at ``15b90e1``, release bars
     - slice
     - sign-off, both modes: FAIL (hold, clock-pin slew)
     - +14.0
     - 0
     - -4.0 (+19.8 at SS)
     - 0
     - 0
     - 31,739
     - 2026-12-27-clean-build
   * - clean build continued at ``4e37af6``, release bars
     - slice
     - sign-off, both modes: PASS
     - +14.7
     - 0
     - +0.6 (+19.2 at SS)
     - 0
     - 0
     - 31,739
     - 2026-12-27-clean-build
   * - flat timing, clean slice at ``4e37af6`` with the top of record
     - both
     - flat timing: FAIL (hold at an SRAM data input, 7 endpoints)
     - +18.2
     - 0
     - -2.2 (+21.6 at SS)
     -
     -
     -
     - 2026-12-27-clean-build
   * - flat timing, clean build at ``b8eb1c6`` (top of ``4e37af6``)
     - both
     - flat timing: FAIL (hold from ``rpt_ready``, 2 endpoints)
     - +11.5
     - 0
     - -5.2 (+23.7 at SS)
     -
     -
     -
     - 2026-12-27-clean-build
   * - release run at ``43b36af``, release bars
     - slice
     - sign-off, both modes: PASS
     - +14.7
     - 0
     - +3.2 (+19.2 at SS)
     - 0
     - 0
     - 31,739
     - 2026-12-27-release-1.0
   * - release run at ``43b36af``, release bars
     - top
     - sign-off, both modes: PASS
     - +11.5
     - 0
     - +7.0 (+25.3 at SS)
     - 0
     - 0
     - 364,585
     - 2026-12-27-release-1.0
   * - release run at ``43b36af``
     - both
     - flat timing: FAIL (two slice port hold rows; every slack passes)
     - +11.5
     - 0
     - +2.8 (+25.3 at SS)
     -
     -
     -
     - 2026-12-27-release-1.0, doc/budget_table.rst
   * - hold-share repair, first version (``cd7b2c2``), ECO rounds and finish rerun on the release build's detailed route
     - both
     - flat timing: FAIL (``lko_data`` hold -2.7 ps; every slack passes)
     - +11.5
     - 0
     - +3.1 (+25.4 at SS)
     -
     - router 0
     -
     - 2026-12-27-clean-signoff
   * - hold-share repair, second version (``c01204d``), same databases
     - both
     - flat timing: PASS, every port row at zero or more
     - +11.5
     - 0
     - +3.1 (+25.4 at SS)
     -
     - router 0
     -
     - 2026-12-27-clean-signoff
   * - run A, ``make signoff`` from an empty folder at ``cd7b2c2``
     - slice
     - sign-off, both modes, release bars: PASS
     - +5.4
     - 0
     - +5.7 (+14.6 at SS)
     - 0
     - 0
     - 31,739
     - 2026-12-27-clean-signoff
   * - runs A, B and C (``cd7b2c2``, ``c01204d``, ``0174f29``)
     - top
     - first ECO round: stopped on a pin without access (DRT-1231), then 64, 73 and 66 router violations after a full route
     -
     -
     -
     -
     - router 64, 73, 66
     - 364,585
     - 2026-12-27-clean-signoff
   * - restart on the pin without access, trial on run C's first round
     - top
     - first ECO round: past the pin, 66 router violations at the 45th pass (stopped)
     -
     -
     -
     -
     - router 66
     -
     - 2026-12-27-clean-signoff
   * - same trial, slice column clock drivers not upsized
     - top
     - first ECO round: 46 router violations from the fourth pass to the 45th (stopped)
     -
     -
     -
     -
     - router 46
     -
     - 2026-12-27-clean-signoff
   * - T1: clear site by moved cells, column buffers kept, restart in the round's session
     - top
     - first ECO round of run C: 37 router violations
     -
     -
     -
     -
     - router 37
     -
     - 2026-12-27-eco-route-sessions
   * - T1b: T1's database routed in a new session, the stopped pin's instance cleared
     - top
     - first ECO round of run C: routed clean
     -
     -
     -
     -
     - 0
     -
     - 2026-12-27-eco-route-sessions
   * - T2: top rebuilt from its clock tree on run A's slice, BUFx16f column buffers, clear site
     - top
     - both ECO rounds and finish: routed clean, no DRT-1231
     -
     -
     -
     -
     - 0
     -
     - 2026-12-27-eco-route-sessions
   * - T3: commit ``1d21c11`` on run C's first round
     - top
     - first ECO round: DRT-1231, second session routed clean
     -
     -
     -
     -
     - 0
     -
     - 2026-12-27-eco-route-sessions
   * - run D, slice from an empty folder at ``c0464a0``, the rest at ``1d21c11``
     - slice
     - sign-off, both modes, release bars: PASS
     - +9.4
     - 0
     - +6.7 (+13.2 at SS)
     - 0
     - 0
     - 31,739
     - 2026-12-27-eco-route-sessions
   * - run D, top and own checks at ``1d21c11``
     - top
     - sign-off, both modes, release bars: PASS; flat timing FAIL on ``qh_data`` setup (-14.6)
     - +5.9
     - 0
     - +5.0 (+27.4 at SS)
     - 0
     - 0
     - 364,585
     - 2026-12-27-eco-route-sessions
   * - trial: the finish at ``83967ab`` on run D's second ECO round
     - top
     - finish and flat timing: PASS, every row at zero or more (``qh_data`` +11.4)
     - +5.9
     - 0
     - +4.8 (flat, FF)
     - 0
     - 0
     - 364,585
     - 2026-12-28-output-share
   * - run E, from an empty folder at ``165ad3a``, then ``83967ab``
     - slice
     - sign-off, both modes, release bars: PASS
     - +7.4
     - 0
     - +3.5 (+16.2 at SS)
     - 0
     - 0
     - 31,739
     - 2026-12-28-output-share
   * - run E
     - top
     - second ECO round: stopped on GRT-0116 (overflow 1 on M2)
     -
     -
     -
     - 1
     -
     - 364,585
     - 2026-12-28-output-share
   * - run E continued: second ECO round, finish and GDS at ``1cdebe1`` outside make
     - top
     - routed clean; flat timing PASS, every row at zero or more; sign-off not ended
     - +8.4 (flat)
     - 0
     - +6.5 (flat, FF)
     - 0
     - router 0
     - 364,585
     - 2026-12-28-output-share
   * - run F: ``make signoff`` at ``6ee5a48`` from an empty folder
     - slice
     - sign-off FAIL on one clock pin, slew 75.5 ps at TT (bar 60 ps)
     - +9.0
     - 0
     - +5.4
     - 0
     - 0
     - 31,739
     - 2026-12-28-run-f
   * - run F
     - top
     - sign-off FAIL on levels only, which follows the slice; flat timing PASS
     - +10.4
     - 0
     - +7.9
     - 0
     - 0
     - 364,585
     - 2026-12-28-run-f
   * - run F's placement, clock tree step of ``eaefd53``
     - slice
     - sign-off passed but for size, equiv and gatesim, which passed in a run of
       their own; clock-pin slew 35.4 ps
     - +6.0
     - 0
     - +4.0
     - 0
     - 0
     - 31,739
     - 2026-12-28-run-f
   * - run G: ``make`` from an empty folder, at ``75dbf80``, ``3ae4e16`` and ``3367455``
     - slice
     - SIGNOFF PASS at the release bars, 29 checks; clock-pin slew 33.8 ps
     - +12.2
     - 0
     - +4.8
     - 0
     - 0
     - 31,739
     - 2026-12-29-run-g
   * - run G, first top (``3ae4e16``)
     - top
     - finish: one setup miss, ``scan_out[2]`` -62.1 ps, a BUFx2 that the second
       ECO round's repair left on a 153 um net; sign-off stopped
     - -62.1
     - -62.1
     - +5.4
     - 0
     - router 0
     - 364,585
     - 2026-12-29-run-g
   * - run G, top rebuilt from its ECO rounds (``3367455``)
     - top
     - SIGNOFF PASS at the release bars, 30 checks; flat timing PASS, every row
       at zero or more
     - +17.8
     - 0
     - +5.4
     - 0
     - 0
     - 364,585
     - 2026-12-29-run-g
   * - run H: ``make signoff`` at ``21d830f`` from an empty folder
     - slice
     - sign-off FAIL on ``slack`` only: ``output_hold`` at FF, ``qh_data[7]``
     - 
     - 
     - -2.7
     - 0
     - 0
     - 31,739
     - 2026-12-29-run-h
   * - run H, top at ``21d830f``
     - top
     - finish: setup -1.9 ps at ``scan_out[2]``, the chain's last flop 415 um
       from the port; sign-off killed (exit status 137)
     - -1.9
     - -1.9
     - +7.1 (finish)
     - 0
     - router 0
     - 364,585
     - 2026-12-29-run-h
   * - run H, top from its placement with the chain end change, on the same slice
     - top
     - sign-off FAIL on ``levels`` only, which follows the slice; ``slack`` 30 of
       30; flat timing PASS
     - +12.0
     - 0
     - +6.7 (finish)
     - 0
     - router 0
     - 364,585
     - 2026-12-29-run-h
   * - run I: ``make signoff`` at ``5692fa8`` from an empty folder
     - slice
     - SIGNOFF PASS at the release bars, 29 checks; ``qh_data[3]`` output
       hold +3.6 ps at FF
     - +3.1
     - 0
     - +3.6
     - 0
     - 0
     - 31,739
     - 2026-12-30-run-i
   * - run I, top
     - top
     - SIGNOFF PASS at the release bars, 30 checks; flat timing PASS, every row
       at zero or more; ``make signoff`` exit status 0
     - +22.3
     - 0
     - +7.9
     - 0
     - 0
     - 364,585
     - 2026-12-30-run-i

The RTL of runs A to F is that of commit ``28da7f9``. Commit ``df31384`` changes
the top's register port (the ready and seconds synchronizers take no reset),
after a bench test showed the first read after a register reset returning
cleared copies of core-domain state; ``3ae4e16`` changes two comments. The
slice's RTL is unchanged since ``28da7f9``. A later change needs a reason from a
report, a review or a failing test.
