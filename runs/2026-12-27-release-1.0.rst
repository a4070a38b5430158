Release 1.0: the release run
============================

Release 1.0 is commit ``43b36af``. This record gives the release run: one
checkout of that commit running ``make signoff THREADS=9`` (the sign-off
command at the release bars) and then ``make handoff THREADS=9``, how each
stage of its build folder came to be, its verdicts and figures against the
README's earlier figures, and what failed or went unchecked. Later commits
change records and documents only.

How the build came to be
------------------------

The build folder (``/var/cache/condor-urr-clean``, linked as ``build/``) was
started empty at ``809ad2b`` on 27 December 2026 at 02:27 UTC. Each time a
stage failed or a check found a fault, the flow was mended, the checkout moved
to the new commit, and ``make signoff`` was started again in the same folder
(runs/2026-12-27-clean-build.rst gives each fault). Make reruns a stage when
the content of any of its inputs changes and keeps it otherwise, so every
stage kept from an earlier commit was built from the same scripts, settings
and inputs that ``43b36af`` gives it.

.. list-table::
   :header-rows: 1

   * - level
     - stages
     - built at commit
     - finished (UTC)
   * - slice
     - synthesis, floorplan, power grid, scan, placement, placement repair,
       clock tree
     - ``809ad2b``
     - 02:56
   * - slice
     - global route with its repairs, detailed route, ECO on extracted wires
     - ``15b90e1``
     - 06:06
   * - slice
     - Vt stage on the routed database, finish, GDS, views for the top;
       abstract for the top's early stages (rewritten, SHA-256 equal to
       ``809ad2b``'s)
     - ``b8eb1c6``
     - 09:27
   * - top
     - synthesis, floorplan, power grid, scan, placement, placement repair
     - ``809ad2b``
     - 02:59
   * - top
     - clock tree, global route with its repairs, detailed route, two ECO
       rounds
     - ``4e37af6``
     - 09:10
   * - top
     - final extraction, finish with the port budget and hold Vt swaps,
       assembled GDS
     - ``43b36af``
     - 10:08
   * - both
     - sign-off of each level, flat timing, scan shift and four-state
       simulations, SLVT share, IR sum, hand-off
     - ``43b36af``
     - see below

No single run took an empty folder to the end at one commit. The run at
``43b36af`` started at 09:58 UTC, so its own time is that of the top's finish
and everything after it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - where
   * - slice sign-off, both modes, release bars
     - **SIGNOFF PASS**, 29 checks passed, none open (frozen, antenna,
       rebuilt, levels and faults not applicable)
     - ``build/slice_signoff``
   * - top sign-off, both modes, release bars
     - **SIGNOFF PASS**, 30 checks passed, none open (frozen, antenna,
       rebuilt and faults not applicable); 82 minutes
     - ``build/top_signoff``
   * - flat timing, both modes, SS and FF
     - **FAIL**: every judged slack passes; two slice port rows miss their
       hold budgets in both modes (below)
     - ``build/flat_timing``
   * - scan shift, every chain of both final netlists
     - PASS: the slice's 4 chains (2,436 to 2,437 flops, 2,949 cycles) and the
       subsystem's 9 chains (10,503 to 10,508 flops on chains 0 to 7, 317 on
       chain 8, 11,020 cycles)
     - ``make checks``
   * - four-state reset simulation
     - PASS, both reset orders (on the RTL)
     - ``make checks``
   * - SLVT share of each final netlist
     - PASS: slice 5.3% of 57,239 cells, top 2.7% of 45,766 cells, against 32%
     - ``make vt-final``
   * - flat IR sum
     - PASS: VDD 2.06% (slice 0.18%, top 1.89%), VSS 1.94%, against 3%
     - ``make ir-sum``
   * - hand-off
     - PASS: GDS check (one cell per level, ``urr_slice`` placed 8 times,
       no orphan cell) and **HANDOFF READBACK PASS**, the worst slacks of 24
       fresh sessions (each level, mode and corner, hand-off folder and kit
       only) equal to the sign-off's to 0.001 ps; the manifest states the flat
       timing verdict, FAIL (4)
     - ``build/handoff``

``make signoff`` ended at 11:33 UTC with exit status 2, since flat timing
failed (``own_checks`` 2; ``slice_signoff``, ``top_signoff`` and ``ir_sum``
0). ``make handoff THREADS=9`` then ran in the same checkout and passed
(11:33 to 11:46 UTC). The two rows
stand in signoff/pending (``flat_timing:lko_data`` and
``flat_timing:scan_out``), so the subsystem is not signed off at this release.

Flat timing
-----------

