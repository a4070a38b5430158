Where the slice view and flat timing still differ
=================================================

``make view-check`` compares the top's timing through the slice's Liberty
views with flat timing at every slice pin (run record Slice timing view
against flat timing). On run D's layouts 69 of its 84 figures were within
3 ps (run record The top's estimate of an output share, and run E). This
record runs the check on run E's layouts, reads single paths through the
pins where the two differ, and gives the causes that were found.

Inputs: run E's slice (final netlist, SPEF and views, built at ``83967ab``)
and run E's top after its second ECO round and finish (final netlist and
SPEF, flow scripts of ``1cdebe1``), the same files as the run E section of
that record.

The check on run E's layouts
----------------------------

``make view-check`` with the ``VIEW_CHECK_*`` paths set to those files, two
threads a session: **68 of 84 figures within 3 ps** (FAIL, 16 findings).
The figures are the worst of each port group, early and late, view less
flat; for outputs a positive figure is a later arrival through the view,
for inputs more slack through the view.

======== ====== ===== ======= ======= ======= ===============================
group    dir    side  SS      TT      FF      largest at one pin (corner)
======== ====== ===== ======= ======= ======= ===============================
event    input  early   -0.3    +0.5    +0.3  -7.6 ``u_slice6/eva_data[42]`` (SS)
event    input  late    +3.2    +2.4    +1.7  +6.3 ``u_slice6/evb_data[5]`` (SS)
event    output early   +2.4    +1.6    +1.1  +3.3 ``u_slice6/ev_credit`` (SS)
event    output late    +2.9    +2.2    +1.3  +2.9 ``u_slice6/ev_credit`` (SS)
limit    input  early   -1.1    -0.2    -0.4  -4.8 ``u_slice6/lw_data[0]`` (SS)
limit    input  late    +2.9    +1.8    +1.4  +4.7 ``u_slice6/lw_data[8]`` (SS)
limit    output early   +2.6    +1.8    +1.3  +4.1 ``u_slice6/ready`` (SS)
limit    output late    +3.1    +2.0    +1.2  +3.6 ``u_slice6/ready`` (SS)
linked   input  early   +0.3    -0.1    -0.3  -5.0 ``u_slice2/lki_data[8]`` (FF)
linked   input  late    +2.7    +2.3    +2.1  +5.1 ``u_slice2/lki_data[8]`` (SS)
linked   output early   +3.0    +1.3    +0.7  +3.7 ``u_slice6/lko_data[4]`` (SS)
linked   output late    +2.4    +1.1    -3.6  -3.6 ``u_slice2/lko_data[3]`` (FF)
notice   input  early   -0.3    +0.6    +0.6  -5.2 ``u_slice7/qh_credit`` (TT)
notice   input  late    +3.3    +2.8    +2.1  +4.1 ``u_slice7/qh_credit`` (SS)
notice   output early   +2.4    +1.6    +1.1  -7.8 ``u_slice7/qh_data[11]`` (FF)
notice   output late    +2.4    -2.4    -4.4  -10.0 ``u_slice7/qh_data[11]`` (FF)
report   input  early   +0.5    -1.7    -2.4  -5.8 ``u_slice2/rpt_credit`` (FF)
report   input  late    +2.3    -3.4    +1.4  +5.1 ``u_slice6/rpt_credit`` (SS)
report   output early   +2.4    +1.5    +1.1  +4.5 ``u_slice6/rpt_data[86]`` (SS)
report   output late    +2.5    +1.1    +0.6  +4.0 ``u_slice6/rpt_data[86]`` (SS)
rst_n    input  early   -3.6    -3.2    -2.8  -4.7 ``u_slice2/rst_n`` (SS)
rst_n    input  late    +2.8    +2.4    +1.7  +3.9 ``u_slice0/rst_n`` (SS)
scan     input  early   -2.4    -6.7    -9.2  -30.0 ``u_slice5/scan_in[3]`` (SS)
scan     input  late    +5.7    +9.5   +10.3  +36.5 ``u_slice5/scan_in[3]`` (SS)
scan     output early   +3.0    +1.8    +1.1  -15.6 ``u_slice4/scan_out[3]`` (FF)
scan     output late    +3.1    -2.7   -10.5  -18.6 ``u_slice4/scan_out[3]`` (FF)
tick     input  early   -2.6    -1.6    -0.8  -4.7 ``u_slice5/tick`` (SS)
tick     input  late    +3.5    +2.5    +2.1  +4.2 ``u_slice7/tick`` (SS)
======== ====== ===== ======= ======= ======= ===============================

