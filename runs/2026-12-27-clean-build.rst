Clean build for the release run
===============================

``make signoff THREADS=9`` (release bars), and ``make handoff`` if that passes, in a
clean clone of main, with its build folder started empty. The slice of the
previous clean build stopped in its Vt stage (runs/2026-12-26-top-rebuild.rst,
Clean build). This record gives what stopped this build and what was changed,
and how far it came.

The scan inputs
---------------

The Vt stage's four shorts at the ``scan_in[0]`` and ``scan_in[3]`` pins came
from buffers that the stage had to add on the routed database. The previous
record put the missing buffers down to setup repair. They were never there:
in the previous clean build's databases, ``scan_in[0]`` and ``scan_in[3]``
drive a scan flop's SI directly from placement on, and ``scan_in[1]`` and
``scan_in[2]`` have only the delay cell that hold repair put at the pin in the
clock-tree stage. ``buffer_ports`` runs before the scan stitching, when the
scan inputs have no loads, so it leaves them unbuffered.

The placement stage now gives each scan input a buffer beside its pin right
after the stitching (flow/slice/5_place.tcl), and the repairs and the
legalizer treat it as any other cell. The floorplan check of ``make ci`` on
commit ``809ad2b`` passes with them: 57.3% utilization, four chains of 2,436
to 2,437 flops, 304 buffers on port nets.

The slice's mean register insertion
-----------------------------------

The top's port budget check added a fixed figure of 363.2 ps, measured by the
seventh flat run, to the middle of the early and late clock arrival at each
slice's clk pin. A rebuilt slice needs a new figure, so the slice's view stage
now writes the mean late clk arrival over the slice's registers beside each
view (``urr_slice_CORNER.insertion``, flow/slice/13_views.tcl), and the check
adds it to the pin's late arrival (flow/top/port_budgets.tcl).

On the slice of record the file reads 345.8 ps at SS. A session on the top of
record gave the registers' mean arrival at four slices with both ways; the
ninth flat run measured them on the same layouts:

.. list-table::
   :header-rows: 1

   * - slice
     - pin, middle (ps)
     - pin, late (ps)
     - fixed figure (ps)
     - from the view (ps)
     - flat timing (ps)
   * - ``u_slice0``
     - 382.7
     - 405.1
     - 745.9
     - 750.9
     - 750.4
   * - ``u_slice1``
     - 406.1
     - 429.6
     - 769.3
     - 775.4
     - 773.3
   * - ``u_slice4``
     - 383.9
     - 406.4
     - 747.1
     - 752.2
     - 752.1
   * - ``u_slice7``
     - 395.3
     - 418.5
     - 758.5
     - 764.3
     - 760.8

The view's figure is 0.1 to 3.5 ps later than flat timing, where the fixed
figure was 4.4 to 5.0 ps earlier. The remaining difference comes from the
view's one clock slew for all eight pins and from the wire behind the pin.

Two lanes
---------

``make signoff`` now runs ``make -j 2`` over the slice's sign-off, the top's
sign-off and the own checks. The top's stages up to placement repair run
beside the slice's; the top from its clock tree runs beside the slice's
sign-off; flat timing, the scan and four-state simulations and the SLVT share
run one at a time beside the top's sign-off, and the IR sum, which reads both
sign-off runs, comes last. Each step's exit status goes to
``build/STEP.status``, and the target fails unless all four are 0.

The first try of the two lanes stopped at once: the content stamp of the
slice's abstract stage hashed ``6_repair.odb`` before the other lane had built
it. A stamp now takes the files it hashes as prerequisites (Makefile, content
stamps).

The global-route stage
----------------------

The build at ``809ad2b`` stopped in the slice's global-route stage, in
``repair_design`` on global-route parasitics::

  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  Total Placement Failures:         25
  [ERROR DPL-0036] Detailed placement failed.

