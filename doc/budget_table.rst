Slice port budget table
=======================

Every ``urr_slice`` port has a budget in the slice constraint set. It is the part
of a one-cycle path across the boundary that lies outside the slice, counted from
the mean clock arrival at the slice's registers (Condor-URR specification,
section Slice port budgets). The one constraint set serves all eight places, so
each budget must cover the worst of them. This table sets each budget beside the
worst figure that flat timing of the assembled subsystem gives over the eight
instances, and the margin between the two.

How the table is made
---------------------

``make flat-timing`` times the routed subsystem flat in OpenSTA, in four
sessions: functional and scan shift mode, each at SS (0.63 V, 100 C) for setup
and hold and at FF (0.77 V, 0 C) for hold. Up to the fourth run the sessions at
SS timed setup only. Each session reads the kit's Liberty for its
corner with the SRAM's typical view, the top's final netlist and the slice's
final netlist, which is linked into all eight instances. It then reads the top's
SPEF and the slice's SPEF into each instance (``read_spef -path``). ASAP7 has one
set of extraction rules, so one slice SPEF serves both corners. The top's
constraints of the mode are read last, with clocks propagated as after the clock
tree. The slice constraints are not read in these sessions, because the top's
clock reaches the slice registers through the slice's own tree. The SRAM keeps
the 10% derate that the slice constraints give it.

The budgets come from the slice constraint set of each mode, so a rebudget needs
no change here. A figure is measured as the slice constraints measure the delay
that it is compared with. The slice constraints name the register nearest the
mean clock arrival as the reference of every port delay, and OpenSTA counts from
its late arrival on setup paths and from its early arrival on hold paths. We
therefore count setup figures from the mean late arrival over the instance's
registers and hold figures from the mean early arrival. Only paths launched by
``clk`` are taken.

.. list-table:: Figures and margins
   :header-rows: 1

   * - port
     - check
     - worst flat figure
     - margin
   * - input
     - setup, SS
     - latest arrival at the slice pin, less the mean late clock arrival
     - maximum budget less the figure
   * - input
     - hold, SS and FF
     - earliest arrival at the slice pin, less the mean early clock arrival
     - the figure less the minimum budget
   * - output
     - setup, SS
     - period less the setup uncertainty, plus the mean late clock arrival, less
       the required time at the slice pin
     - maximum budget less the figure
   * - output
     - hold, SS and FF
     - mean early clock arrival plus the hold uncertainty, less the hold
       required time at the slice pin
     - the figure less the minimum budget

An output's figure is the output delay that would give the slice pin the same
required time in the slice constraints as it has in the flat design. The slice
pin has no node in the timing graph, so an input is read at the cell inputs that
its pin feeds inside the slice, and an output at the output of the cell that
drives it. The short wire between the pin and the slice's port buffer therefore
counts with the outside. A bus is one row, with the worst bit over all eight
instances, and the instance named is the one with the least margin. The
generated CSV also names the bit.

For example, an output whose required time at the slice pin lies 900 ps after
the edge, in an instance whose registers see the clock 773 ps after it on
average, has a figure of 1000 - 30 + 773 - 900 = 843 ps. Against a budget of
700 ps its margin is -143 ps.

In shift mode the top's constraints hold ``scan_en`` at 1. OpenSTA passes no
rising edge through an ICG cell whose test enable is held at 1, so the shift
sessions of the first two runs left every register behind a clock gate without
a clock. From the third run on, the shift sessions move that hold from the port
to the SE pins of the scan flops, so that shift paths stay selected, and leave
each clock gate's test enable free, so that the gate passes the clock as it
does with its test enable at 1.

``make flat-timing`` fails when a setup or hold slack at SS or a hold slack at
FF is negative anywhere in the flat design or a port margin is negative. Up to
the fourth run hold at SS was timed but not judged. It also fails
when the check cannot be trusted:

- a module or port of the netlists does not link, other than the tap cells,
  which have no timing view
- a slice port is left unconnected on either side, or the net through it has
  other than one driver
- a net with loads is left without parasitics, fully or in part
- the top's constraints give a warning, or the two levels' constraint sets
  disagree on the period or uncertainty of ``clk``
