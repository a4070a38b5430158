Run I: the slice's stages read the wires before the constraints
===============================================================

Run H's slice failed its own sign-off at the release bars on one item,
``output_hold`` at FF in func and shift mode: -2.7 ps from
``qh_data[7]_reg`` to ``qh_data[7]``. Run G's slice, from the same flow, had
passed that path at +4.8 ps. Run I builds both levels from an empty build
folder at the commit that mends the cause.

The cause
---------

The output delays of the slice constraints count from a reference register
that the SDC picks by its clock arrival when it is read. The slice's ECO stage
(``flow/slice/11_eco.tcl``) and Vt stage (``flow/slice/11_vt.tcl``) read the
SDC before the extracted wires, so they picked another register than
sign-off, which reads the wires first. In run H's Vt stage every ``qh_data``
output read 4.7 ps more hold and 6.3 ps less setup than in sign-off's order:
``qh_data[7]`` read +2.6 ps of hold there and -2.1 ps on the same database
read in sign-off's order. The Vt stage's hold loop also skipped output-port
endpoints, which kept only the 5 ps hold guard of its setup swaps.

The change
----------

Commit ``5692fa8``:

- Both stages read the SPEF of every corner first, then the constraints and
  the derates. The top's ECO rounds and finish already read the wires first.
- The Vt stage's hold loop takes output-port endpoints too, with the port
  paths' target of 3 ps, and gives their path cells slower Vt flavours as it
  does for input-port paths.

A stage test on run H's ECO database, before the commit, took ``qh_data[7]``
from -2.1 to +1.6 ps of hold at FF (``output165``, BUFx2, L to R) and
``ev_credit`` from 0.9 to 4.3 ps.

What ran
--------

Two build folders, OpenROAD at six threads in the main run:

1. 01:53 UTC on 30 December, at ``5692fa8``: ``make signoff THREADS=8`` in a
   new clone whose build folder started empty. This is run I.
2. 01:53, at ``5692fa8``, a check of the change ahead of run I (three
   threads): run H's slice stages up to the detailed route were copied into
   a second folder, and make built the slice from its ECO stage on and ran
   the slice's sign-off at the release bars. Make then built the top from its
   clock tree on, on run H's top placement with the same inputs, and ran flat
   timing; it ran no top sign-off there.

The second folder's top was stopped at 05:21, in its first ECO round, before
the main run's top sign-off and own checks, to keep memory for them (two top
sign-offs at once had run out of memory in run H). It gave no top figure.

Stage times of run I, seconds. Slice: synthesis 42, floorplan 8, power grid
49, scan 7, placement 365, placement repair 88, abstract 10, clock tree 414,
global route 1,556, detailed route 1,568, extraction 35, ECO 1,786, Vt stage
113, finish 21, GDS 11, views 162, 157 and 155. Top: synthesis 17, floorplan
6, power grid 261, scan 7, placement 177, placement repair 33, clock tree
437, global route 799, detailed route 1,275, ECO round 1 1,064, extraction
18, ECO round 2 1,183, extraction 20, finish 512, GDS 45. The top reached its
GDS at 05:12; ``make signoff`` ended at about 06:50 with exit status 0.

The slice
---------

Run I's Vt stage read, with the wires first: setup +6.5 ps at SS, hold
+11.9 / +7.7 / +5.0 ps at SS / TT / FF. No output port was under its 3 ps
hold target, so it made no hold swap; it made 8 swaps for output setup.

