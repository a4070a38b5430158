Top rebuilt on the revised slice
================================

The top was rebuilt from its clock tree on the views of the slice that was
rebuilt and signed off on the revised port budgets (runs/2026-12-26-rebudget.rst),
with the two-round flow of runs/2026-12-26-top-closure-flow.rst. It ran as
``make top-finish THREADS=6`` from ``8_cts.odb`` of the same views, beside a
slice build of a clean checkout on six more threads.

Global route on the repair's new nets
-------------------------------------

The first run of the global-route stage read +15.0 ps of setup at SS after
its repair and -136.0 ps once the changed cells were legalized and their nets
routed again. The worst path was a scan path from ``u_slice3/scan_out[1]`` over
the spine, and the second an output path to ``scan_out[6]``. Both ran through
buffers that ``repair_design`` had put on long spine nets (``wire23530``,
``wire23516``, ``wire23531``, ``wire23532``). Their new nets had gone on M2
and M3 only, 234 um of them for ``wire23530``, where the first global route
puts such nets on M6 and M7 by their resistance.

``global_route`` sets its resistance-aware mode anew on every call, and the
stage's ``-end_incremental`` call did not give the flag. The incremental
routes of the global-route stage and of both ECO rounds now repeat the first
route's ``-resistance_aware -critical_nets_percentage 30``. The stage was then
run again in full (``GROUTE_RESUME=1`` from the unrepaired database stopped on
signal 11 in ``repair_design``): +14.1 ps after legalization.

Port budgets at the finish
--------------------------

The seventh flat run on the finished layouts passed every slack but found the
top's share of three slice port paths over the slice's budget: ``rpt_valid``
by 13.2 ps and ``rpt_last`` by 10.0 ps at ``u_slice1``, ``lw_data`` by 1.7 ps at
``u_slice7/lw_data[20]`` (doc/budget_table.rst, Seventh run). The top's own
timing passed the same paths with 108 to 249 ps to spare, since it times whole
paths through the slice views and the slice's side of them is short.

The finish stage now measures the top's share of every slice port path at SS
as the budget table does (flow/top/port_budgets.tcl): an input's arrival at the
slice pin, or an output's required time there turned into an output delay, from
the mean late clock arrival at the slice's registers. That arrival is the
slice's clk pin plus 363.2 ps, which the seventh flat run measured at every
instance. The slice view gives only the earliest and latest register, so the
figure must be measured again when the slice is rebuilt. A share within 8 ps
of its budget gets faster Vt flavours on its slowest cells, as long as every
path through the cell keeps 5 ps of hold at every corner. On the same layouts
this estimate read 0.9 to 4.9 ps under the flat figures, hence the 8 ps.

::

  u_slice1/rpt_last: top share 419.3 ps against a budget of 415 ps
    _25499_ to AO21x1_ASAP7_75t_L (88.1 ps stage), share 403.5 ps, hold through it 78.3 ps
  u_slice1/rpt_valid: top share 407.5 ps against a budget of 415 ps
    _25383_ to AO21x1_ASAP7_75t_L (75.7 ps stage), share 399.8 ps, hold through it 115.2 ps
  u_slice3/lw_data[20]: top share 601.2 ps against a budget of 600 ps
    wire17809 to BUFx16f_ASAP7_75t_L (51.5 ps stage), share 588.8 ps, hold through it 266.4 ps
  Vt swaps for the slice port budgets: 3, ports left over their budget: 0

``wire17809`` drives ``lw_data[20]`` of both slices of column 3, so one swap
served ``u_slice3`` and ``u_slice7``. Reading a pin's slack property between
the stage's ``-through`` path searches left the timer's required times at
zero (-1.5 ns of setup over the whole design in the first try), so the hold
check takes the worst path through the cell instead. The eighth flat run on
the finished layouts passed with every port row at zero or more.

Final database written after extraction
---------------------------------------

The first finish with the Vt swaps extracted the parasitics in its own
session and wrote the database, DEF and netlist again after the swaps. The
extraction re-encodes every routed net and drops the router's patches, so the
rewritten DEF lost them, and the top's sign-off failed its GDS wire check with
10 M2 shapes of the database missing from the GDS. The finish now reads a SPEF
that the recipe extracts from ``11_eco2.odb`` in a session of its own (fill
adds no wire) and writes the database once, after the swaps. The DEF then
differs from the one before the swaps only in the three cells' masters, and
the timing is unchanged. The slice's extraction already ran apart for the
same reason.

Figures
-------

Worst slack in ps, at SS for setup and at SS and FF for hold. The global-route
figures are on global-route wires, the rest extracted.

.. list-table::
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - hold FF
   * - clock tree, after repair
     - +6.0
     - +14.0
     - +7.2
   * - global route, before repair
     - -41.0
     - -2.3
     - +3.3
   * - global route, after repair, before legalization
     - +15.0
     - +15.7
     - +10.0
   * - the same after the incremental route, first run
     - -136.0
     - +15.7
     - +10.0
   * - the same, resistance-aware incremental route
     - +14.1
     - +15.7
     - +10.0
   * - detailed route
     - +10.0
     - -26.4
     - -24.2
   * - ECO round 1, routed (211 nets changed)
     - +16.7
     - +7.5
     - +5.0
   * - ECO round 2 (18 nets changed), finish with the Vt swaps
     - **+22.5**
     - **+6.4**
     - **+5.0**
   * - flat timing, eighth run (func)
     - +18.1
     - +18.5
     - +5.0