- a slice port has no maximum or minimum delay in the slice constraints of a
  mode and is neither a clock nor held constant
- a port bit of an instance is timed in neither mode

The output of ``make flat-timing`` is written to ``build/flat_timing``
(``FLAT_TIMING_DIR``): ``summary.txt`` with the slacks and the verdict,
``budget_table.txt`` and ``budget_table.csv`` with every row, and
``budget_table.rst`` with the table below. Given an earlier
``budget_table.csv`` in ``FLAT_TIMING_BEFORE``, the generated table fills its
after columns from the new run. ``make flat-timing-cases`` shows that the check
fails on its bad inputs in ``tests/cases``: one slice's SPEF left out, every
cell of one slice 20% faster on early paths (hold at SS), and the event input
budget cut to 100 ps.

First run
---------

The first run of ``make flat-timing`` on the final layouts of both levels
(2026-12-25, the slice after its ECO stage, the top after its ECO stage and the
repair of seven register clocks) failed. TT was not timed. The four sessions
took about 16 minutes, two at a time on two threads each.

.. list-table:: Worst flat slack, first run (ps)
   :header-rows: 1

   * - mode
     - check
     - corner
     - worst slack
     - total negative slack
     - failing endpoints
   * - func
     - setup
     - SS
     - -34.9
     - -878.8
     - 39
   * - func
     - hold
     - FF
     - -26.3
     - -632.0
     - 193
   * - shift
     - setup
     - SS
     - 485.1
     - 0
     - 0
   * - shift
     - hold
     - FF
     - -3.4
     - -4.0
     - 2

Second run
----------

The second run of ``make flat-timing`` (2026-12-25) timed the layouts of the
second back-end pass: the slice after its ECO stage with hold cells sized down,
the top after two ECO rounds with its clock groups padded again on extracted
wires. The budgets were not revised, so its port rows measure the same budgets
again; its budget table is the generated one in
``build/flat_timing/budget_table.rst`` and is not copied here. It failed with 25
findings. TT was not timed. The four sessions took about 12 minutes, two at a
time on two threads each.

.. list-table:: Worst flat slack, second run (ps)
   :header-rows: 1

   * - mode
     - check
     - corner
     - worst slack
     - total negative slack
     - failing endpoints
   * - func
     - setup
     - SS
     - -66.6
     - -66.6
     - 1
   * - func
     - hold
     - FF
     - -6.1
     - -140.4
     - 88
   * - shift
     - setup
     - SS
     - 473.5
     - 0
     - 0
   * - shift
     - hold
     - FF
     - +3.8
     - 0
     - 0

The one setup miss is the top's ``scan_in[5]`` port into ``u_slice4``'s
``scan_in[1]``. The port rows that miss, with the worst instance:

.. list-table:: Port margins under zero, second run (ps)
   :header-rows: 1

   * - mode
     - port
     - check
     - margin
     - instance
   * - func
     - ``ev_credit``
     - hold
     - -33.4
     - u_slice4
   * - func
     - ``lko_data[*]``
     - hold
     - -20.2
     - u_slice6
   * - func
     - ``qh_data[*]``
     - hold
     - -24.8
     - u_slice4
   * - func
     - ``qh_valid``
     - setup
     - -82.4
     - u_slice3
   * - func
     - ``rpt_data[*]``
     - hold
     - -52.2
     - u_slice3
   * - func
     - ``rpt_last``
     - hold
     - -31.1
     - u_slice3
   * - func
     - ``rpt_valid``
     - hold
     - -26.0
     - u_slice5
   * - func
     - ``scan_in[*]``
     - setup
     - -106.5
     - u_slice4
   * - func
     - ``scan_out[*]``
     - hold
     - -40.5
     - u_slice7
   * - shift
     - ``ev_credit``
     - hold
     - -33.6
     - u_slice4
   * - shift
     - ``qh_valid``
     - setup
     - -72.8
     - u_slice3
   * - shift
     - ``rpt_last``
     - hold
     - -31.2
     - u_slice3
   * - shift
     - ``rpt_valid``
     - hold
     - -26.2
     - u_slice5
   * - shift
     - ``scan_in[*]``
     - setup
     - -409.4
     - u_slice4