On those parasitics ``repair_design`` legalizes its new buffers as it goes.
The 25 it could not place were long-wire and slew buffers on nets from the
bank channels' flops up past the SRAMs, for example ``wire16784`` at 30.0 um
from the south edge in the channel of bank 2. A new buffer belongs to no
channel fence yet, so the only sites it may take are above the SRAMs (84.3 um),
more than the legalizer's 100 rows (27 um) away. No earlier build stopped
there.

Trials on that build's clock-tree database, each from the stage's global
route:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - ``global_route -start_incremental`` before the repair
     - same 25 failures
   * - channel regions set to inclusive during the repair
     - same 25 failures
   * - channel regions' boxes removed during the repair
     - same 25 failures; the detailed placement after it stopped (DPL-0017)
   * - repair on placement parasitics, then the incremental route
     - 18 buffers, no failure; the global-route parasitics then showed slew
       violations up to 128.8 ps over the 320 ps limit
   * - on DPL-0036: the buffers join their channel's fence, the stage's own
       legalization (60 by 30 um), and the repair again
     - 25 buffers joined, 0 failures; the second repair found 84 slew
       violations and inserted 137 buffers; no slew or load violation left

The stage now does the last (flow/slice/9_groute.tcl). In this build it
stopped once and went on: 25 buffers joined, then 56 more at the end of the
repair. After repair: setup +19.5 ps at SS, hold +2.6 ps at SS and -24.2 ps at
FF, which the ECO on extracted wires repairs (the slice of record read +15.9,
+1.8 and -27.7 ps at the same point).

The slice's sign-off at 15b90e1
-------------------------------

With the global-route stage mended, the slice was built to GDS and its views
written (04:25 to 06:11 UTC), and the slice's whole sign-off at the release
bars ran beside the top's clock tree: SIGNOFF FAIL on two checks, every other
check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - slice of record
   * - setup at SS
     - +14.0 ps
     - +11.5 ps
   * - hold at SS / TT / FF
     - +19.8 / +15.6 / **-4.0** ps
     - +14.8 / +10.7 / +6.2 ps
   * - clock-pin slew at TT
     - **60.1 ps** (limit 60)
     - 49.8 ps
   * - port registers from the mean clock arrival
     - 36.6 ps
     - 35.6 ps
   * - cells in the final layout
     - 53,443
     - 53,420
   * - wire
     - 509,636 um
     - 509,575 um
   * - power at TT
     - 70.3 mW
     - 70.4 mW
   * - IR drop
     - 0.18%
     - 0.17%
   * - mutants, main runs
     - 26 of 30
     - 26 of 30
   * - figures against runs/signoff.csv (``record``)
     - within 2%
     - (recorded)

- Hold at FF: one endpoint, ``lw_word[38]_reg/QN`` to
  ``u_bank2.u_lim_ram.u_ram/wd_in[38]``, the SRAM's 50 ps hold time. The ECO
  had repaired it to +3.3 ps on estimated wires, and its route of every net
  took it to -4.0 ps; the flow's own timing after the route read the same
  -4.0 ps.
