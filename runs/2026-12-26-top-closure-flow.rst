Top closure flow: repair at global route, two ECO rounds, incremental reroute
============================================================================

The top's back end ran six ECO rounds after the detailed route, and each
round routed every net again from the kept guides, so that hold moved by
about 5 ps a round and the flow did not converge by design
(``runs/2026-12-26-top-eco-rounds.rst``, ``runs/2026-12-26-eco-round6.rst``).
This record covers the flow that replaces it: setup and hold repair at
global route, with margins taken from the measured correlation of
global-route and extracted timing on this design; at most two ECO rounds
after the detailed route; and a reroute in each round of only the nets that
the round changed. It was run from a copy of the six-round build's
``8_cts.odb`` in the worktree ``topflow`` (branch ``topflow``), 4 threads,
one top session at a time.

Correlation of global-route and extracted timing
------------------------------------------------

Both databases of the six-round build: ``9_groute.odb`` (its guides loaded
from the database; the estimate reproduced that stage's report, -39.9 ps of
setup at SS, -21.3 / -9.2 ps of hold at SS / FF) and ``10_droute.odb`` with
``10_droute.spef`` (setup -49.4 ps at SS, hold -37.5 / -15.4 ps, as that
stage's report). Each was read at SS and FF with the slice views of that
build, and the worst path of every endpoint within 250 ps of failing was
written for setup at SS and hold at SS and FF, with the clock arrival at
every register and slice clock pin (a throw-away script in the build folder,
``build/top/corr/dump.tcl``; the comparison is ``corr/analyze.py`` and
``corr/an2.py``). Figures are extracted minus global route, in ps, so that a
negative value is a path that the global route read too good.

.. list-table:: Extracted minus global-route slack, endpoint by endpoint
   :header-rows: 1

   * - check
     - endpoints
     - median
     - 1% / 2%
     - worst
   * - setup SS, within 100 ps
     - 936
     - +51.2
     - -13.0 / -
     - -36.4 (250 ps window)
   * - setup SS, top to top registers, within 60 ps
     - 476
     - +47.6 (mean)
     - - / -12.7
     - -14.7
   * - setup SS, top registers to slice pins
     - 111
     - +162 (mean)
     - - / +112.9
     - +87.2
   * - hold SS, within 100 ps
     - 9,235
     - -1.8
     - -45.5 / -
     - -57.1
   * - hold SS, top to top, within 60 ps
     - 3,861
     - -2.0 (mean)
     - - / -17.0
     - -38.8
   * - hold SS, slice-launched, within 60 ps
     - 1,242
     - +18.8 (mean)
     - - / +2.4
     - +0.5
   * - hold FF, within 100 ps
     - 12,917
     - -0.8
     - -39.8 / -
     - -99.9
   * - hold FF, top to top, within 60 ps
     - 9,338
     - -1.5 (mean)
     - - / -12.0
     - -33.6
   * - hold FF, top registers to slice pins
     - 188
     - -32.3 (mean)
     - - / -47.3
     - -51.7

The clock explains most of it. On the extracted wires the top's registers
see the clock 41.6 ps earlier at SS (standard deviation 13.5 ps, from 6.5 to
78.5 ps earlier) and 23.7 ps earlier at FF (10.5 ps), the slice clock pins
only 6.5 to 34.3 ps earlier at SS. The estimate of the global route makes
the tree's wires slower than they are, and unevenly: skew between two
registers can move by tens of ps. Setup is mostly better extracted, by far
on paths into the slices, which the global route reads through long detours
over the slices. Hold moves both ways; its large shifts are on port paths
and paths into the slices, which have tens of ps to spare, and on a few
scan-shift paths between report stations.

Margins chosen. Setup at global route is repaired to 15 ps, which covers the
1 to 2% of near-critical endpoints that the extraction read up to 14 ps
worse. Hold is repaired to 10 ps: a uniform margin that covered the tail
(40 ps and more) would have put delay cells on most of the die (at FF,
2,127 endpoints read under 15 ps at global route, 4,131 under 20, 649 under
10), while the tail is a few endpoints that the first ECO round repairs on
the extracted wires. The slice-launched paths read better extracted by at
least 0.5 ps, so the view's optimism (below) is not hidden by the global
route.

Flow
----

``flow/top/9_groute.tcl``

- Before routing, the edits that the old third round made on the routed
  database: registers on a tree net that also feeds other branches get a
  leaf buffer of their own (``split_mixed_leaves``; 17 registers, the same
  net as before), and buffers of a scan input's chain on the strip beyond a
  slice move into the channel under the port (``move_chain_into_channel``;
  two of ``scan_in[5]``'s buffers, ``place17033`` and ``wire19028``; the other
  two that the old round moved were buffers of the old ECO rounds). Only the changed cells are legalized.
- Global route as before, written as ``9_groute_unrepaired.odb``; with
  ``GROUTE_RESUME=1`` the stage starts from that database and only repairs.
- Buffers with over 250 ps of slew at their loads take BUFx12f (11 did,
  ``wire19421`` at 992 ps on the global-route wires).
- ``repair_margins 15 10`` (``flow/top/eco_procs.tcl``, shared with the
  ECO): repair_design, setup to 15 ps, hold to 10 ps with the HB cells freed,
  delay cells on misses, the slice-launched margin if one is set, hold cells
  trimmed where they cost setup.
- The new and changed cells are legalized (unchanged cells locked) inside a
  ``global_route -start_incremental`` / ``-end_incremental`` pair, and the
  timing is read again on the global-route wires.

``flow/top/10_droute.tcl`` is unchanged: the whole design is routed once.

``flow/top/11_eco.tcl`` has two rounds (``ECO_ROUND`` 1 and 2). Each reads the
extracted SPEF of the stage before, sets the clock groups' pads again on the
extracted wires (as before), upsizes clock drivers and weak buffers, runs
``repair_margins 10 5``, legalizes the changed cells, and then removes the
wires of only the nets it changed: those whose pins changed, or one of whose
cells is new, moved or has another master (``changed_nets``). Global route
gives those nets new guides and ``detailed_route`` runs on the partly routed
database. If the detailed route stops (DRT-1231 on the slice before), the
round removes every signal and clock wire and routes again from the guides,
as the old flow did, and says so in its report. A round that changed no net
writes the database without routing. Each round writes the endpoint slacks as
loaded (``11_eco*_endpoints_start.txt``) and after its repair, before its
route, with a flag for the paths through a changed net
(``11_eco*_endpoints_before_route.txt``), and the list of rerouted nets.

``flow/top/backend.mk``: ``top-eco`` is ``11_eco2.odb``; round 2 extracts
round 1's layout first. ``12_finish.tcl`` loads ``11_eco2.odb``. The groute
stage's stamp now lists ``eco_procs.tcl``, ``clock_groups.tcl`` and
``backend_procs.tcl``, which it sources.

Slice-launched hold margin. Rounds 5 and 6 of the old flow kept 16 ps at FF
and 28 ps at SS on paths that a slice launches, since flat timing found the
slice's timing view 11 ps (FF) and 19 to 20 ps (SS) optimistic on them. That
is now one setting, ``TOP_SLICE_HOLD_EXTRA`` in ``flow/top/backend.mk``
(default ``SS 0 FF 0``), passed to the global-route stage and both ECO rounds
as ``SLICE_HOLD_EXTRA`` and added to each repair's own hold margin. If the
view is not corrected, build with ``TOP_SLICE_HOLD_EXTRA="SS 20 FF 11"``: the
measured error of the view, over margins that already allow for the route
(10 ps at global route, 5 ps in the rounds), which gives 25 / 16 ps in the
rounds against the old 28 / 16 ps.

Run
---

The stages ran by their make recipes' commands, directly (make's content
stamps would have rebuilt the top from synthesis in this worktree), from the
copy of ``8_cts.odb``, with ``TOP_BUILD`` and ``SLICE_VIEWS`` on the copies in
``build/top`` and ``build/slice/views`` (``build/top/run_chain.sh``), 4 threads,
``SLICE_HOLD_EXTRA`` at its default of 0. The six-round build ran at 6 threads.