The other findings are the registers that no clock reaches in the shift
sessions, as in the first run: 8,579 per slice and 5,820 in the top, behind
clock gates whose SE pin shift mode holds at 1.

Third run
---------

The third run of ``make flat-timing`` (2026-12-26) timed the slice of the
second pass and the top after its fourth ECO round
(runs/2026-12-26-top-eco-rounds.rst), with the shift sessions' clock gates
passing the clock as described above. The budgets were not revised. It failed
with 20 findings. TT was not timed. The four sessions took 20 minutes, one at a
time on two threads, beside other runs.

.. list-table:: Worst flat slack, third run (ps)
   :header-rows: 1

   * - mode
     - check
     - corner
     - worst slack
     - total negative slack
     - failing endpoints
   * - func
     - setup
     - SS
     - +6.3
     - 0
     - 0
   * - func
     - hold
     - FF
     - -3.7
     - -51.8
     - 40
   * - shift
     - setup
     - SS
     - +496.8
     - 0
     - 0
   * - shift
     - hold
     - FF
     - -3.7
     - -51.8
     - 40

No register is left without a clock in any session. With the clock gates
passing the clock, the shift sessions time the same register-to-register paths
as the functional ones, and their hold figures at FF equal them. The worst hold
paths run from a slice's ``rpt_data`` output registers into registers of a
report station (``u_slice3/rpt_data[18]_reg`` to station 3's
``u_south.g_place[0].header[12]_reg``, -3.7 ps). The top's own timing, with the
slice's timing view in place of its netlist, put every hold path at +7.1 ps or
more at FF on this layout. The port rows that miss are the same as in
the second run, with the same signs; ``scan_in[*]`` at setup is now -15.3 ps in
func mode (-106.5 ps before) and -308.6 ps in shift mode (-409.4 ps).

.. list-table:: Port margins under zero, third run (ps)
   :header-rows: 1

   * - mode
     - port
     - check
     - margin
     - instance
   * - func and shift
     - ``ev_credit``
     - hold
     - -32.3
     - u_slice4
   * - func and shift
     - ``lko_data[*]``
     - hold
     - -26.2
     - u_slice2
   * - func and shift
     - ``qh_data[*]``
     - hold
     - -23.4
     - u_slice4
   * - func and shift
     - ``qh_valid``
     - setup
     - -78.9
     - u_slice3
   * - func and shift
     - ``rpt_data[*]``
     - hold
     - -52.1
     - u_slice4
   * - func and shift
     - ``rpt_last``
     - hold
     - -30.7
     - u_slice3
   * - func and shift
     - ``rpt_valid``
     - hold
     - -26.2
     - u_slice5
   * - func
     - ``scan_in[*]``
     - setup
     - -15.3
     - u_slice0
   * - shift
     - ``scan_in[*]``
     - setup
     - -308.6
     - u_slice0
   * - func and shift
     - ``scan_out[*]``
     - hold
     - -41.1
     - u_slice7

These rows are what the rebudget has to settle. Each is a port whose budget in
the slice constraint set does not hold in the flat design: for a hold row the
shortest path outside the slice is shorter than the slice's minimum budget
assumes, for a setup row the longest is longer than its maximum budget allows.

Fourth run
----------

The fourth run of ``make flat-timing`` (2026-12-26) timed the top after its
fifth ECO round, which gave hold paths launched by a slice a margin of 16 ps
after the third run (runs/2026-12-26-top-eco-rounds.rst). The budgets were not
revised. It failed with 18 findings, all of them port margins; every judged
slack passes. The four sessions took 20 minutes, one at a time on two
threads, beside other runs.

.. list-table:: Worst flat slack, fourth run (ps)
   :header-rows: 1

   * - mode
     - check
     - corner
     - worst slack
     - total negative slack
     - failing endpoints
   * - func
     - setup
     - SS
     - +3.8
     - 0
     - 0
   * - func
     - hold
     - FF
     - +3.6
     - 0
     - 0
   * - shift
     - setup
     - SS
     - +499.4
     - 0
     - 0
   * - shift
     - hold
     - FF
     - +3.6
     - 0
     - 0