- Clock-pin slew: ``u_bank3.cb_row[0]_reg/CLK`` at the end of the leaf net
  ``clknet_leaf_118_clk_regs`` (a ``BUFx12`` in LVT, seven registers and one
  of the tree's balancing loads).

Both are now mended in the Vt stage on the routed database
(flow/slice/11_vt.tcl), since a change of flavour keeps each cell's footprint
and needs no routing. A first try there put a delay cell in front of each
hold miss and routed the new nets; the router stopped on DRT-1231 and, with
the stage's fall-back, ended with 8 violations, so that way was dropped.

- A leaf buffer whose registers read over 58 ps at TT takes the faster
  flavour, kept only if the slice's worst setup and hold slack stay where they
  were or above the stage's margins (10 and 5 ps).
- The worst hold path to an endpoint under 3 ps takes slower flavours, from
  its launching flop on, as long as every setup path through the cell keeps
  10 ps and the cell's own inputs lose no hold.

A trial on this build's ECO database: the leaf buffer to SLVT took the slew
from 60.1 to 58.5 ps at TT; ``place7378`` to RVT took the SRAM input from -4.0
to +0.6 ps at FF, and the port buffer ``input3`` to RVT took
``eva_data_q[11]_reg/D`` from +2.8 to +4.9 ps. The launching flop
``lw_word[38]_reg`` kept its LVT flavour: the stage undoes a swap that costs
setup through the cell or hold at its own inputs, and the trial did not print
which of the two it was. The inverter after the flop is RVT already. The SRAM
input is left with 0.6 ps, short of the 3 ps that the stage aims at.

This build
----------

The build folder was started empty at ``809ad2b`` (02:27 UTC). After each
stop, ``make signoff`` was started again in the same folder, at ``15b90e1``
(04:25 UTC) and at ``4e37af6`` (06:52 UTC). Make keeps every stage whose
inputs have the same content in the new commit, so the second run went on
from the slice's global-route stage and the third from its Vt stage.

The slice's sign-off at 4e37af6
-------------------------------

The Vt stage did as in the trial: 4 swaps for output setup, the leaf buffer
to SLVT (58.5 ps at TT), and ``place7378`` and ``input3`` to RVT. The finish,
the GDS and the views followed, and the slice's whole sign-off at the release
bars (``build/slice_signoff``) gave **SIGNOFF PASS**, 29 checks passed, none
open (frozen, antenna, rebuilt, levels and faults not applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - clean build at ``4e37af6``
     - slice of record
   * - setup at SS
     - +14.7 ps
     - +11.5 ps
   * - hold at SS / TT / FF
     - +19.2 / +17.9 / +0.6 ps
     - +14.8 / +10.7 / +6.2 ps
   * - clock-pin slew at TT
     - 58.5 ps
     - 49.8 ps
   * - port registers from the mean clock arrival
     - 36.6 ps
     - 35.6 ps
   * - clock skew
     - 113.5 ps
     - 113.5 ps
   * - cells at synthesis / in the final layout
     - 38,941 / 53,443
     - 38,941 / 53,420
   * - cell area
     - 8,116.1 um2
     - 8,114.0 um2
   * - utilization
     - 61.6%
     - 61.6%
   * - wire
     - 509,636 um
     - 509,575 um
   * - power at TT
     - 70.3 mW
     - 70.4 mW
   * - IR drop
     - 0.18%
     - 0.17%
   * - mutants, main runs
     - 26 of 30, 20 of 20 in control logic
     - 26 of 30, 20 of 20

The hold of 0.6 ps at FF is the SRAM data input above: positive at sign-off,
but with less than the 4 to 6 ps by which flat timing has read hold inside a
slice worse than the slice alone. Flat timing of this build will show whether
it holds.

Flat timing ahead of the top, and the Vt stage's name lookup
------------------------------------------------------------

``make signoff THREADS=9`` was started again at ``4e37af6`` at 08:05 UTC. The
top's detailed route had been cut off when the machine's session ended, and
make began it again from the global-route
database; the slice's sign-off ran again beside it and passed as before.

To learn early whether the slice's +0.6 ps at FF would hold in flat timing,
``make flat-timing`` ran on the clean slice's netlist and parasitics with the
top of record (``/tmp`` output, not a record figure, since the top differs
from this build's). Every judged slack passed but hold at FF in both modes:
-2.2 ps over 7 endpoints, all ``u_bank2.u_lim_ram.u_ram/wd_in[38]`` of one
instance or another (``u_slice4`` -2.2, ``u_slice0`` -1.7, ``u_slice1`` -0.9,
``u_slice3`` -0.7, ``u_slice5`` -0.4 ps). The path is the same as in the
slice's sign-off: ``lw_word[38]_reg`` (SDFHx1, LVT), an RVT inverter and
``place7378``. In flat timing the slice's tree starts at the top's column
buffer, whose output is the last common point of the two clock paths, and
the clock reaches the slice pin with the slew of the top's branch rather than
the constraint set's input transition; the path reads 2.8 ps worse in
``u_slice4`` than in the slice alone.

The Vt stage had not touched ``lw_word[38]_reg``, and printed no reason. A
session on the stage's output database found it: the stage looked up each
cell of the hold path by its name in the database, and a name with a bus
index is stored there with escaped brackets, so the lookup came back empty and
the flop was skipped. The same session swapped the flop alone to RVT: +9.5
ps at the SRAM input, the flop's own D, SE and SI inputs 35.8, 223.6 and 20.3
ps, setup through it 460.6 ps.

Commit ``b8eb1c6`` changes the stage (flow/slice/11_vt.tcl):

- each cell of the path is found by object, and a path cell that cannot be
  found stops the stage instead of being skipped;
- a hold path that starts at a slice register is repaired up to 8 ps at FF
  instead of 3 ps, for the difference that flat timing reads. A path from an
  input port keeps 3 ps, since flat timing judges it against the port
  budgets and its cells set the arcs of the slice's timing view.

A trial of the changed stage on a copy of the build's ECO database
(``/var/cache/condor-exp``) made three hold swaps: ``input3`` (as before),
``place7378`` and ``lw_word[38]_reg`` to RVT, +9.5 ps at the SRAM input, worst
hold at FF 3.8 ps (``eva_data_q[12]_reg/D``, a path from an input port). The
trial's finish and view stages gave a LEF and Liberty views at SS, TT and FF
that are the same as the build's byte for byte, and the same insertion files,
so the top's stages, which take those files by content, stand. Flat timing of
the trial's slice with the top of record, func mode at FF: **FLAT TIMING PASS**.

The run at b8eb1c6
------------------

The running make was stopped at 09:17 UTC, once the top's GDS of ``4e37af6``
was written, and the checkout moved on to ``b8eb1c6``. A second make that was
started from another checkout against the same build folder, to run
``make view-check``, named the build folder by its absolute path. The stamps
record each input by its path as well as its content, so that make found the
slice abstract's stamp changed and began the abstract and the slice's Vt
extraction again in the release build. It was stopped within a minute, and
the release make with it, since the extraction had emptied the SPEF that the
release make's Vt stage was reading. The abstract's LEF and SS Liberty,
written again from the same placement database in a scratch folder, had the
same SHA-256 as the stamps of the top's early stages record, so the top's
stages stand. The release make was started once more at ``b8eb1c6``
(09:23 UTC); it runs the slice's Vt stage, finish and views again, the
abstract again, and keeps the top's stages.

The top's hold at FF, and the run at 43b36af
--------------------------------------------

The top's finish at ``4e37af6`` read -0.7 ps of hold at FF on the final
extraction, on the port path from ``rpt_ready`` to
``u_reports.u_output.count[1]_reg``; before the second ECO round's route the
worst hold at FF had been +5.4 ps. That round added a clock group pad on the
capturing register's leaf, and the pad's routed wire came out later than its
estimate. Flat timing of this build (the own checks of the run at
``b8eb1c6``, kept in ``/var/cache/condor-urr-flat-b8eb1c6``) passed func mode at
SS (setup +11.5 ps, hold +23.7 ps) and shift mode at SS, and read the same
path at -5.2 ps at FF, with ``count[0]`` the second of two failing endpoints.
The top's sign-off of that run was stopped before its timing checks.

Commit ``43b36af`` adds a hold step to the top's finish (flow/top/hold_vt.tcl):
every endpoint under 8 ps of hold at any corner on the final extraction gets
slower Vt flavours of the same footprint on its worst path, from the endpoint
back, each swap kept only if setup through the cell keeps 10 ps and its worst
setup path neither starts nor ends at a slice pin, and, for a register, no
path into it falls under 8 ps. The target covers the 4.5 ps by which flat
timing read the ``rpt_ready`` path worse than the top's own timing. A trial
on the finish's database (``/tmp`` output) made 16 swaps over 15 endpoints and
left +7.2 ps at ``count[1]`` at FF, worst setup at SS unchanged at +11.5 ps.
``make signoff`` was started again at ``43b36af`` (09:58 UTC); make reran the
top's finish and GDS and kept every other stage.

Where the build went
--------------------

The run at ``43b36af`` is the release run, recorded in
runs/2026-12-27-release-1.0.rst with the commit that built each stage.