**Slice sign-off at the release bars: SIGNOFF PASS**, 29 checks (``make
signoff``'s slice lane, ended at about 04:05):

- setup +3.1 ps at SS (``qh_data[3]_reg`` to ``qh_data[3]``), +10.5 ps on
  paths between registers;
- hold +15.4 / +8.5 / +3.6 ps at SS / TT / FF; the FF figure is
  ``qh_data[3]``'s ``output_hold``, and the narrowest register path at FF
  reads +6.3 ps;
- clock-pin slew 34.9 ps at TT; port registers 31.6 ps from the mean;
- 38,941 cells at synthesis, 53,337 placed; 70.34 mW at TT; IR drop 0.18%;
- mutants 26 of 30 and 20 of 20 in control logic; DRC and LVS clean; record
  within 2% of runs/signoff.csv.

The second folder's slice, from run H's detailed route, also gave **SIGNOFF
PASS** (29 checks): setup +9.7 ps at SS, hold +13.0 / +9.1 / +4.7 ps at SS /
TT / FF, ``output_hold`` at FF +8.1 ps (``rpt_last``). Run H's failing path,
``qh_data[7]``, is no longer the narrowest output.

The stage and sign-off still differ on the slice's outputs: run I's Vt stage
read +6.5 ps of setup at SS where sign-off reads +3.1 ps on
``qh_data[3]``. Not examined further.

The top
-------

The placement ended each scan chain on a flop 141 to 197 um from its
``scan_out`` port. Both ECO rounds routed to 0 violations. Finish on the
extracted wires with the slice views: setup **+22.3 ps** at SS, hold +23.6 /
+15.9 / +7.9 ps at SS / TT / FF; 17 Vt swaps for the slice port budgets, none
left over; no setup endpoint under 10 ps, so no Vt swap for setup; 38 Vt
swaps for hold; smallest slice port hold share margin 13.1 ps
(``u_slice1/lw_data[16]``, FF), no delay cell. Clock-pin slew at the slice
pins 66.7 ps at SS, 58.7 ps at TT and 55.2 ps at FF (``u_slice0/clk``).

The own checks
--------------

- **Flat timing: FLAT TIMING PASS.** Judged slacks: setup +10.5 ps at SS
  in func mode (+655.7 ps in shift), hold +23.6 ps at SS and +6.3 ps at FF in
  both modes. Every row of the budget table is at zero or more in both
  modes. The narrowest: ``ready`` setup +11.4 ps (``u_slice4``),
  ``lw_data`` setup +11.7 ps (``u_slice7``) and hold +13.6 ps
  (``u_slice1``), ``scan_out`` setup +17.5 ps (``u_slice3/scan_out[1]``),
  ``tick`` hold +18.6 ps; ``qh_data`` setup +55.1 ps and hold +34.6 ps.
- Scan shift: PASS, the slice's 4 chains (2,949 cycles) and the top's 9
  chains through the slices (11,020 cycles).
- Four-state reset simulation of the RTL: PASS, both orders of the reset
  pins.
- SLVT share of the final netlists: slice 5.3% (57,133 cells), top 3.0%
  (45,808 cells), against 32%: PASS.
- Flat IR sum: IR SUM PASS, VDD 2.07% (slice 0.18% and top 1.89%) and VSS
  1.94% against 3%.

**Top sign-off at the release bars: SIGNOFF PASS**, 30 checks, ``levels``
among them on the slice's report above. Setup +22.3 ps at SS; the top's
output ports have +163.5 ps or more in func mode at SS (``qh_data[10]``), the
``scan_out`` ports among them. Hold +23.6 / +15.9 / +7.9 ps at SS / TT / FF;
clock-pin slew 36.7 ps at TT; port registers 26.7 ps from the mean; 17,443
cells at synthesis and 28,031 placed; 566.9 mW on the workload; IR drop
1.89%; mutants 27 of 30 and 18 of 20 in control logic (survivors 5, 7 and 28,
and 91 and 101; 8 set aside by the command); DRC clean on the command's
sample of 738 of 3,686 windows; LVS clean; record within 2% of
runs/signoff.csv.

Before and after
----------------

.. list-table:: Release-bar figures, run H and run I (ps)
   :header-rows: 1

   * - figure
     - run H
     - run I
   * - slice ``output_hold`` at FF
     - -2.7 (``qh_data[7]``)
     - +3.6 (``qh_data[3]``)
   * - slice setup at SS
     - +12.4
     - +3.1 (``qh_data[3]``)
   * - top setup at SS (finish)
     - +12.0
     - +22.3
   * - top hold at FF (finish)
     - +6.7
     - +7.9
   * - flat setup at SS / hold at FF
     - +12.0 / +7.1
     - +10.5 / +6.3
   * - verdicts
     - slice FAIL, top FAIL on ``levels``
     - slice PASS, top PASS

Not run
-------

``make view-check`` was not run on run I's layouts; the README's view-check
figures are run G's. ``runs/signoff.csv`` was not renewed; both levels'
``record`` checks passed against it.