Hold at SS is not judged by the check, and it misses: -7.2 ps on 35 endpoints
in both modes (-13.9 ps on 311 in the third run). The sessions at SS write
only their setup paths, so these endpoints were not read one by one. The top's
own timing through the slice's timing view puts hold at SS at +8.0 ps or more
on this layout; the slice alone passes hold at SS.

The port rows that miss, with the worst instance; func and shift agree except
for ``scan_in[*]``:

.. list-table:: Port margins under zero, fourth run (ps)
   :header-rows: 1

   * - port
     - check
     - margin
     - instance
   * - ``ev_credit``
     - hold
     - -33.2
     - u_slice4
   * - ``lko_data[*]``
     - hold
     - -25.7
     - u_slice2
   * - ``qh_data[*]``
     - hold
     - -23.9
     - u_slice4
   * - ``qh_valid``
     - setup
     - -82.9
     - u_slice3
   * - ``rpt_data[*]``
     - hold
     - -51.9
     - u_slice3
   * - ``rpt_last``
     - hold
     - -30.9
     - u_slice3
   * - ``rpt_valid``
     - hold
     - -26.6
     - u_slice5
   * - ``scan_in[*]``
     - setup
     - -17.7 (func), -308.7 (shift)
     - u_slice0
   * - ``scan_out[*]``
     - hold
     - -39.6
     - u_slice7

Fifth run
---------

The fifth run (2026-12-26) timed the top after its sixth ECO round, which gave
paths launched by a slice a hold margin of 28 ps at SS in the top's own timing
(runs/2026-12-26-eco-round6.rst), and judged hold at SS for the first time. The
fourth run's layout fails that judgement: its summaries, read again with hold at
SS judged, give -7.2 ps on 35 endpoints in both modes. The budgets were not
revised. The run failed with 18 findings, all of them port margins; every
judged slack passes. The four sessions took 10 minutes, two at a time on three
threads, beside a sign-off run and a slice build (6.7 GB each).

.. list-table:: Worst flat slack, fifth run (ps)
   :header-rows: 1

   * - mode
     - check
     - corner
     - worst slack
     - total negative slack
     - failing endpoints
   * - func
     - setup
     - SS
     - +5.6
     - 0
     - 0
   * - func
     - hold
     - SS
     - +3.7
     - 0
     - 0
   * - func
     - hold
     - FF
     - +2.9
     - 0
     - 0
   * - shift
     - setup
     - SS
     - +497.4
     - 0
     - 0
   * - shift
     - hold
     - SS
     - +3.7
     - 0
     - 0
   * - shift
     - hold
     - FF
     - +2.9
     - 0
     - 0

The port rows that miss, with the worst instance; func and shift agree except
for ``scan_in[*]``. Hold rows now take the worse of SS and FF, and SS binds
every one of them: read at FF alone (the same sessions with the SS hold lines
left out), they are within 1 ps of the fourth run's.

.. list-table:: Port margins under zero, fifth run (ps)
   :header-rows: 1

   * - port
     - check
     - margin (SS and FF)
     - margin at FF alone
     - instance
   * - ``ev_credit``
     - hold
     - -52.4
     - -33.1
     - u_slice4
   * - ``lko_data[*]``
     - hold
     - -60.8
     - -26.6
     - u_slice2
   * - ``qh_data[*]``
     - hold
     - -70.9
     - -23.3
     - u_slice4
   * - ``qh_valid``
     - setup
     - -82.0
     - 
     - u_slice3
   * - ``rpt_data[*]``
     - hold
     - -104.0
     - -52.6
     - u_slice5 (u_slice3 at FF)
   * - ``rpt_last``
     - hold
     - -55.1
     - -30.3
     - u_slice4 (u_slice3 at FF)
   * - ``rpt_valid``
     - hold
     - -49.5
     - -26.1
     - u_slice4 (u_slice5 at FF)
   * - ``scan_in[*]``
     - setup
     - -16.1 (func), -309.2 (shift)
     - 
     - u_slice0
   * - ``scan_out[*]``
     - hold
     - -72.3
     - -41.0
     - u_slice7