Two false starts. The first global-route run stopped in the repair on
EST-0104 (inconsistent parasitics state): the leaf buffer and the moved scan
buffers, edited in the session before the global route, leave nets marked
stale that ``estimate_parasitics -global_routing`` does not clear. The stage
now estimates from placement first, which clears them, then from the global
route (``global_route_estimates``); the repair of this run was made with
``GROUTE_RESUME=1`` from the database written after the global route, so the
fixed path in the full stage has not run yet. The first ECO round ran to the
end of its detailed route and then stopped on a parse error, since its script
was edited while the session was reading it; it was run again unchanged, with
the same result up to the route.

Figures
-------

In ps; "est." is the repair's own reading before the route of the changed
nets. The six-round figures are from ``/var/cache/condor-urr-build/top``.

.. list-table:: Two-round flow against the six-round flow
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - hold FF
   * - global route, before repair (six-round flow: no repair)
     - -38.0 (-39.9)
     - -21.3 (-21.3)
     - -9.0 (-9.2)
   * - global route, after repair (15 / 10 ps)
     - +14.3
     - +10.0
     - +10.0
   * - detailed route, extracted
     - **+24.1** (-49.4)
     - **+19.0** (-37.5)
     - **+1.6** (-15.4)
   * - round 1, after repair, est.
     - +20.4 (+5.8)
     - +11.0 (+6.1)
     - +5.2 (+5.0)
   * - round 1 routed, extracted
     - +20.1 (-48.9)
     - +0.9 (-13.6)
     - -17.1 (-4.8)
   * - round 2, after repair, est.
     - +20.1 (+5.2)
     - +6.8 (+5.1)
     - -13.7 (+5.2)
   * - round 2 routed, extracted (finish; TT hold +10.0)
     - **+8.4**
     - **+6.8**
     - **+5.3**
   * - six-round flow after round 6 (finish)
     - +7.1
     - +8.6
     - +3.4