.. list-table:: Worst flat slack of the release run (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +11.5
     - +25.3
   * - func
     - FF
     - (not judged)
     - +2.8
   * - shift
     - SS
     - +573.4
     - +25.3
   * - shift
     - FF
     - (not judged)
     - +5.6

No endpoint fails. The SRAM data input that failed at FF before the Vt
stage's mend (-2.2 ps, runs/2026-12-27-clean-build.rst) is not among the worst
paths any more.

Two rows of the slice port budget table miss, the same in both modes:

.. list-table::
   :header-rows: 1

   * - row
     - budget
     - flat figure
     - margin
     - where
   * - ``lko_data`` output, hold
     - -80 ps
     - -91.5 ps
     - **-11.5 ps**
     - ``u_slice6/lko_data[0]``
   * - ``scan_out`` output, hold
     - -90 ps
     - -90.3 ps
     - **-0.3 ps**
     - ``u_slice7/scan_out[3]``

The whole paths meet hold: every flat slack passes, and the top's own timing
reads the ``lko_data[0]`` path at +98.6 ps at SS and +36.5 ps at FF. What
fails is the split of the path between the levels, which the one slice
constraint set assumes in all eight places.

A session on the top's final database with the slice views read the
``lko_data[0]`` path at SS: the pin drives ``u_crossbar.entries[169]_reg/D``
over 7.1 ps of wire, with no top cell on the way, and that register's clock
arrives at 787.9 ps, about 50 ps after the mean arrival of the top's registers
(738.1 ps). Three clock group pads of the tree stage and one of the first ECO
round stand ahead of its clock gate. ``u_slice7/scan_out[3]`` has the same
cause: it feeds ``u_reports.g_station[3].u_station.u_north.bodies[5]_reg``,
clocked at 801.0 ps through three pads of the tree stage and one of the first
ECO round. The top's finish swaps Vt flavours for
the setup shares of the slice ports only, and a wire has no flavour, so
nothing in the flow holds a slice output's hold budget. The slice of record
under the top of record had both rows at zero or more (ninth flat run). The
next build needs the top's second ECO round, which can still add cells and
route them, to repair the hold budgets of the slice outputs as it repairs
hold: a delay cell where the top's share is short, or a bound on how late the
clock group pads may set a register that a slice output feeds.

The slice's timing view
-----------------------

The sessions of ``make view-check`` were run outside make (so that make would
not touch the release build) on this build's slice and on its top as the
finish at ``4e37af6`` left it, before the 16 hold swaps of ``43b36af``. The
slice's views, netlist and SPEF came from the trial folder of the Vt stage's
mend, whose LEF, Liberty and netlist are byte for byte the build's
(runs/2026-12-27-clean-build.rst). 23 of the 84 figures are more than 3 ps
from flat timing. Over all port groups but the scan ports the view reads
within 3.9 ps at SS, 3.5 ps at TT and 8.3 ps at FF (``qh_data`` late at FF,
with the view earlier); the scan inputs are 19.2 ps apart at SS (early), and
the scan outputs 18.8 ps at FF (late). The goal of 3 ps is not met, and the
view is not changed in this release.

Figures
-------

The release run against the figures that the README gave before it (the
slice rebuilt on the revised budgets, the top rebuilt on its views, the ninth
flat run):

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - before
   * - setup at SS: slice / top / flat
     - +14.7 / +11.5 / +11.5 ps
     - +11.5 / +22.5 / +18.1 ps
   * - hold, slice at SS / TT / FF
     - +19.2 / +17.9 / +3.2 ps
     - +14.8 / +10.7 / +6.2 ps
   * - hold, top at SS / TT / FF
     - +25.3 / +15.6 / +7.0 ps
     - +21.6 / +15.4 / +5.0 ps
   * - hold, flat at SS / FF
     - +25.3 / +2.8 ps
     - +18.5 / +5.0 ps
   * - clock-pin slew at TT, slice / top registers
     - 58.5 / 36.0 ps
     - 49.8 / 38.2 ps
   * - port registers from the mean clock arrival, slice / top
     - 36.6 / 32.4 ps
     - 35.6 / 27.2 ps
   * - cells in the final layout, slice / top
     - 53,443 / 27,989
     - 53,420 / 27,790
   * - cell area, slice / top
     - 8,116.1 / 4,861.7 um2
     - 8,114.0 / 4,838.5 um2
   * - wire, slice / top
     - 509,636 / 529,769 um
     - 509,575 / 528,821 um
   * - power at TT, slice / subsystem
     - 70.3 / 566.8 mW
     - 70.4 / 566.8 mW
   * - IR drop, slice / top / flat VDD
     - 0.18 / 1.89 / 2.06%
     - 0.17 / 1.89 / 2.06%
   * - mutants, slice / top (main runs)
     - 26 of 30 and 20 of 20 / 28 of 30 and 18 of 20
     - 26 of 30 and 20 of 20 / 28 of 30 and 18 of 20
   * - slice port rows under their budget
     - 2 (``lko_data`` hold -11.5 ps, ``scan_out`` hold -0.3 ps)
     - 0 (narrowest ``ev_credit`` hold 0.6 ps)

Each level's ``record`` check passed: the figures lie within 2% of
runs/signoff.csv as it stood (a slack within 2% of the period). The file now
holds the release run's figures, written by ``signoff run CONFIG --record
--only bench,size,placement,slack,exceptions,sdc,power,routing`` on the same
final layouts, from a separate checkout of ``43b36af`` with its own output
folders.

The slice's four mutants that survive the main runs are those of the earlier
records: the seconds WRAP (caught only by the extra bench ``wrap``, which a
release does not count), the link-out queue's ``free[3]`` stuck at 0, the sweep
walker's clock-gate enable, and report slot 3's clock inverted.

What failed, and what was not checked
-------------------------------------

- Flat timing: the two hold rows above. Both stand in signoff/pending.
- The slice's timing view: 23 of 84 figures more than 3 ps from flat timing.
- No run took an empty build folder to the end at one commit (above).
- Clock-pin slew at the slice pins: the top's finish reads 66.8 ps at TT at
  ``u_slice4/clk``, over the 60 ps that the specification sets for clock pins
  (two of the 6,504 pins it reads at TT are over 60 ps). The top's sign-off
  judges the registers' clock pins, not the slice pins. The slice's own
  sign-off times its clock pin with the constraint set's input transition.
- DRC ran on the sign-off command's sample of windows, and LVS traced metal to
  the cells' pins with no device extraction, as in every earlier sign-off.
- Flat timing ran at SS and FF, not at TT.

Pictures
--------

runs/condor_urr_final.png and runs/urr_slice_final.png showed the release
run's final layouts until run D's replaced them
(runs/2026-12-27-eco-route-sessions.rst). ``make top-picture`` and ``make slice-picture`` drew them from
the final databases with flow/common/final_picture.tcl.
