Clean build for the release run
===============================

``make signoff THREADS=9`` (release bars) followed by ``make handoff`` in a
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

This build
----------

The build folder was started empty at ``809ad2b`` (02:27 UTC). After the stop
in the global-route stage, ``make signoff`` was started again at ``15b90e1``
in the same folder (04:25 UTC). The stages up to the clock tree have the same
inputs by content in both commits, so make kept them, and the build went on
from the global-route stage.

.. STATUS
