Slice timing view against flat timing
=====================================

The top times each slice instance through the slice's Liberty view, one per
corner, written by OpenSTA's ``write_timing_model`` in the views stage of the
slice flow. Flat timing of the fifth run read the top's hold on paths that a
slice launches about 20 ps worse at SS and 11 ps worse at FF than the top's
own timing through the view, and the sixth ECO round of the top covers this
with extra hold margins of 28 ps (SS) and 16 ps (FF) on those paths. This
record gives the cause, the mended view, and a check that compares the two
timings at every slice port group.

All runs here use the final slice database and views of 2026-12-25 and the
top's final netlist and SPEF of 2026-12-26 (sixth ECO round), copied into the
build folder first.

Cause
-----

Four faults of the view were found by reading the writer's source
(``MakeTimingModel``) and by writing models of the final slice database with
one change at a time.

1. The load was counted twice. The slice SDC sets 10 fF on every output
   after the SPEF is read. The writer sets port loads aside while it times
   the block, but a load set after the SPEF stays in the port nets' delays
   until the SPEF is read again, and the writer's tables then add the top's
   load on top. ``ev_credit`` rises 471.4 ps after ``clk`` at 1.44 fF in the
   old view and 443.4 ps in a model written without ``set_load``; the
   slice's own arrival, without derates, is 470.7 ps at 11.2 fF. This is why
   the arcs read slower than the slice's own timing.
2. The writer keeps one table per clock-to-output arc, the late (max)
   arrival. The top then takes the late figure for hold as well. Without
   derates, early and late differ by 12 ps on ``ev_credit`` at SS (rise and
   fall capacitances of the clock buffers, and the min and max slews).
3. The writer sets the SDC's derates aside, so the arcs carry none: a model
   written with and without ``unset_timing_derate`` is the same file. The
   top's 0.95 and 1.05 therefore count once on the clock-to-output arcs, and
   nothing was counted twice. The input checks are another matter. Their
   margins are measured without the slice's derates, and the top derates
   delays but not checks, so 5% of the slice's clock tree and data path
   inside is lost on both setup and hold (about 20 ps at SS).
4. The clock pin was ideal while the model was written (no driving cell, no
   transition). The top's tree brings 48 to 77 ps to the eight slice clock
   pins at SS, and the first buffers behind the pin are 12 to 16 ps slower
   for it. Data pins see 12 to 240 ps.

Faults 1 and 4 push the arcs in opposite directions, and with fault 2 the
old view's clock-to-output arcs were 11 to 18 ps late for setup and 17 to
22 ps late for hold at SS.

Fix
---

The views stage still writes the model with ``write_timing_model`` and keeps
it as ``urr_slice_CORNER.model.lib``. The Liberty that the top reads is
derived from it in the same session:

- ``set_load`` is skipped with ``set_driving_cell`` while the SDC is read.
- The model is written at the clock and data slews that the top delivers
  (SS 61.5 and 52.4 ps, TT 52.2 and 41.0 ps, FF 47.5 and 34.8 ps, the mean
  over the clock pins and the median over the data pins in ``slews.tsv`` of
  the view check).
- Each clock-to-output arc gets an early twin, the same timing group with
  ``sdf_cond : "early"`` and the early arrival in its tables. OpenSTA keeps
  both arcs only if they differ in some attribute, and it then takes the
  smaller for early paths and the larger for late ones. Both arcs get a
  clock slew axis (10 to 120 ps), from the arrivals at each slew.
- Each setup and hold check gets the margins measured again with the
  slice's derates in, as the writer measures them (data arrival from the pin
  against the capture clock's delay, plus the register's check), over clock
  and data slew.

The top needs no change: one Liberty per corner, read as before by
``flow/top`` and by the ``[[macro]]`` entry of the top's sign-off
configuration, which takes one file per corner. The clock pin's clock tree
path values move by a few ps with the clock slew.

The stage takes about 3 minutes a corner on 2 threads.

Check
-----

``make view-check`` (``scripts/view_check``) times the top at SS, TT and FF
in func mode twice, once with every slice as its view and once flat with the
slice's netlist and SPEF in each instance, as flat timing does. At every
slice pin it takes, for paths of ``clk``:

- outputs: the earliest and latest arrival at the cells that the port's net
  reaches outside the slice (the receiving slice's pins or cells where the
  net runs from slice to slice);
