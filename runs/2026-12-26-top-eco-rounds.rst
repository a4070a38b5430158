Top ECO rounds three and four
=============================

The second pass left the top with four misses in its whole sign-off run: setup
at SS -60.3 ps on ``scan_in[5]`` into ``u_slice4/scan_in[1]``, hold at SS -1.1
ps on ``u_slice1/rpt_data[27]``, 17 port registers 80.4 ps (SS) and 51.9 ps
(TT) from the mean clock arrival, and one pin over the Liberty slew limit
(``wire24329/A``, 333.1 ps against 320). This run record covers two more ECO
rounds on the routed database, both in the committed ECO stage
(``flow/top/11_eco.tcl`` with ``flow/top/eco_procs.tcl``, ``ECO_ROUND`` 3 and
4), run by ``make top-finish`` from the second round's database.

Causes
------

Port registers. The 17 registers (report station 3 and the report output,
``u_reports.u_output.count[0]_reg`` among them) hung on
``clkbuf_leaf_20_clk_regs``, a tree net that also feeds another branch. The
group logic of the tree stage and the ECO takes a clock gate or a leaf buffer
that drives registers only, so no group held these registers and nothing
padded them: 611 to 615 ps at SS against a mean of 695.2 ps.

``scan_in[5]``. Read from the second round's database with its extracted
wires, the chain from the port runs through nine buffers. Scan inputs 0 to 7
enter on the north edge above the 12 um channel between slices 4 and 5, and
the other seven chains run down that channel to the spine. The placement
repair had put three buffers of this chain (``place17033``, ``wire19028``,
``wire24250``) on the 5 um strip between slice 4 and the die edge, up to 64 um
west of the channel, and the second round's ``wire24332`` (BUFx2) beside them.
From there one wire of 21 fF crossed slice 4 to the spine: 148 ps on that
stage at SS, with 305 ps of slew at its load. A probe that only upsized
``wire24332`` to BUFx12f left the path at -42.8 ps, since most of the delay is
the wire's own.

Slew. ``wire24329/A`` (333.1 ps) is driven by ``wire24330``, a BUFx2 on a long
wire of another net. Over the whole database at SS, 558 buffers had more than
100 ps of slew at their loads, 25 more than 200 ps, and only these two more
than 250 ps.

Changes in the ECO stage
------------------------

Round 3, in this order:

- ``split_mixed_leaves``: registers on a tree net that also feeds other
  branches move onto a BUFx8 leaf of their own, so that the group padding
  reaches them. One net qualified: the 17 registers of
  ``clkbuf_leaf_20_clk_regs`` went onto ``clk_split_0``.
- ``move_chain_into_channel`` for each of ``scan_in[0]`` to ``scan_in[7]``: a
  buffer of a port's chain that stands on the strip beyond a slice, more than
  20 um from the port, moves into the channel under the port, spaced evenly
  down to the next buffer that stays. Four buffers of ``scan_in[5]`` moved, to
  x = 243.0 um and y from 346.8 to 259.6 um.
- ``upsize_weak_buffers 250``: a buffer with more than 250 ps of slew at its
  loads at SS takes BUFx12f of its own Vt. Two did (``wire24330`` and
  ``wire24332``).
- After the usual repair, the changed cells are placed and globally routed,
  and the timing is read on global-route wires; buffers over 250 ps there
  would be upsized too (none were).

Round 4 is the plain repair on round 3's extracted wires, with a hold margin
of 8 ps instead of 5, since each round's detailed route moved hold by about
5 ps (round 3's worst FF hold read +5.0 ps before routing and -0.3 ps after).

Figures
-------

All from the ECO and finish reports (``build/top/11_eco3_timing.rpt``,
``11_eco4_timing.rpt``, ``12_finish_timing.rpt``), in ps. The ECO sessions
load SS and FF; the finish session loads SS, TT and FF.

.. list-table:: Top timing through rounds 3 and 4
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - hold FF
     - port registers from the mean, SS / TT / FF
   * - round 2 finished (second pass), extracted
     - -57.3
     - -1.1
     - +5.2
     - 80.4 / 51.9 / 33.5 (sign-off)
   * - round 3, after repair, before routing
     - +7.8
     - +5.0
     - +5.2
     -
   * - round 3, global-route wires
     - +76.4
     - -60.2
     - -43.6
     -
   * - round 3 finished, extracted
     - +5.5
     - +3.9
     - -0.3
     - 20.4 / 25.7 / 29.0
   * - round 4, after repair, before routing
     - +5.4
     - +8.0
     - +8.0
     -
   * - round 4 finished, extracted
     - +7.2
     - +6.0
     - +7.1
     - 18.5 / 24.4 / 27.9

Hold read on global-route wires is not a guide here: the estimate moves the
clock wires as well, and the same database read -0.3 ps at FF once routed and
extracted. Hold at TT after round 4 is +9.7 ps. Group means at SS before round
4's pads spread from 670.6 to 713.1 ps against a target of 696.9 ps (11 pads
added, 2 removed). No pin is over the Liberty slew limit after round 3 or 4.
The worst clock-pin slew at TT, 71.1 ps, is at the slice clock pin
``u_slice1/clk``, which is no register clock pin.

Both rounds routed with 0 violations and 0 antenna violations. Run times at 8
threads beside another 6-thread run: round 3 23.1 min, round 4 22.4 min,
finish 3.0 min.

Build notes. The ECO script was edited twice (round 3, then round 4); each
time the content stamp of the ECO stages changed, and rounds 1 and 2, whose
code paths the edits leave as they were, were not rerun: their stamp was
written again and their databases touched in order. A first start of round 4
stopped on a syntax error in ``11_eco3.spef``: a second make, started for a
flat timing probe, began the same extraction into that file while round 4 was
reading it. That make was stopped and round 4 started again.