Over single pins rather than group extremes, the view puts the outputs
later than flat timing by a median of +3.0 ps (early) and +2.4 ps (late) at
SS, +1.9 and +1.4 ps at TT and +1.2 and +0.8 ps at FF, leaving out the scan
ports. The 798 outputs whose net on the top's side has less than 5 fF of
wire show the same medians (+3.1 and +2.6 ps at SS). The offset grows with
the corner's delays and does not depend on the top's wire.

Two paths read in both sessions
-------------------------------

Two OpenSTA sessions at SS loaded the design as the view check does, one
with the views and one flat, and printed the worst early and late path
through chosen slice pins with slews and loads (``report_checks -through``,
``full_clock_expanded``). These probe sessions are not part of the
repository.

``u_slice6/rpt_data[86]``, early. A register at the port, a BUFx2 port
driver and 1.0 fF of top wire to one report station flop: the arrival there
is 1,018.7 ps through the view and 1,014.4 ps flat (+4.4 ps).

- The column buffer ``clk_slices_column2`` (BUFx16f), which drives the
  clock pins of ``u_slice2`` and ``u_slice6``, takes 45.5 ps through the
  views and 42.4 ps flat. The view gives ``clk`` a capacitance of 15.67 fF,
  which is the slice's clock net behind the pin (13.35 fF of wire in the
  slice SPEF, to two BUFx12 inputs) lumped at the pin. Flat timing sees the
  resistance of that wire, which hides part of it from the driver.
- The clock reaches ``u_slice6/clk`` at 402.4 ps through the view; flat,
  it reaches the first buffer behind the pin at 401.6 ps, after the slice's
  own part of the wire.
- The clock-to-output arc from the pin then gives 615.9 ps (early, derated)
  where flat timing has 612.1 ps from the first buffer's input to the port
  driver's output: the arc reads about 3 ps more, less the short wire from
  the pin to that buffer, which flat timing does not print apart.

``u_slice5/scan_in[3]``, early. The hold path from ``u_slice4`` through
``scan_out[3]`` and two top buffers. The required time at the pin agrees
within 1.7 ps (687.9 ps through the view; 755.4 ps flat at the capture
flop, less 69.2 ps from the pin to it). The arrival at the pin does not:
1,058.3 ps through the view and 1,086.6 ps flat. ``scan_out[3]`` drives 17.6
fF of top wire with 2.4 kOhm (summed over the net's resistors) before the
first top buffer. Flat timing drives that net from the slice's port driver
(BUFx16f, 38.9 fF) and gives the wire to the first top buffer 56.6 ps, with
188.8 ps of slew at its end. Through the view the top drives the same wire
from the output's tables at the pin and gives it 23.3 ps, with 85.2 ps of
slew; the first top buffer then takes 44.3 ps against 59.4 ps flat. At
FF this pin's figures reach 31 ps.

Causes
------

1. **The clock pin's wire.** The view states the slice's clock net as one
   capacitance at the pin. The column buffers are slower for it, by about
   3 ps at SS on the column that was read, and every path that a slice
   launches or captures carries the difference: outputs later through the
   view, and inputs with more setup slack. This is the common offset of
   the table (+2 to +3 ps at SS, +1 to +2 ps at TT, about +1 ps at FF).
2. **Long top wires at a pin.** An output's tables give the delay and slew
   at the pin for a load lumped there. Where the top's wire behind the pin
   is long and resistive, the top's delay calculation from the pin and flat
   timing's from the port driver part: at ``scan_out[3]`` by 28 ps, at
   ``qh_data[11]`` and ``lko_data[3]`` by 4 to 10 ps at FF. An input has
   the mirror case, a top driver that sees the slice's wire behind the pin
   as one capacitance; no input path other than the one above was read.

Both are the view's form, not the figures the writer puts in it: a Liberty
pin has one capacitance and an arc has tables against one lumped load, so
neither resistive wire can be stated in it. The installed writer
(``write_timing_model``) writes tables of that kind, and the views stage
only adds early arcs and slew axes to them. The view therefore cannot be
brought within 3 ps at every pin by the writer. What the two causes point
to is the layout on each side of the pin:

- a clock buffer beside the slice's ``clk`` pin, so that the pin sees one
  input and a short wire (the view's clock pin capacitance would then be
  about one buffer input instead of 15.67 fF);
- a top buffer beside each slice pin whose top net is long, as already
  noted for ``qh_data`` (24.7 fF at ``u_slice7/qh_data[3]`` in run D).

Neither is in the flow. Each changes the slice's clock insertion or the
top's port wiring and needs both levels rebuilt and the port budgets read
again in flat timing.

What stands
-----------

- The top's sign-off times each slice through the view. Flat timing, which
  ``make signoff`` runs, times the same paths through the slices' netlists
  and SPEF and passes only with every slice port row at zero or more.
- The integration notes keep the bound for a design that times the slice
  through the view alone (section Timing view accuracy).