- inputs: the worst hold and setup slack of the paths through the pin (view)
  or through the cells behind it (flat). The top sets the arrival there, so
  a difference in slack is one in the required time.

It then compares the worst figure of each port group, early and late, and
fails where the two differ by more than 3 ps. The required time read from
the path tags at a cell inside the flat slice, and the vertex slack there,
came out up to 60 ps away from the worst path through that cell, so the
inputs are read from enumerated paths. A flat session takes about 6 minutes
and 6.7 GB, a view session 25 s.

The bad input ``tests/cases/view_check_view_from_ff.tcl`` reads the FF view
at SS. ``make view-check-cases`` fails on it as it must, every output group
by 178 to 223 ps and the input groups by 59 to 93 ps.

Results
-------

View less flat, ps, by corner and port group (``build/view_check/before``
with the old views, ``build/view_check/after`` with the new ones, against
the same flat sessions). For outputs a positive figure is a later arrival
through the view; for inputs a positive figure is more slack through the
view. The last figure is the largest difference at one pin of the group.

====== ======== ====== ===== ======== ======== ========= =====
corner group    dir    side   before    after  worst pin  3 ps
====== ======== ====== ===== ======== ======== ========= =====
SS     event    input  early    +29.9     +0.3      -7.6
SS     event    input  late     +20.4     +2.9      +6.0
SS     event    output early    +19.6     +1.9      +3.2
SS     event    output late     +17.7     +2.0      +2.1
SS     limit    input  early    +29.1     +1.4      -5.2
SS     limit    input  late     +26.8     +3.5      +4.9  over
SS     limit    output early    +19.5     +1.3      +3.6
SS     limit    output late     +15.8     -1.0      +2.9
SS     linked   input  early     +7.8     -7.1     -11.6  over
SS     linked   input  late     +36.0     +4.1      -6.8  over
SS     linked   output early    +21.9     +2.2      +3.4
SS     linked   output late     +15.4     -0.6      +3.0
SS     notice   input  early    +31.3     +1.7      -2.7
SS     notice   input  late     +31.4     +3.7      +3.7  over
SS     notice   output early    +18.6     +1.6      +3.4
SS     notice   output late     +16.9     +2.2      +2.7
SS     report   input  early    +14.9     -5.3     -10.7  over
SS     report   input  late     +18.3     -2.6      -7.6
SS     report   output early    +21.5     +2.0      +4.1
SS     report   output late     +11.3     +2.8      +3.5
SS     rst      n      input     +9.5     -4.9      -4.9  over
SS     rst      n      input    +26.1     +3.2      +4.4  over
SS     scan     input  early    +28.7     +0.7     -25.6
SS     scan     input  late     +21.9     -4.4     +28.5  over
SS     scan     output early    +17.3     +1.9      -7.5
SS     scan     output late     +17.4     +2.7      -9.4
SS     tick     input  early    +16.9     -2.0      -5.1
SS     tick     input  late     +26.8     +2.7      +2.8
TT     event    input  early    +22.5     +0.8      -4.7
TT     event    input  late     +16.2     +1.8      +4.7
TT     event    output early    +13.6     +1.2      +2.2
TT     event    output late     +12.0     +1.2      +1.8
TT     limit    input  early    +21.1     +1.2      -5.1
TT     limit    input  late     +22.4     +2.2      +3.8
TT     limit    output early    +14.1     +0.7      -3.3
TT     limit    output late      +8.2     -3.7      -3.8  over
TT     linked   input  early     +6.1     -4.0      -9.3  over
TT     linked   input  late     +30.6     +3.1      -4.8  over
TT     linked   output early    +15.1     +1.5      -3.7
TT     linked   output late      +7.7     -3.6      -3.6  over
TT     notice   input  early    +24.1     +1.9      -2.3
TT     notice   input  late     +25.9     +2.5      +3.1
TT     notice   output early    +12.6     +1.3      -5.4
TT     notice   output late     +10.4     +0.9      -4.9
TT     report   input  early    +10.5     -3.8      -8.0  over
TT     report   input  late     +13.0     -1.9      -4.7
TT     report   output early    +15.4     +1.3      +3.1
TT     report   output late      +9.4     +2.3      +2.7
TT     rst      n      input     +4.6     -4.6      -4.6  over
TT     rst      n      input    +19.5     +1.9      +2.5
TT     scan     input  early    +17.3     -3.3     -25.8  over
TT     scan     input  late     +22.6     +1.4     +29.2
TT     scan     output early    +11.9     +1.5      -9.7
TT     scan     output late     +11.4     +2.2     -12.0
TT     tick     input  early    +11.0     -2.2      -6.1
TT     tick     input  late     +19.5     +2.1      +2.3
FF     event    input  early    +17.6     +0.6      -4.4
FF     event    input  late     +14.0     +1.3      +3.9
FF     event    output early    +10.7     +0.9      +1.1
FF     event    output late      +8.6     +0.2      +0.8
FF     limit    input  early    +16.2     +0.8      -4.8
FF     limit    input  late     +18.7     +1.7      +2.9
FF     limit    output early    +11.5     +0.4      -4.2
FF     limit    output late      +4.3     -4.9      -5.0  over
FF     linked   input  early     +4.0     -3.3      -7.3  over
FF     linked   input  late     +26.8     +2.7      +3.4
FF     linked   output early    +11.8     +1.2      -5.5
FF     linked   output late      +3.0     -5.7      -5.7  over
FF     notice   input  early    +18.3     +1.7      -2.0
FF     notice   input  late     +21.6     +2.0      +2.5
FF     notice   output early    +10.0     +1.1      -7.8
FF     notice   output late      +6.6     -0.1      -8.0
FF     report   input  early     +8.8     -2.6      -6.4
FF     report   input  late     +13.0     +0.8      -1.9
FF     report   output early    +11.5     +1.1      +2.3
FF     report   output late      +6.0     -0.0      +2.2
FF     rst      n      input     +3.2     -4.0      -4.0  over
FF     rst      n      input    +15.0     +1.5      +2.4
FF     scan     input  early    +11.4     -5.4     -17.9  over
FF     scan     input  late     +20.2     +4.8     +26.5  over
FF     scan     output early     +9.2     +1.2     -11.0
FF     scan     output late      +7.3     +1.5     -13.4
FF     tick     input  early     +8.6     -1.9      -6.7
FF     tick     input  late     +16.4     +1.8      +2.6
====== ======== ====== ===== ======== ======== ========= =====

