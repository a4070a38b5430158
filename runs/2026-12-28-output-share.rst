The top's estimate of an output share, and run E
================================================

Run D (runs/2026-12-27-eco-route-sessions.rst) signed off both levels at the
release bars, and flat timing failed one row of the slice port budget table:
``qh_data`` setup at ``u_slice7/qh_data[3]``, 729.6 ps against a budget of
715 ps (-14.6 ps). The top's finish stage repairs such shares with Vt swaps
(``meet_port_budgets`` in flow/top/port_budgets.tcl), but it had found no
``qh_data`` pin within its 8 ps guard. This record gives the cause, the
change of commit ``83967ab``, a trial of it on run D's layouts, and run E.

Where the estimate went wrong
-----------------------------

Two probes ran on run D's layouts: an OpenSTA session with flat timing's own
set-up (``scripts/flat_timing/flat_timing.tcl`` up to its timing step, func
mode, SS), and an OpenROAD session on the top's final database with its
slice views, as the finish stage loads it.

- **The register arrival is not the gap.** The top's estimate of the mean
  late arrival at u_slice7's registers (its clk pin's late arrival, 442.8 ps,
  plus the view stage's mean late register insertion, 346.8 ps) is
  789.6 ps; flat timing has 786.7 ps. At u_slice0: 752.4 against 752.3 ps.
  Run D's record compared the registers' late arrival with the column
  "at the cells behind its clk pin" of flat timing's summary. That column
  is not the late arrival (u_slice7: 422.6 ps there, 442.8 ps late at the
  pin in the top's path report), so the 364.1 ps read there as the slice's
  insertion, and the 17 ps gap drawn from it, were wrong.
- **The required time is.** For ``u_slice7/qh_data[3]`` the top's timing has
  the required time at the pin at 1,055.9 ps; flat timing, which reads an
  output at the slice's port driver since the slice pin has no timing node,
  has 1,027.1 ps. The worst path is the same in both: from
  ``qh_data[3]_reg`` in the slice, out through the port driver
  ``output161`` (BUFx2), ten top buffers along the spine to
  ``u_notice.entries[171]_reg``.
- **The net at the pin.** The port driver sees 24.7 fF, where the slice's
  constraints set a load of 10 fF on its outputs. Flat timing gives the net
  from the driver to the top's first buffer (``place16196``) 55.2 ps with
  195.7 ps of slew at its end. The view's arc ends at the pin with the whole
  load lumped there (pin slew 120.0 ps), and the top gives the wire from
  the pin 32.1 ps with 149.2 ps of slew, so ``place16196`` is also 5.4 ps
  faster in the top's timing (55.6 against 61.0 ps). The 28.8 ps between
  the two required times is these 5.7 ps at ``place16196`` (required times
  at its input 1,088.0 and 1,082.3 ps) and the 23.1 ps more wire that flat
  timing counts from the driver; less the 2.9 ps by which the top's
  register arrival reads late, the share reads 25.9 ps low (703.7 against
  729.6 ps). The arrival at ``place16196/A`` itself differs by 5.0 ps
  (1,062.1 and 1,067.1 ps).

Over all 1,320 timed slice output pins of run D, flat timing's share less
the top's estimate read from -60.9 to +65.0 ps; the large differences are
on pins far from their budget, where the two pick different worst paths
(``scan_out[3]``, ``lw_done``, ``ev_credit``). Within 30 ps of the budget
the largest was the 25.9 ps at ``u_slice7/qh_data[3]`` (and 26.4 ps at
``u_slice7/qh_data[8]``); every pin over 5 ps there has a long net at the
pin. With the wire from the pin to its first load added once more to the
estimate, flat timing read at most 1.7 ps over it for the pins within 30 ps
of their budget, and at most 7.2 ps over it within 150 ps (``u_slice3``
``qh_data`` pins with 2.5 to 5.1 ps of wire), under the finish's 8 ps guard.
Adding it makes the estimate up to 33.0 ps pessimistic on other pins, which
costs only Vt swaps.

Commit 83967ab
--------------

``port_share`` in flow/top/port_budgets.tcl adds, for an output, the delay
from the pin to the first load on the worst path to the share. The finish's
repair, its guard (8 ps) and its hold limit for a swap (5 ps) are as
before. The same figure serves the second ECO round's check that a hold-share
repair leaves the setup share within its budget, where it is now more
careful on outputs.

Trial on run D's layouts
------------------------

The finish stage at ``83967ab`` ran on run D's second ECO round's database
and extraction (three corners, four threads, 9 minutes), then flat timing in
both modes at SS and FF on its netlist, with run D's slice, and the budget
table.

- The finish now listed ``u_slice7/qh_data[3]`` at 735.8 ps against its
  715 ps budget and swapped four of its top buffers to SLVT
  (``place16196``, ``place16194``, ``wire18885``, ``place16195``) to
  702.8 ps; 14 Vt swaps for the port budgets in all (6 in run D's finish),
  none left over its budget by the estimate.
- Flat timing: **FLAT TIMING PASS**. Judged slacks as in run D (setup +5.9 ps
  at SS, hold +27.4 ps at SS and +4.8 ps at FF). Every row of the budget
  table at zero or more in both modes: ``qh_data`` setup +11.4 ps (703.6 ps
  at ``u_slice7``), ``qh_data`` hold +16.1 ps; narrowest rows ``scan_in``
  setup in shift +6.0 ps, ``lki_data`` setup +9.0 ps.
- The first finish session of the trial wrote its database, DEF and
  netlist and then ended with a non-zero exit before its reports; its
  error output was not kept. A second session, the same but for its
  thread count, ended cleanly and wrote the same netlist byte for byte.
  The first was started before a comment in flow/top/12_finish.tcl was
  edited, and whether that edit stopped it was not found.

This trial is on run D's layouts with the finish alone run again; it is not
a sign-off of those layouts, and no sign-off command ran on them.

The slice's timing view on run D's layouts
------------------------------------------

The sessions of ``make view-check`` ran on run D's slice views, netlists and
SPEF files (the top's netlist as run D signed it off, not the trial's),
outside the build folder, two at a time on two threads each. **15 of the
84 figures are more than 3 ps from flat timing** (69 within; 61 within on
the release 1.0 layouts):

- the scan ports at every corner: inputs early and late at TT and FF (up
  to +8.5 ps, ``u_slice5/scan_in[3]``), outputs late at every corner (up to
  -16.6 ps, ``u_slice4/scan_out[3]``);
- ``tick`` early at SS and TT (-4.8 and -5.0 ps) and late at SS (+3.4 ps);
- ``rst_n`` early at SS and TT (-3.3 and -3.1 ps);
- ``qh_credit`` late at SS (+3.1 ps), ``rpt_credit`` late at TT (-3.9 ps),
  ``qh_data`` late at FF (-5.6 ps, ``u_slice4/qh_data[3]``).

Every other group, early and late, is within 3 ps at every corner. The
check compares each group's worst figure; at single pins with a long net
on the top's side the two differ more, as above.

Run E
-----

``make signoff THREADS=12`` in a clone with a build folder that started
empty, at 00:22 UTC at commit ``165ad3a``. At 01:13, while the slice's
global route ran and the top stood at its scan stage, the clone moved to
commit ``83967ab``. The two commits differ in flow/top/port_budgets.tcl and
flow/top/12_finish.tcl only, which the top's ECO and finish stages read
first, so every stage of the run read the files of ``83967ab``. It is still
not one make command at one commit.

Stage times, seconds. Slice (six threads): synthesis 41, floorplan 8, power
grid 58, scan 8, placement 505, placement repair 123, abstract 12, clock tree
510, global route 2,228, detailed route 1,654, ECO 1,688, Vt stage 89,
finish 18, GDS 12, extraction 30, views 163, 150 and 186. Top: synthesis 15,
floorplan 7, power grid 386, scan 6, placement 313, placement repair 35
(beside the slice), then clock tree 508, global route 1,314, detailed route
1,596, ECO round 1 1,205, extraction 27.

**Slice: SIGNOFF PASS at the release bars, 29 checks** (frozen, antenna,
rebuilt, levels and faults not applicable): setup +7.4 ps at SS; hold +16.2
/ +11.3 / +3.5 ps at SS / TT / FF; clock-pin slew 59.5 ps at TT (run D:
48.7 ps; the bar is 60 ps); port registers 31.3 ps from the mean; 53,443
placed cells; 70.35 mW at TT; IR drop 0.18%; mutants 26 of 30 and 20 of 20
in control logic; DRC clean on the command's sample of 68 of 336 windows.

**Top: stopped in ECO round 2.** Round 1 routed in one session with no
violation (53 clock group pads added and 46 removed, 187 hold buffers, 538
nets changed). Round 2 made 24 hold-share delay cells (smallest share
margin -6.8 ps at ``u_slice6/lki_data[0]``, FF, before them) and changed 60
nets; its incremental global route of 42 nets ended with an overflow of one
track on M2, and GRT-0116 stopped the stage and make at 03:51. The
sign-off and the own checks of the top did not run in the make command.

Commit ``1cdebe1`` lets the incremental global route of an ECO round end
with congestion and print its table; the detailed route that follows
judges the wires, and the round still fails on any violation it leaves.
Commit ``f73b3ec`` gives the slice's ECO and Vt stages the same flag. Those
stages have left no congestion on record, the flag changes nothing where
none is left, and they have not run with it yet.

Run E, continued
~~~~~~~~~~~~~~~~

The rest of run E ran outside make, on run E's slice and its top's first
ECO round, with the flow scripts of ``1cdebe1`` (six threads): round 2 again
(the same 24 delay cells and 60 nets, overflow 1 on M2, then the detailed
route: 67, 5, 4, then **0 violations**, antenna clean), the extraction, the
finish and the GDS, with the make recipes' commands. Round 1 was not run
again at ``1cdebe1``; its global route had ended without congestion, where
the new flag changes nothing.

- Finish: 10 Vt swaps for the slice port budgets, none left over its
  budget by the estimate (``u_slice7/qh_data[3]`` 711.5 ps against 715 ps
  before its swaps); smallest hold-share margin +4.7 ps
  (``u_slice2/lki_data[8]``, FF). Extracted, with the slice views: setup
  +10.9 ps at SS, hold +20.4 / +15.7 / +8.0 ps at SS / TT / FF. Clock-pin
  slew at the slice pins: 69.4 ps at SS, **61.1 ps at TT** (two pins over
  60 ps, worst ``u_slice0/clk``), 57.5 ps at FF.
- SLVT share: slice 4.8%, top 2.7% of the final netlists' cells: PASS.
- Flat timing (``scripts/flat_timing/flat_timing.tcl`` in four sessions and
  the budget table, as ``make flat-timing`` runs them, with the fifth run as
  the before column): **FLAT TIMING PASS**. Judged slacks: setup +8.4 ps at
  SS in func mode (+591.5 ps in shift), hold +26.0 ps at SS and +6.5 ps at
  FF in both modes. Every row of the budget table has a margin of zero or
  more in both modes: ``qh_data`` setup +22.5 ps (692.5 ps at
  ``u_slice7``); narrowest ``lki_data`` hold +6.5 ps
  (``u_slice6/lki_data[9]``), ``rpt_last`` setup +10.6 ps, ``rpt_valid``
  setup +11.0 ps, ``scan_in`` setup in shift +11.7 ps. The table is in
  doc/budget_table.rst as the after column.
- Scan shift (``make checks`` with the final databases of these layouts):
  **PASS**, the slice's 4 chains (2,949 cycles) and the top's 9 chains
  through the slices (11,020 cycles). Four-state reset simulation: **PASS**,
  both orders of the reset pins.
- The top's sign-off at the release bars was started on these layouts at
  04:55 UTC (``-j 9``, beside the checks above and a CI dry run) and had not
  ended when this record was written, so the flat IR sum, which reads both
  levels' sign-off runs, did not run either. By 06:00 UTC its log showed 20
  checks passed and none failed: lock, size, structure, design, equiv,
  coverage, bench, rtl, gatesim, mutants, grid, placement, lvs, macros,
  power, crossings, electrical, parasitics, corners and slack (30 of 30
  items). Constrained, clocks, exceptions, sdc, ir, routing, drc, levels,
  goals and record had not reported. No sign-off verdict of the top is
  claimed for run E.

The rest of the top's sign-off of run E
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off started at 04:55 stopped with the session at about 06:00,
after its slack check. The checks that had not reported ran again on the
same layouts from 06:25 as ``signoff run signoff/condor_urr.toml --only
constrained,clocks,exceptions,sdc,ir,routing,drc,levels,goals`` (three
cores, low priority, beside run F), which is no sign-off: a release run
takes no ``--only``. Constrained, clocks, exceptions, sdc, ir (VDD 1.89%,
VSS 1.77% against 2.5%), routing, drc and levels passed. Goals failed as a
partial run must: it reads figures that only the checks of the first run
measured (die area, the bench figures), and this run had none of them.
Together the two runs passed every check of the top but goals and record,
which were not judged on these layouts, so run E has no top verdict and
no IR sum.

What is left
------------

- A single ``make signoff`` from an empty folder at one commit, to the end,
  with the top's sign-off; run E is one make command at two commits that
  stopped in the top's second ECO round, and was completed outside make.
- The top's sign-off of run E's layouts, and the flat IR sum after it.
- Clock slew at the slice pins: 61.1 ps at TT on ``u_slice0/clk`` in run E
  (58.7 ps in run D), over the 60 ps of the requirement; the sign-off
  command does not judge a hard macro's clock pin, the top's finish report
  does. The slice's own clock-pin slew read 59.5 ps at TT in run E, against
  48.7 ps in run D.
- The slice's timing view: 15 of 84 figures more than 3 ps from flat timing
  on run D's layouts, the scan ports the largest.
- The top loads ``qh_data`` outputs with up to 24.7 fF against the 10 fF of
  the slice's constraints; the finish now covers it in the estimate, not at
  the cause (a top buffer beside the pin).
