Condor-URR integration notes
============================

Condor-URR is handed over as one hardened block, ``condor_urr``, which holds
eight placed copies of the rule slice ``urr_slice`` and the shared top logic
along the spine between them. A chip normally places the whole subsystem, and
the first part of these notes is written for that case. The second part is for
placing the slice alone in another design. The ports, their protocols and the
registers are given in the Condor-URR interface document, and the function
behind them in the Condor-URR specification.

This is release 1.0 (commit ``43b36af``). Its release run
(runs/2026-12-27-release-1.0.rst) built both levels in one build folder and
signed each off at the release bars; flat timing across both levels missed two
slice port hold budgets, ``lko_data`` by 11.5 ps and ``scan_out`` by 0.3 ps
(section Release 1.0 below), so the subsystem is not signed off at this
release.

Run D (runs/2026-12-27-eco-route-sessions.rst, commit ``1d21c11``) rebuilt
both levels in a folder that started empty and signed each off at the release
bars. Its flat timing passes every hold row, the two above among them, and
misses one setup row, ``qh_data`` by 14.6 ps at ``u_slice7/qh_data[3]``, so
the subsystem is not signed off there either. Run E
(runs/2026-12-28-output-share.rst, commits ``83967ab`` and ``1cdebe1``)
rebuilt both levels from an empty folder with the cause of that miss fixed in
the top's finish; its slice signed off at the release bars, its top's second
ECO round was completed outside make, and its flat timing passes every row,
but the top's sign-off of its layouts had not ended when these notes were
written. The figures in these notes are still those of the runs they name;
none was taken again from runs D or E except where that run is named.

Every figure below names the run that made it, and the runs are listed with
their records at the end. Unless a table says it comes from the release run,
its figures come from the layouts of record before it. Both levels were rebuilt on the revised slice port
budgets, the revised clock latency in the slice constraint set and the corrected
slice timing view. The slice was rebuilt from placement and signed off, and the
top was then rebuilt from its clock tree on the slice's new views. Each table
names in its title the run it comes from, and a figure that still comes from
the earlier top (the top of ECO round 6, built on the previous slice) says so.

Subsystem
---------

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Subsystem outline (top sign-off of the rebuilt top)
   :header-rows: 1

   * - item
     - value
   * - die
     - 969.9 x 375.9 um, 364,585 um2
   * - slices
     - eight, south row at R0 (``u_slice0`` to ``u_slice3``), north row at MX
       (``u_slice4`` to ``u_slice7``), ``u_slice2`` raised 50 um
   * - keep-out
     - x = 583.4 to 628.4 um, y = 0 to 45 um, on the south edge under column 2
   * - signal routing
     - M1 to M7 (M7 over the slices)
   * - power
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh under the bumps
   * - timing, functional mode
     - setup +22.5 ps at SS, hold +21.6 / +15.4 / +5.0 ps at SS / TT / FF

The keep-out is reserved for the chip's PLL and its supply filter. Inside it the
subsystem has no cells, no rows and no wires on M1 to M7, as a placement
blockage and a routing obstruction on each of those layers. The top's M7 straps
stop at its edge. The M8 and M9 power mesh does cross it, since only cells and
signal routing below M8 are barred there. A PLL that needs M8 and M9 clear as
well would need the mesh cut over the square, and the IR figures below would
then no longer hold.

Slice 2 stands 50 um above its row, 10 um clear of the keep-out, and the area
between them holds the clock root and repeaters of the top. The floorplan is
drawn in the specification (Floorplan). The rebuild did not change it. The die,
the keep-out, the slice places and every pin are the same in the final layout
of the rebuilt top as in the top of ECO round 6.

Pins
~~~~

Every output leaves from a flop (interface document, Top-level ports).