With the new views, 63 of 84 figures are within 3 ps (before: 1). The 21
over it are at most 7.1 ps. Slice-launched hold, which the sixth ECO round
covers with 28 and 16 ps, is within 2.2 ps at SS, 1.5 ps at TT and 1.2 ps
at FF by group; the top's timing through the view is optimistic there by at
most 4.1 ps at any pin (SS). The optimistic side is what the top's margins
must cover until the remaining figures close:

========================== ====== ====== ======
optimistic by at most (ps)   SS     TT     FF
========================== ====== ====== ======
hold, slice launches        2.2    1.5    1.2
hold, slice captures        1.7    1.9    1.7
setup, slice launches       1.0    3.7    5.7
setup, slice captures       4.1    3.1    4.8
========================== ====== ====== ======

By pin the same bounds are 4.1, 3.1 and 2.3 ps for slice-launched hold and
4.9, 4.7 and 3.7 ps for slice-captured hold.

The slew axes matter most on the inputs. With the checks of the new SS view
put back to one value each, read at the model's slews, the input groups at
SS differ from flat timing by up to 17.5 ps instead of 7.1 ps
(``build/view_check/exp_scalar``).

Open
----

- The check fails on 21 figures, so the views do not yet meet 3 ps at every
  group. Most are input groups read at one clock and data slew shift for
  every pin (the capture clock follows the mean of the outputs, and the data
  the first cells behind the pin), and the outputs at TT and FF that the
  clock slew axis leaves 3.6 to 5.7 ps early for setup.
- ``scan_in[3]`` of ``u_slice5`` and ``scan_out[3]`` of ``u_slice4`` differ
  by up to 29 ps at one pin. That net runs from slice to slice, so both ends
  are views; the cause was not found.
- The pin slews are fixed numbers taken from this top. A new top tree needs
  them measured again from the view check's ``slews.tsv``.
- Only func mode was compared. Shift mode and sign-off's own timing of the
  top were not run with the new views.