Sixth run
---------

The sixth run (2026-12-26) timed the slice rebuilt on the revised budgets
(runs/2026-12-26-rebudget.rst) with the top of ECO round 6, which was built on
the previous slice's views. It checks the slice's side of the new budgets
against the unchanged top. It is not the after column of the rebudget, which
needs the top rebuilt on the new slice too. The four sessions were run
directly with the commands of ``make flat-timing`` (5.5 minutes each, two at a
time on two threads), and the table with the fifth run as its before column.

.. list-table:: Worst flat slack, sixth run (ps)
   :header-rows: 1

   * - mode
     - check
     - corner
     - worst slack
     - total negative slack
     - failing endpoints
   * - func
     - setup
     - SS
     - -17.9
     - -46.6
     - 4
   * - func
     - hold
     - SS
     - +18.5
     - 0
     - 0
   * - func
     - hold
     - FF
     - +4.8
     - 0
     - 0
   * - shift
     - setup
     - SS
     - +497.4
     - 0
     - 0
   * - shift
     - hold
     - SS
     - +12.1
     - 0
     - 0
   * - shift
     - hold
     - FF
     - +3.7
     - 0
     - 0

Every port row has a margin of zero or more under the revised budgets except
one: ``evb_data`` setup at ``u_slice3/evb_data[19]``, whose input arrives
785.7 ps after the mean late clock arrival against a budget of 750 ps (-35.7
ps). Its paths are the four setup misses. The top's side of that path was
repaired against the previous slice's view, which gave the input more time
inside the slice. The other hold rows that failed in the fifth run now pass
with 21 to 26 ps (``ev_credit``, ``lko_data``, ``qh_data``, ``rpt_data``,
``scan_out``).

Rebudget
--------

The budgets were revised once, from the fifth run, as the specification
derives them (section Slice port budgets): by interface, each from the worst
flat figure of its ports over the eight places plus a guard band of 17 ps. The
fifth run is the table's before column, not the first, because the first four
timed a top whose clock tree was still being repaired and they did not judge
hold at SS, which binds every hold row. The first flat run on both levels
rebuilt with the revised constraint set (the seventh) found three rows over
their budgets on the top's side. They were fixed in the top's implementation,
not budgeted again, and the after columns come from the run that followed (the
eighth).

Seventh run
-----------

The seventh run (2026-12-26) timed both levels as rebuilt on the revised
budgets: the slice of the rebudget (runs/2026-12-26-rebudget.rst) and the top
rebuilt from its clock tree on that slice's views
(runs/2026-12-26-top-rebuild.rst). The four sessions ran with ``make -j 2
flat-timing THREADS=2`` in about 5.5 minutes each. Every slack passed, but three
port rows missed their setup budgets, all on the top's side of the boundary:
``rpt_valid`` by 13.2 ps and ``rpt_last`` by 10.0 ps at ``u_slice1``, and
``lw_data`` by 1.7 ps at ``u_slice7/lw_data[20]``. The top's own timing through
the slice views passed those paths with 196, 108 and 249 ps to spare, because
it sees only whole paths and the slice's side of them is short. The top's
finish stage therefore now measures the top's share of every slice port path
against the slice's budget at SS and gives the shares within 8 ps of their
budget faster Vt flavours (flow/top/port_budgets.tcl). On this layout it
swapped three cells.

Eighth and ninth runs
---------------------

The eighth run timed the same layouts after that stage, with the same commands
and the fifth run as the before column (``FLAT_TIMING_BEFORE``, which now
defaults to the committed ``runs/flat_timing_run5_budget_table.csv``). The
slacks are those of the seventh run, since the swapped cells are on none of the
worst paths, and every port row has a margin of zero or more, so ``make
flat-timing`` passes with no finding. The narrowest rows are ``ev_credit`` hold
(0.6 ps at ``u_slice4``), ``tick`` hold (7.0 ps), ``ready`` hold (9.5 ps),
``rpt_valid`` setup (10.4 ps) and ``lw_data`` setup (10.7 ps). This is the after
column of the rebudget.