.. list-table:: Pin sides (final layout of the rebuilt top)
   :header-rows: 1

   * - edge
     - ports
     - place
   * - west
     - ``ev0_valid``, ``ev0_ready``, ``ev0_data[63:0]``, ``ev1_*`` alike,
       ``qh_valid``, ``qh_data[14:0]``
     - spine, y = 182.7 to 231.9 um, M4
   * - east
     - ``rpt_valid``, ``rpt_ready``, ``rpt_last``, ``rpt_data[127:0]``
     - spine, y = 182.5 to 194.9 um, M4
   * - north
     - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[0]``,
       ``scan_out[4]``
     - channel between columns 0 and 1, x = 238.0 to 247.9 um, M5
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[3:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``tb_tick``, ``scan_in[8]``, ``scan_out[8]``,
       ``scan_out[1]``, ``scan_out[5]``
     - channel between columns 1 and 2, x = 481.4 to 489.9 um, M5
   * - north
     - ``scan_out[2]``, ``scan_out[3]``, ``scan_out[6]``, ``scan_out[7]``
     - channel between columns 2 and 3, x = 731.5 to 731.8 um, M5
   * - south
     - ``clk``
     - x = 578.4 um, 5 um west of the keep-out, M5

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` enters on the south edge beside the keep-out, and ``reg_clk`` on the
north edge in the channel between columns 1 and 2. The two are asynchronous.
Both trees are inside the block, and the specification (Clocking) describes
them. The port budgets below count from the mean arrival at the top's own
registers, so the chip sees the budget in full only if it clocks the flops on
the other side of each port at that mean arrival. The block's insertion delay to
that mean is given here for the chip's tree to balance against.

.. list-table:: Insertion delay from the clock pin to the mean register arrival, ps (top sign-off of the rebuilt top)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
     - registers
   * - ``clk``
     - 722.0
     - 551.0
     - 454.8
     - 6,073 in the top (the slices' registers are balanced to the same mean)
   * - ``reg_clk``
     - 198.5
     - 148.0
     - 120.1
     - 317

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and each is
synchronized into its own domain by two flops. The constraints give each a bound
of 1,000 ps to its synchronizer with clock latency ignored. ``rst_n`` must stay
low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles (specification, Resets). After ``rst_n`` rises, the event
ports stay not ready for 263 cycles while every slice clears its SRAMs
(four-state reset simulation of the RTL, with both resets released together
and with ``reg_rst_n`` first).

Port budgets
~~~~~~~~~~~~

These are the specification's top I/O targets, counted from the mean ``clk`` or
``reg_clk`` arrival at the top's registers. An input budget is the latest
arrival at the pin, an output budget the time the chip may take after the pin.
The minimum is 0 on every port, and every port is driven by a BUFx4 and loads 10
fF in the constraints.

.. list-table:: Top port budgets (constraints/condor_urr_func.sdc and condor_urr_shift.sdc)
   :header-rows: 1

   * - ports
     - clock
     - direction
     - functional mode (ps)
     - shift mode (ps)
   * - ``ev0_valid``, ``ev0_data``, ``ev1_valid``, ``ev1_data``, ``tb_tick``,
       ``rpt_ready``
     - ``clk``
     - in
     - 450
     - 450
   * - ``ev0_ready``, ``ev1_ready``, ``qh_valid``, ``qh_data``
     - ``clk``
     - out
     - 500
     - 400
   * - ``rpt_valid``, ``rpt_last``, ``rpt_data``
     - ``clk``
     - out
     - 400
     - 400
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - in
     - 2,000
     - 450
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - out
     - 2,000
     - 400
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - in, out
     - 450, 400 (timed as data)
     - 3,000 each way
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - in, out
     - 450, 400 (timed as data)
     - 3,000 each way
   * - ``scan_en``
     - 
     - in
     - held at 0
     - held at 1

In shift mode both clocks run at 10 ns, and every port is timed with the budget
in the last column. ``scan_en`` may change only between shift and capture, at
the test clock.

Scan
~~~~

The block has nine scan chains with a common ``scan_en``. Chains 0 to 3 enter at
``scan_in[3:0]``, run through chains 0 to 3 of slices 0, 1, 2 and 3 in turn and
then through a share of the top's ``clk`` flops to ``scan_out[3:0]``. Chains 4
to 7 do the same through slices 4 to 7. Chain 8 holds the 317 ``reg_clk`` flops.
No chain mixes the clocks, so there are no lock-up latches. The slice and top
flops on one chain share the mean clock arrival, and flat timing checks the
shift-mode hold across every link (eighth flat run: +12.7 ps at SS, +4.0 ps
at FF). A synchronizer's first stage and the flop it feeds always stay together
on a chain of the top, with the first stage first, so no chain ends on a first
stage. The chains are stitched by placement, so the order within the top's share
is the placement order and is given by the netlist. Each chain's share ends on
its flop nearest its ``scan_out`` port, which drives the port through a buffer.

.. list-table:: Scan chains (scan shift simulation of the rebuilt top's final netlist)
   :header-rows: 1

   * - chain
     - clock
     - path
     - flops
     - ``scan_out`` after the shift
   * - 0
     - ``clk``
     - slices 0 to 3 chain 0, 759 top flops
     - 10,503
     - inverted
   * - 1
     - ``clk``
     - slices 0 to 3 chain 1, 760 top flops
     - 10,508
     - not inverted
   * - 2, 3
     - ``clk``
     - slices 0 to 3 chain 2 or 3, 759 top flops
     - 10,507
     - inverted
   * - 4
     - ``clk``
     - slices 4 to 7 chain 0, 759 top flops
     - 10,503
     - inverted
   * - 5 to 7
     - ``clk``
     - slices 4 to 7 chain 1, 2 or 3, 759 top flops
     - 10,507
     - inverted
   * - 8
     - ``reg_clk``
     - 317 top flops
     - 317
     - inverted

The scan flop (SDFHx1) has only an inverted output, so every link inverts and a
chain of odd length delivers its input inverted. The simulation shifts all nine
chains for 11,020 cycles and finds each polarity as expected.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop may be 3% of the 0.70 V typical supply on each rail, flat across
both levels. Because the drops add, 2.5% (17.5 mV) is the top's share, from the
bumps to the slice pins and its own cells, and 0.5% (3.5 mV) the slice's.

The drop at the top is computed with each bump as an ideal source. The chip's
bump plan must match this model for the figures to hold. Each rail has bumps 50
um apart, the VSS array is offset from the VDD array by 25 um on both axes, and
each bump is modelled as source points every 2 um along the M9 straps of its net
under its 16 um pad (``make top-bumps``, flow/top/condor_urr_bumps.toml). The M8
and M9 mesh carries only power, a VDD and VSS pair every 10 um on each layer
with straps 1.6 um wide.

.. list-table:: Power and IR drop (top sign-off of the rebuilt top, flat sum from ``make ir-sum`` on the rebuilt layouts)
   :header-rows: 1

   * - figure
     - value
     - limit
   * - bumps, source points per rail
     - 133, 2,128
     -
   * - top drop, VDD
     - 1.89% (13.2 mV, in ``u_slice6``)
     - 2.5%
   * - top drop, VSS
     - 1.77% (12.4 mV, in ``u_slice0``)
     - 2.5%
   * - flat sum with the slice's drop (``make ir-sum``, rebuilt layouts)
     - 2.06% VDD, 1.94% VSS
     - 3%
   * - power at TT, bench run ``workload``
     - 566.8 mW
     -

The power figure comes from the top testbench's ``workload`` run (spread traffic
at two events per cycle, 46 us), with the top's own cells annotated from that
run. Each slice counts with the 70.4 mW of the slice's own sign-off run, which
uses the slice bench's ``hot`` run at one event per cycle into one slice, so the
eight slices give 562.8 mW and the top's own cells 3.9 mW. Under spread traffic
a slice takes a quarter of that rate, so the slices are counted at four times
the event rate that the workload gives them. Of each slice's 70.4 mW, 62.6 mW is
the SRAMs', which rests on their abstract model.

Slice
-----

This part is for placing ``urr_slice`` in another design, and it also gives what
the top assumes of each slice.

Outline, orientation and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Slice outline (slice sign-off of the rebuilt slice)
   :header-rows: 1

   * - item
     - value
   * - size
     - 230.04 x 137.97 um, 31,738.6 um2
   * - signal pins
     - 308, all on the north edge, at y = 137.57 to 137.97 um (0.40 um long),
       alternately on M3 and M5
   * - supply pins
     - ``VDD`` and ``VSS`` on M6, 26 horizontal straps each across the full
       width, 0.288 um wide, a pair every 5.4 um
   * - blocked layers
     - M1 to M6 over the whole outline
   * - allowed orientations
     - R0 and MX
   * - halo
     - 2 um, as the top keeps its rows from every slice

The slice routes on M1 to M6, so a design that places it may route its own
signals over it on M7 only. In the subsystem the top's detailed route puts
16,630 um of wire on M7 (top sign-off of the rebuilt top), and its M7, M8 and
M9 power straps cross the slices as well.

Only R0 and MX are allowed. Both keep the pins on a horizontal edge in their
west-to-east order, which is what the spine's flow, the port budgets and the
flat timing runs assume (the north row uses MX to face its pins south). MY and
R180 would reverse the pin order, and a quarter turn would put the pins on a
vertical edge, where M3 and M5 run along the edge rather than into it, and would
turn the M6 supply straps parallel to the top's M7 straps. No other orientation
has been timed or checked.

Pins
~~~~

The pins follow the order of the slice port table in the interface document,
about 0.74 um apart from 2 um in at each corner.

.. list-table:: Slice pin places (slice LEF of the rebuilt slice)
   :header-rows: 1

   * - ports
     - x (um)
   * - ``eva_valid``, ``eva_data[42:0]``, ``evb_valid``, ``evb_data[42:0]``,
       ``ev_credit``
     - 2.0 to 66.8
   * - ``qh_valid``, ``qh_data[11:0]``, ``qh_credit``
     - 67.5 to 77.1
   * - ``clk``
     - 77.8 (M3)
   * - ``rst_n``, ``tick``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 78.6 to 85.9
   * - ``lko_valid``, ``lko_data[12:0]``, ``lko_credit``, ``lki_valid``,
       ``lki_data[9:0]``, ``lki_credit``
     - 86.7 to 105.8
   * - ``lw_valid``, ``lw_data[31:0]``, ``lw_done``, ``ready``
     - 106.6 to 131.6
   * - ``rpt_valid``, ``rpt_last``, ``rpt_data[127:0]``, ``rpt_credit``
     - 132.3 to 228.0

Power pins
~~~~~~~~~~

The slice's supply pins are its own top-level straps, horizontal on M6. The
design above must cross them with vertical M7 straps and drop vias onto them. In
the subsystem the top's M7 straps are 0.544 um wide with a VDD and VSS pair
every 10.8 um, and the M6 to M7 vias use a cut pitch of 0.078 um, because the
default via arrays break the V6 spacing rule. Inside, M5 straps every 2.16 um
over the core and every 2.4 um over the SRAMs join the M1 and M2 rails and the
SRAMs' M4 supply rails to the M6 straps.

The slice's share of the static drop is 0.5% (3.5 mV at TT). Its sign-off
computes the drop from ideal supplies on all 78 shapes of each M6 pin net, so
the design above must feed those straps within its own share.

.. list-table:: Slice IR drop and power (slice sign-off of the rebuilt slice)
   :header-rows: 1

   * - figure
     - value
     - limit
   * - drop, VDD
     - 0.17% (1.21 mV, at ``hold11891``)
     - 0.5%
   * - drop, VSS
     - 0.17% (1.17 mV, at ``sram_clkbuf_6``)
     - 0.5%
   * - power at TT, slice bench run ``hot``
     - 70.4 mW, of which 62.6 mW in the SRAMs
     -

Clock
~~~~~

The slice's registers must see the same mean clock arrival as the flops at the
other end of its ports, because every port path is one flop-to-flop cycle split
between the two sides. The design that places the slice therefore feeds its
``clk`` pin earlier than its own flops by the slice's insertion delay. The slice
constraint set states a source latency at the pin, but every port delay counts
from the mean register arrival, so that latency moves no budget.

.. list-table:: Slice clock figures, ps (slice views and sign-off of the rebuilt slice, top finish of the rebuilt top)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - source latency at the pin in the slice constraint set, both modes
     - 377
     - 298
     - 254
   * - insertion delay, timing view (the early feed the top must give)
     - 327.7
     - 242.9
     - 193.9
   * - slice registers from the pin, mean, slice sign-off less the pin latency
     - 344.7
     - 250.6
     - 198.3
   * - arrival at the slice pins in the top, mean
     - 400.5
     - 316.8
     - 270.0
   * - top registers less the slices' registers, in the top
     - -6.2
     - -8.8
     - -9.1

The pin latency in the constraint set is the mean arrival at the eight pins
measured at the finish of the top of ECO round 6, rounded to 1 ps. The rebuilt
top delivers the clock 23.5 ps later on average at SS, and its pins lie between
382.7 and 421.0 ps. As every port delay counts from the mean register arrival,
this moves no budget. The insertion delay in the table is the middle of the
view's shortest and longest clock path, which is what the top balances against.

Clock-pin slew at the slice pins reads up to 59.2 ps at TT and 66.8 ps at SS in
the rebuilt top (``u_slice4/clk``, top finish of the rebuilt top). The limit of
60 ps is judged at TT, where this pin is 0.8 ps under it. At SS two of the 6,504
clock pins that the finish reads are over 60 ps, ``u_slice4/clk`` the worse.

Port budgets
~~~~~~~~~~~~

Every slice input is captured in a flop beside its pin and every output leaves
from a flop, so a boundary path has one period less the setup uncertainty, 1,000
- 30 = 970 ps, from flop to flop. The slice constraint set gives each port the
part outside the slice, counted from the mean arrival at the slice's registers.
The derivation is in the specification (Slice port budgets), and the table of
every port against flat timing in all eight places is in the slice port budget
table document.

The budgets below are the revised ones, the same in both modes except for
``scan_in``. A negative minimum output delay means that the slice holds the
output that long past its mean early clock arrival, with its own delay cells
at the port, so that the top's capture flops, which see the clock later than
the slice's registers, keep their hold time. Their margins against flat timing
come from the eighth flat run, the first on both levels rebuilt with these
budgets, and are given in the slice port budget table document.

.. list-table:: Slice port budgets outside the slice, ps (the slice constraint set)
   :header-rows: 1

   * - interface
     - ports
     - direction
     - max
     - min
   * - events
     - ``eva_*``, ``evb_*``
     - in
     - 750
     - 20
   * - events
     - ``ev_credit``
     - out
     - 665
     - -70
   * - notices
     - ``qh_credit``
     - in
     - 655
     - 70
   * - notices
     - ``qh_valid``
     - out
     - 800
     - -10
   * - notices
     - ``qh_data``
     - out
     - 715
     - -90
   * - linked commands
     - ``lko_credit``, ``lki_valid``, ``lki_data``
     - in
     - 490
     - 25
   * - linked commands
     - ``lko_valid``, ``lko_data``, ``lki_credit``
     - out
     - 615
     - -80
   * - limit write
     - ``lw_valid``, ``lw_data``
     - in
     - 600
     - 65
   * - limit write
     - ``lw_done``, ``ready``
     - out
     - 705
     - -20
   * - reports
     - ``rpt_credit``
     - in
     - 230
     - 35
   * - reports
     - ``rpt_valid``, ``rpt_last``, ``rpt_data``
     - out
     - 415
     - -125
   * - time base and reset
     - ``tick``, ``rst_n``
     - in
     - 690
     - 100
   * - scan, functional mode
     - ``scan_in``
     - in
     - 785
     - 75
   * - scan, shift mode
     - ``scan_in``
     - in
     - 3,330
     - 75
   * - scan
     - ``scan_out``
     - out
     - 575
     - -90
   * - scan enable
     - ``scan_en``
     - in
     - 0
     - 0

``clk`` has no budget. Every port is driven by a BUFx4 and loads 10 fF in the
constraints. Some of the slice's port drivers are small (``qh_data`` leaves
through a BUFx2), so a design that hangs much more than 10 fF of wire on an
output should buffer it near the pin, or count the whole net from the
slice's driver against the output's budget: in run D the top loaded
``u_slice7/qh_data[3]`` with 24.7 fF, flat timing put 55.2 ps on that net,
and the top's timing through the view gave the wire from the pin 32.1 ps
(runs/2026-12-28-output-share.rst).

Scan and reset
~~~~~~~~~~~~~~

The slice has four scan chains on ``clk`` with a common ``scan_en``, which also
drives the test enable of every clock gate. Chain 0 holds 2,436 flops and chains
1 to 3 hold 2,437 each (slice placement, ``make slice-place``), so chain 0
delivers its input as it was and chains 1 to 3 inverted. The chains are stitched
in placement order, with no lock-up latches, since the slice has one clock. Each
``scan_out`` leaves through a buffer beside its pin. The scan shift simulation
of the rebuilt slice's final netlist passes on all four chains in 2,949 cycles
with the polarities above.

``rst_n`` is a synchronous, active-low reset. It is captured in a flop at the
pin like every other input, so the slice logic sees it one cycle later. The
slice testbench applies it for 8 cycles, the shortest length tested, and a
design that places the slice should give at least that. After it rises the slice
clears all 256 rows of every SRAM, which takes 256 cycles, and then raises
``ready``. Until then it returns no credit and accepts no limit write or linked
command.

Timing view accuracy
~~~~~~~~~~~~~~~~~~~~

The slice's timing view (Liberty per corner, written from the extracted final
layout) is derived from the timer's block model. The plain model made the
clock-to-output arcs slower than the slice's own timing, which is pessimistic
for setup at the top and optimistic for hold, so the top's ECO rounds 5 and 6
gave every hold path launched by a slice an extra margin (table below). The
views stage now counts the port load once, gives each clock-to-output arc an
early twin, measures the input checks with the slice's derates and adds clock
and data slew axes (run record Slice timing view against flat timing). The
rebuilt slice's views come from that stage.

The rebuilt top gives the paths that a slice launches no extra hold margin
(``TOP_SLICE_HOLD_EXTRA`` at its default of 0 ps at SS and FF), and flat timing
across both levels passes (eighth flat run: setup +18.1 ps, hold +18.5 ps at SS
and +5.0 ps at FF, functional mode). On the layouts of the release run, ``make
view-check`` finds the view within 3 ps of flat timing on 61 of 84 figures
(port group, corner, early or late): within 3.9 ps at SS, 3.5 ps at TT and
8.3 ps at FF on every group but the scan ports (``qh_data`` late at FF, the
view earlier), and 19.2 ps apart on the scan inputs at SS and 18.8 ps on the
scan outputs at FF (release run record, The slice's timing view). On run D's
layouts the same check finds 69 of 84 figures within 3 ps, and on run E's 68
of 84 (run record Where the slice view and flat timing still differ). At
single pins on run E's layouts the view and flat timing differ by up to 10.0
ps outside the scan ports (``u_slice7/qh_data[11]`` late at FF, the view
earlier) and by up to 36.5 ps on them (``u_slice5/scan_in[3]``, more setup
slack through the view). Two causes remain, and neither can be stated in a
Liberty view: the view lumps the slice's clock net behind ``clk`` (15.67 fF)
at the pin, which makes the top's column buffers about 3 ps slower at SS
than flat timing does, and an output's tables take the top's wire as a load
lumped at the pin, which departs from flat timing where that wire is long
and resistive. A design that times the slice through the view alone should
keep 10 ps of setup and hold margin on paths through the slice pins and 40 ps
on the scan ports, or time the subsystem flat as ``make signoff`` does.

.. list-table:: Previous slice timing view against flat timing, before the correction (runs/2026-12-26-top-eco-rounds.rst and runs/2026-12-26-eco-round6.rst)
   :header-rows: 1

   * - check
     - view against flat timing
     - allowance in the top of ECO round 6
   * - hold at SS, paths launched by a slice
     - 17.6 to 20.5 ps optimistic (60 endpoints, fourth flat run's layout)
     - 28 ps margin
   * - hold at FF, paths launched by a slice
     - about 11 ps optimistic (40 endpoints, third flat run)
     - 16 ps margin
   * - setup at SS, ``clk`` to ``rpt_data[8]`` at 10 fF
     - 452.9 ps in the view against 426.0 ps in the slice's own timing,
       pessimistic
     - none needed
   * - paths launched in the top
     - within 0.1 ps
     -

Release 1.0
-----------

The release run of commit ``43b36af`` (runs/2026-12-27-release-1.0.rst) gives
these figures for the hand-off. Where a table above names an earlier run, the
release run's figure is within the differences that this table shows.

.. list-table:: Release run figures
   :header-rows: 1

   * - figure
     - slice
     - subsystem
   * - sign-off at the release bars, both modes
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS
     - +14.7 ps
     - +11.5 ps (flat +11.5 ps)
   * - hold at SS / TT / FF
     - +19.2 / +17.9 / +3.2 ps
     - +25.3 / +15.6 / +7.0 ps (flat +25.3 ps at SS, +2.8 ps at FF)
   * - clock-pin slew at TT
     - 58.5 ps at the registers
     - 36.0 ps at the registers, 66.8 ps at ``u_slice4/clk``
   * - power at TT
     - 70.3 mW (bench run ``hot``)
     - 566.8 mW (bench run ``workload``)
   * - static IR drop
     - 0.18%
     - 1.89% at the top, 2.06% VDD and 1.94% VSS flat
   * - slice port rows under their budget in flat timing
     - 
     - ``lko_data`` hold -11.5 ps (``u_slice6``), ``scan_out`` hold -0.3 ps
       (``u_slice7``)

The two rows are inside the subsystem: a slice output that reaches a top
register clocked late by the top's clock group pads. The whole paths meet hold
(flat timing passes every slack, +2.8 ps at FF at worst, and the top's own
timing reads the ``lko_data[0]`` path at +36.5 ps at FF); what fails is the
split of the path between the levels, since the top's part is shorter than the
budget lets it be. They stand in signoff/pending. Since the release, the
top's second ECO round adds delay cells where a slice port's hold share comes
within 12 ps of its budget; a rerun of the release top's ECO rounds with it
passed flat timing with every row at zero or more, but no signed-off build
has it yet (runs/2026-12-27-clean-signoff.rst). A design that
places the slice alone is not concerned by them, but must meet the slice's
output hold budgets itself, which the top here does not yet do everywhere.

Estimates, samples and what was not run
----------------------------------------

The SRAM, ``fakeram_256x128``, has an abstract model with a typical timing view
only and no layout. Every figure that rests on it is an estimate:

- Timing of every path into or out of an SRAM at SS and FF. The SRAM's typical
  arcs are derated by 10% (0.90 early, 1.10 late) at every corner, where the
  other cells get 5%.
- The static IR drop at both levels, which counts each SRAM at 5 mW.
- The power figures, whose SRAM part (62.6 mW per slice) comes from the typical
  view.
- DRC and LVS, which take each SRAM as its LEF pins.

Some checks ran on part of the design or in part:

- DRC ran 258 rules on the sign-off command's sample of windows: 738 of the
  top's 3,686 and 68 of the slice's 336, in the sign-off of each rebuilt
  level. Other windows were not checked. Markers in rules that stock blocks
  also break are not judged (516,492 in 17 rules at the top, 49,102 in 14 at
  the slice).
- LVS traced metal and vias to the cells' pins and extracted no devices, since
  ASAP7 has no LVS deck. At the top the slices are traced to their pins only,
  and each slice's inside is checked in the slice's run.
- Power uses activity from a simulation without cell delays, so glitch power is
  left out.
- Flat timing across both levels ran at SS and FF, in both modes, not at TT.
- The clock-domain crossing search ran in functional mode only.

Not run:

- Antenna checks, since the kit has no antenna rules.
- Dynamic IR drop and electromigration. Both levels were analysed for static
  drop only, with ideal sources at the bumps or pins and no package model.
- A run of ``make signoff`` that takes an empty build folder to the end at one
  commit. The release run's folder was started empty, and stages that the
  flow's later commits left unchanged in content were kept from the commits
  that built them (release run record, How the build came to be).
- Flat timing at TT.

Hand-off folder
---------------

``make handoff`` collects the views of both levels from the final databases into
``build/handoff``. The constraint files in ``constraints/`` call a procedure of
the installed sign-off command for the mean clock arrival, so the hand-off
writes each mode's constraints out with every value resolved.

.. list-table:: Hand-off contents
   :header-rows: 1

   * - view
     - level
     - one per
     - made from
   * - LEF abstract
     - slice
     -
     - ``build/slice/views/urr_slice.lef``
   * - Liberty timing view
     - slice
     - corner (SS, TT, FF)
     - ``build/slice/views/urr_slice_*.lib``
   * - netlist
     - slice
     -
     - ``build/slice/final.v``
   * - SPEF
     - slice
     - corner
     - ``build/slice/views/urr_slice_*.spef``
   * - GDS
     - slice
     -
     - ``build/slice/final.gds``
   * - SDC, every value resolved
     - slice
     - mode (``func``, ``shift``)
     - ``constraints/urr_slice_*.sdc``
   * - GDS with the slices merged
     - subsystem
     -
     - ``build/top/final.gds``
   * - netlist
     - top
     -
     - ``build/top/final.v``
   * - SPEF
     - top
     -
     - ``build/top/final.spef``
   * - SDC, every value resolved
     - top
     - mode
     - ``constraints/condor_urr_*.sdc``
   * - slice port budget table, CSV and RST
     - slice
     -
     - ``build/flat_timing/budget_table.*`` (``make flat-timing``)

There is no LEF or Liberty view of the whole subsystem.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - record
     - built from
   * - slice sign-off of the rebuilt slice
     - whole sign-off of the slice rebuilt on the revised port budgets, both
       modes, SIGNOFF PASS
     - runs/2026-12-26-rebudget.rst
     - flow of commit ``990a6ea``, RTL of ``28da7f9``
   * - slice views of the rebuilt slice
     - LEF and Liberty per corner written from that slice by the corrected
       views stage
     - runs/2026-12-26-rebudget.rst, runs/2026-12-26-slice-view.rst
     - the same
   * - top finish of the rebuilt top
     - the finish stage's timing report of the top rebuilt from its clock tree
       on those views with the two-round flow, extracted, slice views, after
       the Vt swaps for the slice port budgets
     - runs/2026-12-26-top-rebuild.rst
     - ``make top-finish`` from the clock tree, RTL of ``28da7f9``
   * - eighth flat run
     - ``make flat-timing`` on the rebuilt slice and the rebuilt top, both modes,
       SS and FF
     - Slice port budget table, section Eighth and ninth runs
     - the same layouts
   * - scan shift simulation of the rebuilt top's final netlist and four-state
       reset simulation of the RTL
     - scan shift through every chain of both levels, on the final netlists of
       the rebuilt slice and top, and the top's four-state reset run on the
       RTL, all passing, with ``make ir-sum``
     - runs/2026-12-26-top-rebuild.rst (Sign-off)
     - the same layouts
   * - top sign-off of the rebuilt top
     - whole sign-off of the rebuilt top, both modes, SIGNOFF PASS
     - runs/2026-12-26-top-rebuild.rst
     - the top finish of the rebuilt top
   * - top sign-off after ECO round 6
     - whole sign-off of the earlier top, built on the previous slice, both
       modes, SIGNOFF PASS
     - runs/2026-12-26-eco-round6.rst
     - flow of commit ``97a175e``
   * - own checks on the layouts of ECO round 6
     - ``make vt-final ir-sum checks`` on the top of ECO round 6 and the slice
       of the second back-end pass
     - runs/2026-12-26-eco-round6.rst
     - the same
   * - slice placement
     - ``make slice-place``, scan chains
     - runs/2026-12-25-slice-placement.rst
     - the slice of record's early stages