Changes made. Global route: 16 buffers from repair_design; setup 57 buffers
in, 14 out, 290 cells resized (248 of them a Vt swap); 343 hold buffers, 75
hold cells made smaller; 11 buffers upsized to BUFx12f. Round 1: 45 clock
group pads added and 31 removed (group means 640.2 to 724.0 ps at SS on the
detailed route, 673.3 to 699.5 after), 5 buffers upsized, 27 hold buffers,
no setup change. Round 2: 2 pads added, 1 removed, one BUFx2 at 408.7 ps of
slew upsized, 1 hold buffer.

DRC and antenna: the detailed route and round 1 ended with 0 violations and
0 antenna nets, and so did round 2. Slew: one pin over the Liberty limit at
the finish, ``wire19427/A`` at 440.65 ps against 320 (the six-round flow's
worst was 275.3 ps). It sits behind ``wire19421``, which read 992 ps at its
loads on the global-route wires and was made BUFx12f there; the ECO's
``upsize_weak_buffers`` passes over a buffer that is already BUFx12f, and
repair_design did not split the wire. This is open. Clock-pin slew: 71.1 ps
at TT on ``u_slice1/clk`` (the slice clock pin, as in the six-round flow's
71.2 ps); port registers within 22.0 / 26.8 / 29.7 ps of the mean at SS /
TT / FF (six-round: 41.5 / 41.4 / 41.3).

Run times (elapsed, 4 threads): global route 10.6 min of routing in a
12.5 min session before the repair, repair 2.8 min; detailed route 30.1 min;
round 1 21.7 min (repair 1.1 min, route 19.7 min); extraction 18 s; round 2
21.9 min (23 nets changed, detailed route 17.3 min); finish 3.6 min. The
six-round flow took 11.7 min (global route, 6 threads), 19.8
min (detailed route), 131.6 min for six rounds and 1.7 min of extraction.

The incremental route
---------------------

