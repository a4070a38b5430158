Slice port rebudget and the slice rebuilt on it
===============================================

The slice port budgets were estimates until now, and the fifth flat run
(Slice port budget table, Fifth run) failed on 18 port rows while every judged
slack passed. This record covers the one rebudget, the slice rebuilt with the
revised constraint set, and the output hold repair that the new budgets call
for. The specification derives the budgets (section Slice port budgets).

Budgets
-------

Each interface's budget is the worst figure of the fifth run over its ports and
the eight places, plus 17 ps of guard band (the 5 ps that a top reroute moves
hold and the 12 ps that the slice's ECO reroute moves setup), rounded outward
to 5 ps. Setup and hold now have a budget for each interface instead of one
entry for every port.

The six output hold rows are bound at SS. We read the worst path of each in a
flat session at SS (``scripts/flat_timing/flat_timing.tcl`` with a report of
the paths through the failing pins added, in a scratch folder). For
``u_slice5/rpt_data[93]`` into a body register of report station 1 the two
clock paths share only the top's root buffers (85 ps). Of the -104.1 ps, 58.3
ps is on-chip variation on the unshared clock paths, 44.0 ps is the nominal
lateness of the capture register against ``u_slice5``'s mean register arrival,
3.1 ps is hold time, and the wire past the pin gives 1.3 ps back::

     626.8 ^ u_slice5/rpt_data[93]_reg/CLK (SDFHx1_ASAP7_75t_L)
     761.7 v u_reports.g_station[1].u_station.u_north.bodies[221]_reg/D
     746.8 ^ u_reports.g_station[1].u_station.u_north.bodies[221]_reg/CLK
     -11.9   clock reconvergence pessimism
      13.8   slack (MET)

The slice closes these rows with its own delay cells at the port. The flow
reads one constraint set at every corner, so the value is set by SS and the
slice also meets it at FF.

``qh_valid`` gets 800 ps outside: its port register reaches the pin 132 ps
after the mean late arrival at SS, inside the 170 ps that the budget leaves.
``scan_in`` is timed in both modes, with 3,330 ps outside in shift mode. The
placeholder clock latencies at the slice pin (150, 110 and 90 ps) became the
arrivals measured at the top's finish after ECO round 6 (377, 298 and 254 ps).

The sign-off command's constraint checks (``sdc``, ``constrained``,
``exceptions``) passed on the revised set before the rebuild, read on the old
layout.

Slice rebuild
-------------

Synthesis and the floorplan were unchanged (content stamps), so the slice
rebuilt from placement: placement, repair, clock tree, global route, detailed
route, ECO, finish and views. Global route repaired setup to +15.9 ps at SS but
left hold at FF at -27.7 ps on ``qh_data``, ``lko_data`` and ``ev_credit``,
since ``repair_timing -hold`` does not repair port endpoints (RSZ-0064) and the
flow's own delay cells skipped ports. The ECO now puts delay cells ahead of the
port buffer of each output that misses hold.

It took three tries of the ECO stage:

.. list-table:: Slice ECO on the revised budgets (ps, extracted)
   :header-rows: 1

   * - try
     - change
     - setup SS
     - hold FF
     - outcome
   * - 1
     - output delay cells, then the trim of hold cells
     - +10.8
     - -4.0
     - the trim, which weighs setup against 40 ps, took ten of the new cells
       down to BUFx2
   * - 2
     - output delay cells after the trim
     - -15.1 (final extraction)
     - +5.3
     - HB3 cells on ``qh_data`` lose about three times at SS what they give at
       FF
   * - 3
     - each output delay cell balanced over size and Vt
     - see below
     - see below
     - 

The third try's ECO repaired to +14.2 ps of setup at SS and +5.1 ps of hold at
FF, and routed clean. Its whole sign-off (stopped once the timing checks had
reported, ``build/slice_signoff_try1``) failed two checks: slack, on
``qh_data[2]`` at -7.0 ps and ``qh_data[5]`` at -2.2 ps of setup at SS, since
the ECO's reroute moved the balanced notice data by up to 17 ps; and
electrical, since ``scan_in[0]`` and ``scan_in[3]`` drove a scan flop's SI
straight from the pin, their buffers having been taken out by setup repair
(``Removed N buffers`` appears in the repair logs of placement, clock tree and
global route). The notice data have the narrowest window of any output: 715
ps outside for setup and -90 ps for hold, which one value at every corner
turns into 100 ps after the mean early arrival at FF.

A new stage on the routed database, ``11_vt``, mends both without a full
reroute. It swaps the cells between a port register and its output pin to a
faster Vt, one at a time from the register, until setup reaches 10 ps while
hold keeps 5 ps, and it puts a buffer beside each input pin whose only load
is not a buffer or hold cell, routing only those nets. On the third try's
database it made 12 swaps (``qh_data[2]``: the inverter from RVT to SLVT gave
setup -7.4 to +18.1 ps and hold +18.2 to +12.4 ps) and left +11.1 ps of setup
at SS and +5.8 ps of hold at FF before the two buffers. Its first version took
a port whose one load is a hold cell for unbuffered and added 29 buffers; it
was stopped during its route and corrected, since sign-off counts hold cells
as buffers.

Sign-off
--------

The whole sign-off of the slice from ``11_vt`` (``build/slice_signoff``,
recorded in ``runs/signoff.csv``) passes::

    PASS  slack        36 of 36 items passed, 516 s
    PASS  electrical   13 of 13 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 1368 s
    SIGNOFF PASS urr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Slice sign-off before and after the rebudget
   :header-rows: 1

   * - figure
     - second pass (old budgets)
     - rebuilt (revised budgets)
   * - setup, SS (ps)
     - +12.4
     - +11.5
   * - hold, FF (ps)
     - +7.8
     - +6.2
   * - port registers from the mean (ps)
     - 40.9
     - 35.6
   * - clock-pin slew, TT (ps)
     - 36.1
     - 49.8
   * - cells placed
     - 53,206
     - 53,420
   * - IR drop
     - 0.18%
     - 0.17%
   * - power (mW)
     - 70.4
     - 70.4

The sixth flat run put the rebuilt slice beside the top of ECO round 6 (Slice
port budget table, Sixth run). Every hold slack passes (+18.5 ps at SS, +4.8 ps
at FF) and every port row meets its revised budget except ``evb_data`` setup at
``u_slice3/evb_data[19]`` (-35.7 ps), whose four paths miss setup at SS by up
to 17.9 ps. That top was repaired against the previous slice's view.

Not done
--------

- The top was not rebuilt on the new slice in this record's time, so the flat
  run on the revised budgets with both levels rebuilt (the budget table's after
  columns) is open. A top rebuild from the clock tree on the new slice views
  was started with the two-round flow and had not finished.
- The flat table reads an output's required time at the cell that drives the
  slice pin. The view check found that such a reading can differ from the
  worst path through the cell by up to 60 ps, so the output hold figures of the
  table are less certain than its slacks, which come from whole paths.
- The port buffers of two scan inputs were taken out by setup repair before
  the routed-database stage put them back. The repair stages do not protect
  port buffers.
- A budget for each corner would fit the output hold rows better: the FF
  figures were -23 to -53 ps against -52 to -104 ps at SS. The flow reads one
  constraint set for both corners of a session, so that needs a scene per
  corner in the flow.
