Run H: the scan chains' last flops and the top's output setup
=============================================================

A clean ``make signoff`` of commit ``21d830f`` failed the top's sign-off on
one item, ``output_setup/func/SS``: -6.6 ps on the path from
``u_crossbar.entries[72]_reg`` to ``scan_out[2]``. Run H reproduces that
build on this machine, finds the cause, and builds the top again with the
change that removes it.

What ran
--------

Two build folders, both at six OpenROAD threads (``THREADS=8``):

1. 19:24 UTC on 29 December, at ``21d830f``: ``make signoff`` from an empty
   folder (the reproduction).
2. About 19:50, with the change below: the top's placement and placement repair,
   on the reproduction's copied slice and top stages up to scan, and from
   21:36, once the reproduction's slice views were written, ``make signoff``
   in the second folder. Make kept the copied slice stages, whose inputs are
   equal in content at both commits, and built the top from its placement
   on.

The two folders share one slice layout.

The cause
---------

The placement stage stitches the top's share of each chain by location: from
the chain's head, each flop is followed by its nearest free neighbour, and
the last flop of that tour drives the chain's ``scan_out`` port through a
buffer beside it. In func mode that path has 400 ps of output delay. The
ports leave on the north die edge, so the tour's last flop can lie far from
its port. Read on the reproduction's placement:

.. list-table:: Last flop to scan output port, Manhattan distance (um)
   :header-rows: 1

   * - chain
     - ``21d830f``
     - nearest flop of the chain
   * - 0
     - 408
     - 184
   * - 1
     - 353
     - 164
   * - 2
     - 415 (``u_crossbar.entries[72]_reg``)
     - 197
   * - 3
     - 201
     - 196
   * - 4
     - 238
     - 165
   * - 5
     - 261
     - 148
   * - 6
     - 377
     - 181
   * - 7
     - 177
     - 172
   * - 8
     - 143
     - 141

Timed at placement repair with ideal clocks and estimated wires, the port
paths of ``21d830f`` had +0.1 ps (``scan_out[0]``), +42.3 ps (``[2]``) and
+64.0 ps (``[6]``) of setup. The ECO rounds then repaired them with 10 ps of
margin on wires that were partly estimated, and what was left depended on the
last route. The reproduction's top finish read **-1.9 ps** at SS on the same
path as the reported failure, ``u_crossbar.entries[72]_reg`` to
``scan_out[2]``. The reproduction's top sign-off did not end: it ran beside
the second folder's top sign-off and was killed with exit status 137, so its
figure is not on record.

The change
----------

- ``flow/top/place.tcl``: each chain ends on its flop nearest its scan output
  port; the tour from the head covers the other flops first. Every chain's
  last flop now lies 141 to 197 um from its port, and the chain lengths are
  unchanged (759 or 760 top flops in chains 0 to 7, 317 in chain 8). At
  placement repair every ``scan_out`` port path had +274 ps or more.
- ``flow/top/setup_vt.tcl``, called by the finish stage: a setup endpoint
  under 10 ps on the final extraction gets faster Vt flavours on its worst
  path, kept only where hold through the cell stays at 8 ps or at what it was,
  and no hold path through the cell touches a slice pin. No wire moves. A
  mechanics run on the placed top (target -30 ps, estimated wires) swapped
  three cells and moved three endpoints from -46.3, -42.6 and -42.2 ps to
  -5.0, -1.1 and -0.9 ps; in run H's finish
  no endpoint was under 10 ps, so it swapped none.

Results of the second folder
----------------------------

- Top finish, on the extracted wires with the slice views: setup **+12.0 ps**
  at SS, hold +20.8 / +15.8 / +6.7 ps at SS / TT / FF.
- Flat timing: FLAT TIMING PASS, setup +12.0 ps at SS in func mode, hold
  +20.8 ps at SS and +7.1 ps at FF. Scan shift passed for the slice's 4 chains
  and the top's 9 chains through the slices; SLVT share 5.4% (slice) and 3.0%
  (top).
- Top sign-off at the release bars: **SIGNOFF FAIL** on ``levels`` alone,
  whose one item reads the slice's report, FAIL (below); the other 29 checks
  passed, ``slack`` with 30 of 30 items, and ``drc``, ``lvs``, ``mutants`` and
  ``record`` among them. The own checks and the flat IR sum (IR SUM PASS)
  ended with exit status 0; ``make signoff`` ended with exit status 2, since
  both sign-offs failed.

The slice's hold miss
---------------------

The slice of both folders failed its own sign-off at the release bars on one
check, ``slack``: ``output_hold`` at FF in func and shift mode, **-2.7 ps**
from ``qh_data[7]_reg`` to ``qh_data[7]``, 1 of 165 endpoints. Run G's slice
had passed with +4.8 ps of hold at FF; the slice's stages do not repeat
exactly between runs. Flat timing, which times that path through the top,
passed it.

The slice's Vt stage read that path at +2.6 ps. On its final database, read
with the SPEF before the constraints, as sign-off reads them, it reads
-2.1 ps: the output delays count from a reference register that the SDC picks
by clock arrival when it is read, and read before the wires the stage picks
another register. Every ``qh_data`` output read 4.7 ps more hold and 6.3 ps
less setup in the stage than in that order. The Vt stage also leaves hold at
output ports to its setup swaps' 5 ps guard and does not repair it. This run
made no change to the slice's flow; the slice miss stays open.
