The top's first ECO round routed in a session of its own, and run D
===================================================================

Runs A, B and C (runs/2026-12-27-clean-signoff.rst) stopped in the top's
first ECO round on the top built on the slice rebuilt from an empty folder:
the incremental detailed route stopped on a pin without access points
(DRT-1231 at ``u_reports.g_station[0].u_station.out_data[91]_reg/SI``), and
every route that followed in the same OpenROAD session ended with violations
along the spine (37 to 73). This record gives the trials that found the
cause, the three changes of commit ``1d21c11``, and run D, which took a build
folder that started empty through both levels and the sign-off.

Trials on run C's first round
-----------------------------

Each trial started from run C's detailed route of the top (run A's slice and
top up to that stage), in a scratch folder, with the flow scripts of the
trial and four or six threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - route
     - result
   * - T1
     - the moved and new cells keep a site clear on each side in the ECO's
       detailed placement, as in the slice's ECO; the four column clock
       buffers left as BUFx12 (not upsized)
     - incremental, in the round's session; stopped on DRT-1231 at the same
       pin, that instance's five nets cleared, routed again in the same
       session
     - 37 violations (46 in the last session's trial without the clear
       site), M2 shorts and end-of-line spacing at new clock group pads
       and hold buffers along the spine
   * - T1b
     - T1's database written just before its route (the same round, 708
       nets changed, 71 group pads added and 37 removed, 218 hold buffers)
     - a new session: the five nets of ``out_data[91]_reg`` cleared first,
       then one incremental route
     - **no violation**, 15 minutes at four threads
   * - T3
     - commit ``1d21c11`` as it stands (below), column buffers upsized by the
       round as before
     - first session stopped on DRT-1231 at the same pin after two passes
       (633, then 63 violations); second session, with that instance's five
       nets cleared: incremental
     - **no violation**; 714 nets changed, route 2,689 s at four threads
   * - T2
     - the top rebuilt from run C's placement repair through its clock tree,
       global route, detailed route, both ECO rounds and the finish, with
       the column buffers built as BUFx16f and the clear site (route still in
       the round's session)
     - incremental in both rounds, no DRT-1231
     - detailed route clean; round 1: 65 pads added and 37 removed, 427 nets
       changed, **no violation**; round 2: 14 pads added, 152 hold-share
       delay cells, 446 nets changed, **no violation**

T1 and T1b differ only in the session the route ran in: the database, the
guides and the cleared nets are the same. So a detailed route that follows a
DRT-1231 stop in the same session does not recover, and runs A, B and C's
full routes and the last session's restart trial all ran after such a stop.
What in the router keeps that state was not looked into; the source of the
router was not read.

Commit 1d21c11
--------------

- **The route in sessions of its own** (flow/top/eco_route.tcl). The round
  writes its database after the repair and the incremental global route, and
  a new OpenROAD session routes it. On DRT-1231 the session writes the
  instance's name and ends; the round adds the instance to a list whose nets
  lose their wires and starts a new session, up to three times, then one
  session routes every net from the kept guides. With violations left, the
  routed database stays beside the report for a look.
- **Column clock buffers built as BUFx16f** (flow/top/8_cts.tcl). Every first
  ECO round on record upsized the four from BUFx12 for slew at the slice
  pins, so each routed the column trunks again.
- **A clear site on each side of the cells that the ECO moves or adds**
  (place_changed_cells in flow/top/eco_procs.tcl), as in the slice's ECO,
  where a new cell against a flop had left its SE pin without access
  points. Its effect on the top was seen only within T1 (37 against 46
  violations after a same-session restart), and is not separated from the
  other two in run D.

Run D
-----

One build folder that started empty, in a clone of the repository:

- at 18:21 UTC, at commit ``c0464a0``: ``make -j 2 THREADS=8`` of the slice's
  GDS and views and of the top's stages up to placement repair;
- at 20:15 UTC, after the clone moved to commit ``1d21c11``:
  ``make signoff THREADS=14``.

Between the two commits only the top's clock tree and ECO scripts changed, so
every stage of the first part has inputs of the same content at both commits,
and make found them up to date by their content stamps. Every file in the
folder was built in this run. It is still two make commands at two commits,
not one command at one commit.

Stage times, seconds. Slice (six threads): synthesis 30, floorplan 6, power
grid 41, scan 5, placement 467, placement repair 93, abstract 11, clock tree
409, global route 1,555, detailed route 1,671, ECO 1,915, Vt stage 103,
finish and GDS 31, views 139, 156 and 159. Top: synthesis 12, floorplan 6,
power grid 286, scan 6, placement 236, placement repair 28 (beside the
slice), then clock tree 382, global route 1,124, detailed route 1,287, ECO
round 1 1,936, extraction 21, ECO round 2 1,180, extraction 19, finish 563,
GDS 41. The top's final GDS was written at 22:06 UTC.

The top's ECO rounds
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - round
     - clock group pads
     - hold buffers
     - hold-share cells
     - nets changed
     - route
     - violations
   * - 1
     - 63 added, 39 removed
     - 136
     - (second round only)
     - 539
     - first session stopped on DRT-1231 at
       ``u_reports.g_station[2].u_station.g_upstream.u_fifo.entries[193]_reg``
       after two passes (396, then 45 violations); second session with that
       instance's nets cleared
     - 0
   * - 2
     - 12 added
     - 113
     - 55 (smallest share margin -6.7 ps at ``u_slice6/tick``, FF, before them)
     - 344
     - one session
     - 0

The finish then read the smallest hold-share margin as +6.7 ps
(``u_slice2/lki_data[8]``, FF), made 6 Vt swaps for setup shares and left no
port over its budget by its own estimate. Clock-pin slew at the slice pins:
66.8 ps at SS (4 of the 6,504 clock pins over 60 ps), 58.7 ps at TT and
55.2 ps at FF, worst at ``u_slice0/clk``.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

Slice sign-off at the release bars: **SIGNOFF PASS urr_slice, 29 checks**
(frozen, antenna, rebuilt, levels and faults not applicable), every main
figure within 2% of runs/signoff.csv: setup +9.4 ps at SS; hold +13.2 /
+10.3 / +6.7 ps at SS / TT / FF; clock-pin slew 48.7 ps at TT; port registers
31.4 ps from the mean; 53,353 placed cells; 70.34 mW at TT; IR drop 0.17%;
mutants 26 of 30 and 20 of 20 in control logic; DRC clean on the command's
sample.

Top sign-off at the release bars: **SIGNOFF PASS condor_urr, 30 checks**
(frozen, antenna, rebuilt and faults not applicable), every main figure
within 2% of runs/signoff.csv: setup +5.9 ps at SS; hold +27.4 / +15.7 /
+5.0 ps at SS / TT / FF; clock-pin slew 36.0 ps at TT at the registers; port
registers 22.6 ps from the mean; 28,124 placed cells; 566.9 mW at TT on the
workload; IR drop 1.89%; mutants 28 of 30 and 18 of 20 in control logic; DRC
clean on the command's sample of 738 of 3,686 windows; LVS traced to the
cells' pins (the kit has no LVS deck). The sign-off took 98 minutes at
``-j 14``. The flat IR sum passed: 2.06% on VDD and 1.94% on VSS against 3%.

Own checks on the final layouts (``make flat-timing checks vt-final``):

- Scan shift: PASS, the slice's 4 chains and the top's 9 chains through the
  slices.
- Four-state reset simulation: PASS, both orders of the reset pins.
- SLVT share: PASS, slice 5.5% and top 2.7% of the final netlists' cells.
- **Flat timing: FAIL on one row.** Every judged slack passes: setup +5.9 ps
  at SS in func mode (+590.9 ps in shift), hold +27.4 ps at SS and +4.8 ps
  at FF in both modes. Every hold
  row of the slice port budget table passes, the two that failed in the
  release run among them: ``lko_data`` +17.2 ps, ``scan_out`` +37.8 ps,
  ``rpt_data`` +10.5 ps (the narrowest). One setup row fails in both modes:
  ``qh_data`` at ``u_slice7/qh_data[3]``, 729.6 ps against a budget of 715 ps,
  **-14.6 ps**. The next narrowest rows are ``scan_in`` setup in shift
  (+6.0 ps) and ``lki_data`` setup (+9.0 ps).

The top's finish measured ``lki_data`` at ``u_slice0/lki_data[8]`` as 482.3 ps
where flat timing has 481.0 ps, so its input shares agree to within 1.3 ps
there. It listed no ``qh_data`` pin within 8 ps of its budget, so its figure
for ``u_slice7/qh_data[3]`` was at most 707 ps, at least 22 ps below flat
timing's. An output's share counts from the mean late arrival at the slice's
registers, which the top takes as the arrival at the slice's clk pin plus
the mean late register insertion from the slice's view stage (346.8 ps at
SS). Flat timing puts u_slice7's registers 364.1 ps after the cells behind
its clk pin (786.7 against 422.6 ps), and the other instances between 360.3
and 365.1 ps, so the top's estimate of an output share reads about 17 ps
low on this slice, where on the layouts of the ninth flat run it was 0.1 to
3.5 ps off. The cause of the gap was not found in this session; the row
stands in signoff/pending with its figure.

What is left
------------

- The ``qh_data`` row above: find why flat timing puts the slices' registers
  about 17 ps later after their clk pins than the slice's view stage does,
  and make the top's output-share estimate agree with flat timing, then
  repair the share in the top.
- A single ``make signoff`` from an empty folder at one commit.
- The slice pins' clock slew (66.8 ps at SS, 58.7 ps at TT at ``u_slice0/clk``).
- The slice view's accuracy against flat timing was not measured again on
  run D's layouts.

runs/condor_urr_final.png and runs/urr_slice_final.png now show run D's
final layouts (``make build/top/final.png build/slice/reports/final.png`` in
its folder after the sign-off); before, they showed the release run's.