Hold at TT is +6.6 ps at the finish. The detailed route and both rounds
ended with no router violation and no antenna net. The slice clock pins see
the clock 400.5 ps after the edge on average at SS (382.7 to 421.0 ps), against
the 377 ps that the slice constraints assume. The worst clock-pin slew at TT is
59.2 ps at ``u_slice4/clk``, under the 60 ps limit by 0.8 ps. Port registers
lie within 9.0, 11.9 and 16.8 ps of the mean at SS, TT and FF.

Run times at six threads on a loaded machine: clock tree 4.9 min, global route
with repair 15.9 min, detailed route 21.2 min, round 1 15.5 min, round 2 16.7
min. The finish with the port budget stage ran at four threads in 6.7 min, and
the GDS in 0.8 min. Those two ran with the make recipes' commands in a folder
of their own, since a sign-off was still reading the previous finish, and
their outputs were then copied into ``build/top``. The finish that replaced
them, with the extraction apart, ran directly in ``build/top`` with the
recipe's commands at eight threads.

The slice's ``11_vt`` stage gained a fallback in the same session (every net
routed again if its incremental route stops on DRT-1231, which a clean build
met). The slice of record was built before it, on the path that did not
change, so its stamp was taken as it stands and the slice's files were marked
newer than it by hand, to keep make from rebuilding the signed-off slice.

Sign-off
--------

The whole sign-off of the final layout, both modes, ran at ``-j 8`` in 88
minutes (``build/top_signoff``): **SIGNOFF PASS condor_urr: 29 passed**, with
frozen, antenna, rebuilt, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - figure
     - top after ECO round 6 (previous slice)
     - rebuilt top
   * - setup at SS
     - +7.1 ps
     - +22.5 ps
   * - hold at SS / TT / FF
     - +18.6 / +14.6 / +2.5 ps
     - +21.6 / +15.4 / +5.0 ps
   * - clock-pin slew at TT
     - 37.8 ps
     - 38.2 ps
   * - port registers from the mean (worst corner)
     - 41.5 ps
     - 27.2 ps (FF)
   * - placed cells
     - 30,109
     - 27,790
   * - IR drop, VDD
     - 1.89%
     - 1.89% (flat sum 2.06% VDD, 1.94% VSS, ``make ir-sum``)
   * - power at TT on the workload
     - 567.9 mW
     - 566.8 mW
   * - mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

DRC ran on the command's sample of 738 of the die's 3,686 windows. LVS traced
the GDS's metal to the cells' pins with 0 shorts and 0 of 28,687 nets open
(the kit has no LVS deck). The scan shift simulation of all 9 top chains and
4 slice chains, the four-state reset simulation and the SLVT share (slice 5.3%,
top 2.7%) pass on the final netlists (``make checks vt-final``).
``make view-check`` finds the slice view within 3 ps of flat timing on 75 of
84 figures, and 8.6 ps off at worst (scan inputs at FF, on the finish before
its extraction was moved, with the same netlist).

Clean build of the slice
------------------------

A ``make signoff`` from a clean clone ran beside the top's stages, at six
threads, to test the clean build. The slice's stages up to the ECO repeated the
build of record closely but not exactly (the same placement, 0.9 ps apart at
global route before repair). It stopped twice in the ``11_vt`` stage:

- at commit ``0454a06``, on DRT-1231 in the incremental detailed route
  (``u_bank0.u_rpt_queue.gen_slot[3].gen_gated.data_q[25]_reg/D`` has no
  access point), on a flop beside none of the changed cells
- at commit ``ccaa337``, whose fallback routes every net again: 4 shorts left
  after 64 iterations, all at the north edge around ``scan_in[0]`` and
  ``scan_in[3]`` and the nets of the input buffers that the stage adds there

The stage now removes only the wires of the pins named in DRT-1231 and routes
again (commit ``65418bb``). A trial of that on the clean build's ``11_eco.odb``
got past DRT-1231 and ended on the same 4 shorts. The cause is upstream: the
setup repair removes the port buffers of those two scan inputs in every build,
and the buffers that ``11_vt`` puts back beside the pins cannot be routed there
when the surroundings differ. The next step is to keep port buffers out of the
repair's reach, so that ``11_vt`` has none to add, and to rebuild the slice.
Until then a clean ``make signoff`` stops in the slice.

Open
----

- ``ev_credit`` hold has 0.6 ps of margin at ``u_slice4`` in the eighth flat
  run, and the clock-pin slew at ``u_slice4/clk`` is 0.8 ps under its limit.
- The port budget check at the finish reads up to 4.9 ps under flat timing and
  rests on a measured slice figure (363.2 ps at SS). It covers setup only. The
  hold rows were judged by flat timing alone.
- The top sign-off run on the layout before the Vt swaps was stopped after
  its routing check, since the swaps replaced that layout. Every check up to
  then passed. The run on the first finish with the swaps was stopped after
  its LVS check failed (above).