The ninth run timed the final layouts once more, after the finish was run again
with its extraction in a session of its own (runs/2026-12-26-top-rebuild.rst).
The netlists are the same, and every slack and every row of the table came out
as in the eighth run, so the tables below serve both.

.. list-table:: Worst flat slack, seventh and eighth runs (ps)
   :header-rows: 1

   * - mode
     - check
     - corner
     - worst slack
     - failing endpoints
   * - func
     - setup
     - SS
     - +18.1
     - 0
   * - func
     - hold
     - SS
     - +18.5
     - 0
   * - func
     - hold
     - FF
     - +5.0
     - 0
   * - shift
     - setup
     - SS
     - +572.6
     - 0
   * - shift
     - hold
     - SS
     - +12.7
     - 0
   * - shift
     - hold
     - FF
     - +4.0
     - 0

Release run
-----------

The release run of release 1.0 (runs/2026-12-27-release-1.0.rst) timed the
final layouts of the clean build at commit ``43b36af`` with the same commands,
the fifth run again as the before column. Every judged slack passes: setup
+11.5 ps and hold +25.3 ps at SS and hold +2.8 ps at FF in func mode, setup
+573.4 ps and hold +25.3 ps at SS and hold +5.6 ps at FF in shift mode. Two
rows miss, the same in both modes, so ``make flat-timing`` fails with four
findings:

- ``lko_data`` hold, -11.5 ps at ``u_slice6/lko_data[0]`` (-91.5 ps against a
  budget of -80 ps). The pin drives a crossbar register directly, and that
  register is clocked about 50 ps after the mean arrival of the top's
  registers, through clock group pads.
- ``scan_out`` hold, -0.3 ps at ``u_slice7/scan_out[3]`` (-90.3 ps against
  -90 ps).

Both stand in signoff/pending. The rebudget is not reopened for them: the fix
belongs to the top's implementation (run record, Flat timing). The next
narrowest rows are ``rpt_data`` hold (1.1 ps), ``rpt_credit`` setup (2.5 ps),
``ev_credit`` hold (3.1 ps), ``ready`` hold (6.3 ps) and ``lw_data`` setup
(8.4 ps). The eighth and ninth runs' tables, in which every row had a margin
of zero or more, are in this file's history up to commit ``b98c3d9``.

Runs D and E
------------

Run D (runs/2026-12-27-eco-route-sessions.rst) timed the final layouts of a
build from an empty folder, signed off at both levels. Every judged slack and
every hold row passed, and one setup row missed in both modes: ``qh_data``,
-14.6 ps at ``u_slice7/qh_data[3]`` (729.6 ps against 715 ps). The top's
finish had read that share 25.9 ps low, since flat timing reads an output
from the slice's port driver and counts the whole net to the top's first
load, where the top's timing through the view counts the wire from the pin.
The finish now counts that wire twice (runs/2026-12-28-output-share.rst).
With that finish run again on run D's layouts, every row passed
(``qh_data`` +11.4 ps).

Run E (same record) rebuilt both levels from an empty folder; its top's
second ECO round was completed outside make after a global-route stop. Its
flat timing passes: every judged slack (setup +8.4 ps and hold +26.0 ps at
SS, hold +6.5 ps at FF, in both modes) and every row of both modes at zero
or more. The narrowest rows are ``lki_data`` hold +6.5 ps
(``u_slice6/lki_data[9]``), ``rpt_last`` setup +10.6 ps, ``rpt_valid`` setup
+11.0 ps and ``scan_in`` setup in shift +11.7 ps; ``qh_data`` setup is
+22.5 ps. The top's sign-off of these layouts had not ended when this was
written.

Run F
-----

Run F (runs/2026-12-28-run-f.rst) is ``make signoff`` at one commit from an
empty folder, with no step outside make. Its flat timing passes: every judged
slack (setup +10.4 ps and hold +27.7 ps at SS, hold +6.0 ps at FF, in both
modes) and every row of both modes at zero or more. The narrowest rows are
``lki_data`` setup +10.5 ps (``u_slice0``), ``scan_in`` setup in shift
+12.6 ps, ``lw_data`` hold +13.6 ps and ``lki_data`` hold +14.6 ps;
``qh_data`` setup is +20.3 ps at ``u_slice7``.