What the installed OpenROAD (26Q2) does. ``global_route -start_incremental``
and ``-end_incremental`` route only the nets that changed between them, and
keep every other guide. ``detailed_route`` keeps every wire in the database
and routes the nets that have none; since OpenROAD's incremental routing
change (issue #5137, PR #6051 for nets new to the router) it leaves routed
nets alone in its first iterations and rips them up only to mend
violations. It has no option to route a list of nets: its workers still
sweep the whole die in iterations 0 and 1, so the time follows the die, not
the number of changed nets.

On this design, round 1: 191 nets changed (113 of them had wires, the rest
were new), of about 30,000. The detailed route took 19.5 min against 30.1
min for the whole design at the same thread count: pin access and track
assignment over the whole design, iteration 0 in 8.7 min with 346
violations (8,287 in the full route), iteration 1 about 8 min, 5 violations
after iteration 2 and 0 after iteration 3, 0 antenna nets; no DRT-1231, so
the fallback to a full reroute did not run.

Slack of the paths that the round did not touch, after its repair and before
its route, against the same endpoints extracted after the route (endpoints
within 100 ps; "untouched" is no changed net on the data path or the launch
clock path, and a capture clock arrival that moved under 0.5 ps):

.. list-table:: Slack movement over round 1's route (ps)
   :header-rows: 1

   * - check
     - untouched endpoints
     - mean
     - 1% / worst
     - touched endpoints, mean / worst
   * - setup SS
     - 12
     - +0.23
     - -0.36
     - 186, -0.73 / -2.58
   * - hold SS
     - 4,413
     - -0.07
     - -4.49 / -4.90
     - 3,584, -1.70 / -21.1
   * - hold FF
     - 5,534
     - -0.39
     - -22.4 / -22.9
     - 6,741, -1.16 / -52.0

Most untouched paths stay within a few tenths of a ps (coupling to the new
wires beside them). The tail at FF is not the router: it is the paths from
the ``rpt_ready`` port into the report output (``rpt_valid_reg``,
``u_fifo.read_ptr[1]_reg``, ``rpt_last_reg``, ``count[0]_reg``). Their input
delay counts from a reference register that ``at_mean_arrival`` chooses when
the constraints are read, and the ECO reads the constraints before the SPEF,
so the choice is made without wires and can land on a register whose clock
then moves with its group's pads. Those four endpoints went from +5.5 ps
(est.) to -17.1 ps at FF with their own clock unchanged, and round 2's
repair could not mend them (-13.7 ps after it). The finish stage, which
reads the constraints after the SPEF as sign-off does, reads the same
layout at +5.3 ps of hold at FF: the ECO's port timing was the artefact.

Findings and open items
-----------------------

- Goal met on this run: setup and hold at or above zero at SS, TT and FF on
  the extracted wires after two rounds (finish: +8.4 ps setup at SS, hold
  +6.8 / +10.0 / +5.3 ps), 0 DRC and 0 antenna, with the slice view as it
  is and no slice-launched extra. One slew violation is open (above).
- The repair at global route did most of the work: the detailed route came
  out at +24.1 ps of setup at SS and +19.0 / +1.6 ps of hold at SS / FF on the
  extracted wires, with no ECO round, where the six-round flow stood at
  -49.4 / -37.5 / -15.4 ps at the same point.
- The clock group pads of round 1 (45 added, 31 removed) are what moved
  timing most after the detailed route: they shift whole groups by 24 ps
  steps. The tree stage's balance on estimated wires does not hold on the
  routed ones (group means 640 to 724 ps at SS), so the extracted figures do
  call for the re-balance after the detailed route, which stays in round 1.
- Port-launched hold paths: the ECO reads the constraints before the SPEF,
  so ``at_mean_arrival`` picks the port reference register on arrivals
  without wires, while the finish stage and sign-off pick it on extracted
  arrivals. ``11_eco.tcl`` now reads the SPEF first and the constraints
  after it, as ``12_finish.tcl`` does. This change was made after the run
  and has not run; the run's rounds read the constraints first.
- Not run here: make itself (the stamps would rebuild from synthesis in a
  fresh worktree); the full global-route stage in one session with the
  EST-0104 fix; ``TOP_SLICE_HOLD_EXTRA`` other than 0; the README's lines
  on "six ECO rounds" (not this job's file).
