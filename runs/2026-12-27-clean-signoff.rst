Hold shares of the slice ports, and make signoff from an empty folder
=====================================================================

The release run (runs/2026-12-27-release-1.0.rst) failed flat timing on two
rows of the slice port budget table, both hold on slice outputs: ``lko_data``
by 11.5 ps at ``u_slice6/lko_data[0]`` and ``scan_out`` by 0.3 ps at
``u_slice7/scan_out[3]``. Every path met hold; the top's part of each path was
longer than the slice's budget allows, because the top register that the pin
feeds is clocked late through clock group pads, and nothing in the top's flow
held a slice output's hold budget. This record gives the repair added to the
top's ECO rounds, its trials on the release layouts, and three runs of
``make signoff`` on a slice built from an empty folder, which signed the slice
off and stopped in the top's first ECO round.

The repair
----------

``meet_port_hold_budgets`` (flow/top/port_budgets.tcl) ran in each of the
top's two ECO rounds in the trials and runs A and B below, and runs in the
second round only since commit ``0174f29``, after the round's setup and hold
repair and before its route. For every data pin of every slice it figures the top's hold share at
SS and FF as flat timing figures it (scripts/flat_timing/budget_table.tcl):

- an output: the mean early clk arrival at the instance's registers, plus the
  hold uncertainty, less the latest hold required time at the pin (the
  arrival at the pin less the path's slack, over the rising and the falling
  path);
- an input: the earliest arrival at the pin less that mean.

The mean early arrival at the instance's registers is the early arrival at
its ``clk`` pin plus the slice's mean early register insertion, which the
slice's view stage now writes beside the late one for each corner
(``urr_slice_CORNER.insertion``, flow/slice/13_views.tcl). The early mean is
not the late one scaled by the derates: 302.9 ps early against 348.3 ps late
at SS on the release slice. The view stage rewritten on the release slice
gave its LEF, Liberty and SPEF byte for byte as before (the SPEF's date line
apart), so only the ``.insertion`` files changed.

Where a share comes within the guard of its budget, a delay cell
(``HB1xp67``) goes in, up to three a pin, while the pin's setup share keeps
30 ps inside its budget and the setup paths through it 30 ps of slack. The
finish writes the shares that remain, without repair (12_finish.tcl).

Trials on the release layouts
-----------------------------

Each trial reran the top's two ECO rounds, the final extraction and the finish
from the release build's detailed route (``10_droute.odb``, the same database
and parasitics as the release run), with the slice views of the release slice
rewritten by the new view stage, and then the four flat timing sessions and
the budget table on the result, with the release slice's netlist and SPEF.
Up to the new step, the first round's report was line for line the release
run's.

First version (commit ``cd7b2c2``): a guard of 8 ps, and the cell in front of
the endpoint of the path that sets the share.

.. list-table::
   :header-rows: 1

   * - step
     - delay cells
     - smallest share margin (top's estimate)
   * - ECO round 1
     - 5 (``u_slice4/qh_data[4]``, ``[11]``, ``u_slice7/scan_out[3]``)
     - -19.4 ps at ``u_slice7/scan_out[3]`` before the cells
   * - ECO round 2
     - 226, nearly all on ``u_slice7/rpt_data`` (a cell for each of the two
       report registers that a bit feeds)
     - -8.7 ps at ``u_slice6/lko_data[0]`` before the cells
   * - finish
     - (none)
     - +1.1 ps at ``u_slice6/lko_data[4]``

Flat timing of that trial: every slack passes (func setup +11.5 ps and hold
+25.4 ps at SS, hold +3.1 ps at FF; shift hold +5.6 ps at FF), ``scan_out``
went from -0.3 to +27.6 ps and ``lko_data[0]`` passes, but one row still
misses: ``lko_data`` hold **-2.7 ps** at ``u_slice6/lko_data[4]``, in both
modes. The next narrowest rows were ``rpt_credit`` setup (2.7 ps),
``rpt_data`` hold (4.2 ps) and ``ready`` hold (6.4 ps).

Sessions on the trial's databases (the first round's result with its
extraction, and the final database) read the ``lko_data[4]`` path at SS:

- The pin drives ``u_crossbar.entries[173]_reg/D`` with no top cell between.
  Its net carried 101.5 fF and 23.3 ps of wire delay before the second round,
  and 79.3 fF and 15.6 ps in the final database. The second round had put a
  delay cell in front of another crossbar register on this net, which took
  that register's wire off it, so the register that was left saw 7.7 ps less
  delay. Its share went from -71.7 ps to -78.9 ps at SS with its clock
  unchanged (787.8 ps at the register in both).
- The top's estimate of the mean early register arrival at ``u_slice6`` is
  678.4 ps at SS, flat timing's 673.1 ps: the view's insertion is measured at
  the view's one clock slew, and the estimate reads 3.1 to 5.3 ps late on the
  slices read (``u_slice6``, ``u_slice7``). Flat timing therefore read
  ``lko_data[4]`` 3.8 ps worse than the finish's estimate.

Second version: the cell for an output goes right after the slice pin and
drives every load of its net, so no load's wire leaves the net of the others,
and the guard is 12 ps, for the estimate's error and the route (commit
``c01204d``). Its trial, from the same databases:

.. list-table::
   :header-rows: 1

   * - step
     - delay cells
     - smallest share margin (top's estimate)
   * - ECO round 1
     - 7 (``u_slice4/qh_data[4]``, ``[11]``, ``u_slice5/ready``,
       ``u_slice6/lki_data[2]`` ahead of the pin, ``u_slice6/lko_data[0]``,
       two on ``u_slice7/scan_out[3]``)
     - -19.4 ps at ``u_slice7/scan_out[3]`` before the cells
   * - ECO round 2
     - 162
     - -2.8 ps at ``u_slice2/lko_data[10]`` before the cells
   * - finish
     - (none)
     - +12.0 ps at ``u_slice7/rpt_data[126]``

Both rounds routed incrementally and clean (0 violations, 0 antenna nets;
565 and 333 nets changed). Flat timing of this trial **passes**, with every row of the budget
table at zero or more in both modes:

.. list-table:: Flat timing, second trial (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - func
     - +11.5
     - +25.4
     - +3.1
   * - shift
     - +573.5
     - +25.4
     - +5.6

The hold rows that the repair works on: ``lko_data`` +16.6 ps
(``u_slice2``), ``scan_out`` +27.6 ps, ``rpt_data`` +8.8 ps, ``ready``
+14.2 ps, ``ev_credit`` +19.4 ps, ``qh_data`` +26.7 ps. The narrowest rows
of the table are now ``rpt_credit`` setup (+2.9 ps), ``lw_data`` setup
(+8.6 ps) and ``rpt_data`` hold (+8.8 ps). The trial's layouts were not
signed off. The form that the flow has since ``0174f29``, with the repair in
the second round only, was not tried on the release layouts.

``scan_out``: the estimate and flat timing disagree
---------------------------------------------------

On the release layouts the top's estimate read ``u_slice7/scan_out[3]`` at
-117.8 ps at SS, flat timing at -90.3 ps; on ``lko_data``, ``rpt_data`` and
``ev_credit`` the two agree to 0.4 to 2.7 ps. The top's worst hold path
through that pin ends at ``bodies[5]_reg/SI`` with a required time of 797.0 ps
at the pin, while flat timing's figure implies 766.4 ps at the driver inside
the slice. Flat timing reads the required time from the path tags at the
driver cell, which the view check's notes (scripts/view_check/view_check.tcl)
found up to 60 ps from the required time of the worst path through the same
cell. Holding ``scan_en`` at 0 as the sign-off's func mode does left the top's
path as it was (hold time 7.7 ps rising, -8.3 ps falling), so the scan
enable's conditions on the scan flop's hold checks are not the cause. The
cause was not found. The repair works from the worst path, the larger of the
two, so it pads such a pin more than flat timing asks for. The difference is
listed as a weakness of flat timing's port figures.

make signoff from an empty folder
---------------------------------

Two runs of ``make signoff THREADS=9`` at the release bars (``--release``),
each in a fresh clone of the repository:

- **Run A**, commit ``cd7b2c2`` (the first version of the repair), in a build
  folder that was empty when it started at 12:53 UTC.
- **Run B**, commit ``c01204d`` (the second version), started at 15:34 UTC in
  a second folder that held a copy of run A's folder as it stood after the
  top's detailed route: the slice complete (GDS, views, abstract) and the top
  up to ``10_droute``. Between the two commits only the top's ECO and finish
  scripts differ (flow/top/port_budgets.tcl, 11_eco.tcl, 12_finish.tcl), so
  every stage in the copy has inputs of the same content at both commits; make
  found each of them up to date by its content stamp, and built the top's two
  ECO rounds, the finish and everything after them at ``c01204d``. Run B is
  therefore not a run from an empty folder at one commit.

The slice, built once (run A)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage times of run A, seconds (slice at six threads, the top's stages beside
it): synthesis 43, floorplan 10, power grid 65, scan 9, placement 790,
placement repair 114, abstract 12, clock tree 398, global route 2,181,
detailed route 1,516, ECO 1,376, Vt stage 67, finish and GDS 23, views 305
(three sessions). The slice was done at 14:48 UTC, 115 minutes after the
start. The top's stages up to placement repair had run beside it (13:20);
its clock tree, global route and detailed route then took 288, 921 and
1,123 s.

The slice does not repeat the release run's slice exactly. The two runs'
placement reports are equal, but the clock tree stage's total negative slack
differed in the first decimal (-19.6 against -20.9 ps), and from the global
route on the figures part: setup at SS after the global route's repair
+23.3 ps here against +19.5 ps in the release build. The stage scripts and
their inputs are the same, so the clock tree stage is not reproducible to
the last digit between runs on this machine.

Run A's slice sign-off at the release bars: **SIGNOFF PASS urr_slice, 29
checks** (run B's, on the same slice, passed as well) (frozen, antenna, rebuilt, levels and faults not applicable), every
main figure within 2% of runs/signoff.csv:

.. list-table:: Slice sign-off, run A, against the release run
   :header-rows: 1

   * - figure
     - run A
     - release run
   * - setup at SS
     - +5.4 ps
     - +14.7 ps
   * - hold at SS / TT / FF
     - +14.6 / +9.7 / +5.7 ps
     - +19.2 / +17.9 / +3.2 ps
   * - clock-pin slew at TT
     - 58.8 ps
     - 58.5 ps
   * - port registers from the mean
     - 34.3 ps
     - 36.6 ps
   * - placed cells
     - 53,406
     - 53,443
   * - power at TT
     - 70.35 mW
     - 70.3 mW
   * - IR drop
     - 0.17%
     - 0.18%
   * - mutants
     - 26 of 30, 20 of 20 in control logic
     - 26 of 30, 20 of 20

The top and the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs A and B stopped in the top's first ECO round, in the same way. The hold
share repair of that round found the new top's shares further from their
budgets than the release top's (smallest margin -17.1 ps at
``u_slice4/qh_data[1]`` at SS) and put in 268 delay cells (run A, first
version) and 201 (run B, second version), most of them along the spine by
the report stations. The round changed 1,113 and 1,105 nets. Its incremental
detailed route stopped in the third pass on a pin without access points::

  [ERROR DRT-1231] Pin u_reports.g_station\[0\].u_station.out_data\[91\]_reg/SI does not have access point

The round then routed every net again from the kept guides, as it is written
to, and that route ended after 64 passes with 64 violations (run A) and 73
(run B), shorts and end-of-line spacing on M2 and cut spacing on V4 to V6,
all between y = 187 and 227 um, the spine. The round fails on any router
violation, so both runs stopped there (16:05 and 16:19 UTC) with the slice
signed off and the top without a final layout: no top sign-off, flat timing,
scan shift, four-state, SLVT or IR verdict came from them.

The release top's first round had added 5 to 7 such cells in the trials and
routed incrementally. The first round's cells are partly wasted in any case:
the second round sets the clock group pads again on the first round's
extracted wires, which moves every share by up to a pad's delay. Commit
``0174f29`` therefore runs the repair in the second round only.

Run C
~~~~~

Run C was ``make signoff THREADS=14`` at commit ``0174f29`` in run B's folder
and clone (the clone moved to ``0174f29``), started at 16:22 UTC. Its slice
and the top up to the detailed route were run A's, whose inputs have the same
content at ``0174f29``. Its slice sign-off passed again (SIGNOFF PASS, 29
checks). The top's first round, now without hold-share cells, changed 714
nets, and its incremental route stopped on the same pin
(``out_data[91]_reg/SI``, DRT-1231); the full route after it ended with 66
violations, and the run stopped at 17:00 UTC.

So the route's stop does not come from the hold-share cells. It comes with
the top built on this slice, whose clock tree, global route and detailed
route differ from the release top's, and the round's fall-back, a full route
of every net in a congested spine, does not end clean on it (64, 73 and 66
violations). The sign-off command's notes on tool traps (``signoff help closing``,
section asap7, at 20,000 cells and more) give another way: remove the wires of the nets on the pin that has no access point
as well, and route incrementally again. The first round now does that, up to
three times, before it falls back to the full route (flow/top/11_eco.tcl).
The router's messages are read from the logger as it prints them
(``utl::teeStringBegin``), since the session's log file was not yet flushed
when the error was caught: a first try that read the log file found no
instance name and fell back to the full route at once.

A trial of that restart on run C's first round (the same round, in a
scratch folder, from run A's detailed route) got past the pin: the round
removed the wires of the flop's nets, and the incremental route ran on with
the other wires kept. It stood at 66 violations from its fourth pass to its
45th, when it was stopped, the same count as run C's full route. Of run C's
66, 31 touch a clock net, 18 of them ``clk_slices_column0_net``, the trunk to
slice column 0, whose driver the round upsizes from BUFx12 to BUFx16f for
clock-pin slew; the others are signal nets along the spine between
y = 187 and 227 um. On this top the first round also set the clock groups
with 71 pads added and 37 removed (52 and 51 on the release top). So the
first round fails on this top whatever route follows its edits, and no run
of this session reached the top's second ECO round, its finish or its
sign-off.

What this session leaves
------------------------

- The hold-share repair is in the flow (``c01204d``, second round only since
  ``0174f29``), and its only full check is the trial on the release build's
  detailed route, where flat timing passed. It has not run on a top that
  went on to sign-off.
- The top's first ECO round fails on the top built on this session's slice:
  66 violations along the spine whichever route follows, 31 on clock nets.
  The 18 on ``clk_slices_column0_net`` are cut spacing on V4 at
  x = 84.9 um, in pairs about 8 um apart from y = 146 to 226 um, along the
  trunk to slice column 0, which the round routed again after changing its
  driver from BUFx12 to BUFx16f. Next: route the round clean on run C's
  database before anything else is built on this slice. A second trial of
  run C's first round, with the four column drivers left as they were,
  reached 42 violations after the first pass (62 with the upsizing), stopped
  on the same pin, and after the restart stood at 46 violations from its
  fourth pass until it was stopped after 45: the trunk accounts for about 20
  of the 66, and the rest lies elsewhere along the spine.
- No run has taken an empty folder to the end at one commit. Run A is the
  only run here that started empty, and it stopped in the top's first ECO
  round.
- The layouts of record stay those of release 1.0 (``43b36af``), with its two
  flat timing rows in signoff/pending.