Tables
------

The tables below are generated by ``make flat-timing``'s table step
(``scripts/flat_timing/budget_table.tcl``, written to
``build/flat_timing/budget_table.rst``) with the fifth run as the before
column and run F as the after column. Each cell gives the setup figure first
and the hold figure second.

.. list-table:: Slice port budgets, func mode (ps)
   :header-rows: 1

   * - port
     - direction
     - budget before
     - worst flat before
     - instance
     - margin before
     - budget after
     - worst flat after
     - margin after
   * - ``clk``
     - in
     - clock
     - clock
     - clock
     - clock
     - clock
     - clock
     - clock
   * - ``ev_credit``
     - out
     - 700 / 0
     - 644.7 / -52.4
     - u_slice3 / u_slice4
     - 55.3 / -52.4
     - 665 / -70
     - 535.2 / -49.8
     - 129.8 / 20.2
   * - ``eva_data[*]``
     - in
     - 750 / 20
     - 726.1 / 37.7
     - u_slice3 / u_slice0
     - 23.9 / 17.7
     - 750 / 20
     - 702.8 / 57.6
     - 47.2 / 37.6
   * - ``eva_valid``
     - in
     - 750 / 20
     - 692.9 / 56.8
     - u_slice3 / u_slice0
     - 57.1 / 36.8
     - 750 / 20
     - 643.6 / 65.7
     - 106.4 / 45.7
   * - ``evb_data[*]``
     - in
     - 750 / 20
     - 732.7 / 44.1
     - u_slice7 / u_slice0
     - 17.3 / 24.1
     - 750 / 20
     - 699.6 / 42.8
     - 50.4 / 22.8
   * - ``evb_valid``
     - in
     - 750 / 20
     - 651.3 / 52.7
     - u_slice3 / u_slice0
     - 98.7 / 32.7
     - 750 / 20
     - 607.1 / 64.6
     - 142.9 / 44.6
   * - ``lki_credit``
     - out
     - 700 / 0
     - 494.5 / 22.5
     - u_slice3 / u_slice5
     - 205.5 / 22.5
     - 615 / -80
     - 431.0 / 1.5
     - 184.0 / 81.5
   * - ``lki_data[*]``
     - in
     - 750 / 20
     - 469.2 / 45.9
     - u_slice4 / u_slice2
     - 280.8 / 25.9
     - 490 / 25
     - 479.5 / 39.6
     - 10.5 / 14.6
   * - ``lki_valid``
     - in
     - 750 / 20
     - 458.1 / 75.1
     - u_slice0 / u_slice2
     - 291.9 / 55.1
     - 490 / 25
     - 459.9 / 78.8
     - 30.1 / 53.8
   * - ``lko_credit``
     - in
     - 750 / 20
     - 453.0 / 58.4
     - u_slice0 / u_slice2
     - 297.0 / 38.4
     - 490 / 25
     - 463.3 / 74.9
     - 26.7 / 49.9
   * - ``lko_data[*]``
     - out
     - 700 / 0
     - 431.4 / -60.8
     - u_slice0 / u_slice2
     - 268.6 / -60.8
     - 615 / -80
     - 448.7 / -60.0
     - 166.3 / 20.0
   * - ``lko_valid``
     - out
     - 700 / 0
     - 594.6 / 16.8
     - u_slice4 / u_slice6
     - 105.4 / 16.8
     - 615 / -80
     - 583.5 / 56.4
     - 31.5 / 136.4
   * - ``lw_data[*]``
     - in
     - 750 / 20
     - 581.1 / 85.4
     - u_slice3 / u_slice1
     - 168.9 / 65.4
     - 600 / 65
     - 577.0 / 78.6
     - 23.0 / 13.6
   * - ``lw_done``
     - out
     - 700 / 0
     - 590.4 / 22.7
     - u_slice3 / u_slice1
     - 109.6 / 22.7
     - 705 / -20
     - 550.0 / 5.4
     - 155.0 / 25.4
   * - ``lw_valid``
     - in
     - 750 / 20
     - 535.9 / 124.0
     - u_slice3 / u_slice2
     - 214.1 / 104.0
     - 600 / 65
     - 564.2 / 106.2
     - 35.8 / 41.2
   * - ``qh_credit``
     - in
     - 750 / 20
     - 634.8 / 88.9
     - u_slice7 / u_slice4
     - 115.2 / 68.9
     - 655 / 70
     - 617.2 / 86.2
     - 37.8 / 16.2
   * - ``qh_data[*]``
     - out
     - 700 / 0
     - 694.0 / -70.9
     - u_slice3 / u_slice4
     - 6.0 / -70.9
     - 715 / -90
     - 694.7 / -72.3
     - 20.3 / 17.7
   * - ``qh_valid``
     - out
     - 700 / 0
     - 782.0 / 8.4
     - u_slice3 / u_slice4
     - -82.0 / 8.4
     - 800 / -10
     - 751.3 / 17.3
     - 48.7 / 27.3
   * - ``ready``
     - out
     - 700 / 0
     - 685.3 / 0.2
     - u_slice3 / u_slice1
     - 14.7 / 0.2
     - 705 / -20
     - 670.5 / 8.0
     - 34.5 / 28.0
   * - ``rpt_credit``
     - in
     - 750 / 20
     - 211.1 / 56.7
     - u_slice0 / u_slice6
     - 538.9 / 36.7
     - 230 / 35
     - 198.3 / 61.4
     - 31.7 / 26.4
   * - ``rpt_data[*]``
     - out
     - 700 / 0
     - 309.0 / -104.0
     - u_slice0 / u_slice5
     - 391.0 / -104.0
     - 415 / -125
     - 161.1 / -96.4
     - 253.9 / 28.6
   * - ``rpt_last``
     - out
     - 700 / 0
     - 397.1 / -55.1
     - u_slice6 / u_slice4
     - 302.9 / -55.1
     - 415 / -125
     - 395.0 / 5.2
     - 20.0 / 130.2
   * - ``rpt_valid``
     - out
     - 700 / 0
     - 396.0 / -49.5
     - u_slice2 / u_slice4
     - 304.0 / -49.5
     - 415 / -125
     - 397.5 / 7.7
     - 17.5 / 132.7
   * - ``rst_n``
     - in
     - 750 / 20
     - 671.8 / 129.2
     - u_slice3 / u_slice2
     - 78.2 / 109.2
     - 690 / 100
     - 649.1 / 119.3
     - 40.9 / 19.3
   * - ``scan_en``
     - in
     - constant 0
     - constant 0
     - constant 0
     - constant 0
     - constant 0
     - constant 0
     - constant 0
   * - ``scan_in[*]``
     - in
     - 750 / 20
     - 766.1 / 94.4
     - u_slice0
     - -16.1 / 74.4
     - 785 / 75
     - 761.2 / 119.6
     - 23.8 / 44.6
   * - ``scan_out[*]``
     - out
     - 700 / 0
     - 555.6 / -72.3
     - u_slice3 / u_slice7
     - 144.4 / -72.3
     - 575 / -90
     - 537.7 / -40.4
     - 37.3 / 49.6
   * - ``tick``
     - in
     - 750 / 20
     - 535.3 / 119.1
     - u_slice7 / u_slice6
     - 214.7 / 99.1
     - 690 / 100
     - 512.4 / 125.4
     - 177.6 / 25.4

.. list-table:: Slice port budgets, shift mode, ports whose budget differs (ps)
   :header-rows: 1

   * - port
     - direction
     - budget before
     - worst flat before
     - instance
     - margin before
     - budget after
     - worst flat after
     - margin after
   * - ``scan_en``
     - in
     - constant 1
     - constant 1
     - constant 1
     - constant 1
     - constant 1
     - constant 1
     - constant 1
   * - ``scan_in[*]``
     - in
     - 3000 / 20
     - 3309.2 / 92.9
     - u_slice0
     - -309.2 / 72.9
     - 3330 / 75
     - 3317.4 / 128.6
     - 12.6 / 53.6

