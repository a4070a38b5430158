Condor-URR specification
========================

Condor-URR counts usage for 8,192 forwarding rules of an edge 5G user plane and
reports when a rule passes a volume, time or event limit. Each event is one
packet for one rule. The block adds the packet's bytes and one packet to the
rule's counters, adds active seconds once a second, and compares the counts with
positions that the control plane arms. A crossing raises a report to the host,
and a quota crossing also raises a quota-hold notice to the packet forwarding
engine.

The design is built in ASAP7 for a 1.0 GHz core clock. It is eight copies of one
hardened partition, ``urr_slice``, around the top level ``condor_urr`` that holds
the shared logic. Each slice owns 1,024 rules in four banks, and each bank owns
one 256x128 counter SRAM and one 256x128 limit SRAM (``fakeram_256x128``, 64 in
all). Ports, registers and data words are given in the Condor-URR interface
document.

.. list-table:: Names
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``condor_urr`` (top), ``urr_slice`` (instances ``u_slice0`` to ``u_slice7``)
   * - clocks
     - ``clk`` (core, 1.0 GHz), ``reg_clk`` (register port, 200 MHz at most, down to 12 MHz, asynchronous)
   * - modes
     - ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` = 1)
   * - resets
     - ``rst_n`` (core domain), ``reg_rst_n`` (register domain), active low
   * - sizing parameter
     - ``CB_DEPTH``, coalescing buffer entries per bank (4, accepted range 4 to 16)

Rule index
----------

A rule index has 13 bits. Slice = ``rule[12:10]``, bank = ``rule[1:0]`` and
row = ``rule[9:2]``, so neighbouring rules of one slice fall in different banks.
A slice only sees its local index ``rule[9:0]``. The top decodes the slice number
into a separate valid for each slice, and the collectors put ``rule[12:10]`` back
into notices and reports, so all eight slices are the same netlist.

Counting
--------

An event adds its byte length to the uplink or downlink count (44 bits each),
adds one to the packet count (23 bits) and sets the activity flag. The total
volume is formed on each update as uplink plus downlink, modulo 2^40 bytes, and
its kilobyte count is bits ``[39:10]`` of that sum. Every counter runs free and
wraps, and nothing in the hardware resets it except a core reset or a write with
clear.

Once a second the sweep visits every rule. A rule whose activity flag is set
gets one active second (16 bits) and its flag cleared.

Positions and crossings
-----------------------

A threshold or quota is a position on its counter's wrapping scale: kilobytes of
total volume modulo 2^30, seconds modulo 2^16 and packets modulo 2^16. A position
*p* fires on the update that moves the count from *a* to *b* when

    0 < (*p* - *a*) mod *M* <= (*b* - *a*) mod *M*

so a position equal to the count before the update does not fire. For volume,
*a* and *b* are the kilobyte counts of the total before and after the event, for
packets and seconds the counts before and after the increment. Only an enabled
position fires. VOLTH and VOLQU are checked on events, EVTTH on events, TIMTH and
TIMQU on sweeps that add a second.

WRAP is always enabled. It fires when the total volume passes a multiple of
2^39 bytes (bit 39 of the sum changes), the packet count passes a multiple of
2^22 (bit 22 changes), or the active seconds pass a multiple of 2^15 (bit 15
changes). The host therefore sees every counter at least twice per wrap and can
extend it in software.

Periodic reports
~~~~~~~~~~~~~~~~

PERIO gives a report every 2^*k* seconds, where *k* is the limit word's bits
``[63:60]`` (the low four bits of the time threshold field). Each slice numbers
its sweeps from 0 after reset. Sweep number *n* raises PERIO for every rule with
PERIO enabled when *n* mod 2^*k* is zero, whether or not the rule was active.
With PERIO set the time threshold field holds the exponent, so TIMTH is not
checked. TIMQU and the active-second count are not affected by PERIO.

Limit writes
~~~~~~~~~~~~

The control plane arms the next positions by writing the whole limit word. The
write issues in the rule's bank like any other operation, and the limit SRAM
holds the new word from the next operation on.

A write with clear first reports the counters as they stood (reason CLEAR), then
zeroes the counter word. It checks no position and raises no WRAP, so a fresh
rule can be armed with any position up to a full scale ahead.

A write without clear carries a base for each scale (``BASE0``, ``BASE1``): the
count that the host armed from. Each enabled position *p* with base *c* fires at
once when the count *x* at the write has moved past it since the base:

    0 < (*p* - *c*) mod *M* <= (*x* - *c*) mod *M*

A position armed from an up-to-date base therefore never fires at once, however
far ahead it is, and one that the traffic passed while the write was on its way
fires with the write. The host must arm from a count less than a scale old.
PERIO is not checked on a write. A write that fires raises one report with all
reasons that fired, and the notice and linked command that those imply. The
write's own report (CLEAR, or the reasons that fired) uses the new word's LINK
enable and linked rule.

Reports, notices and linked commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation raises at most one report, with every reason that fired. The
report carries the counter word after the operation (before the clear, for
CLEAR). A report with VOLQU or TIMQU also raises a notice with those bits.

A report other than a LINKD report, of a rule with LINK enabled, sends a linked
command to the rule in the limit word's linked-rule field. The linked rule then
reports its own counters with reason LINKD only and sends nothing further, so
linked commands cannot chain or loop. A rule may link to itself.

Slice
-----

Every slice input is captured in a flop beside its pin and every output leaves
from a flop, so no path crosses the slice boundary combinationally, and one set
of port budgets serves all eight places.

.. list-table:: Slice units
   :header-rows: 1

   * - unit
     - work
   * - port registers
     - input and output flops at the pins
   * - intake FIFO
     - 8 entries, two write ports (bus a first), one read port, a credit per
       entry read
   * - limit-write receiver
     - collects the seven beats, offers the write to the arbiter, pulses
       ``lw_done`` when it issues
   * - linked-command queue
     - two entries from ``lki``, a credit per entry read
   * - sweep walker
     - row pointer per bank, count of ticks waiting, sweep number
   * - bank arbiter
     - one operation per bank per cycle, with aging
   * - bank pipelines
     - four, stages L, R, A and C, coalescing buffer, crossing check
   * - output queues
     - report, notice and linked-command queue per bank, with reservations
   * - output mergers
     - round robin over the banks to the report, notice and ``lko`` pins
   * - initialisation
     - writes zero to all 256 rows of both SRAMs of every bank after reset

Bank arbiter
~~~~~~~~~~~~

Four sources compete for a bank: the intake head, linked commands, the limit
write and the sweep. The intake head goes first, then linked commands, the limit
write and sweep operations in turn. A source other than the intake that has
waited 16 cycles for its bank takes that bank's next slot ahead of the intake
head. Under a hot rule each waiting source therefore costs at most one slot in
17. Only the intake FIFO's head is offered, so an event whose bank refuses its
slot holds up the events behind it. No source issues before initialisation has
finished.

A slot is refused when the operation cannot reserve its output places or, on a
miss, the bank has no clean coalescing entry without an operation in flight.

Bank pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L
     - arbiter output, tag compare against the coalescing buffer, SRAM address
       and enables. The limit SRAM is read on every operation (written by a
       limit write), the counter SRAM on a miss.
   * - R
     - both SRAM outputs captured in flops beside the macro pins
   * - A
     - accumulate into the coalescing entry
   * - C
     - crossing check, results written into the bank's output queues

The coalescing buffer holds ``CB_DEPTH`` counter words with their rows, a valid
and a dirty bit each. Stage A reads the operation's entry, or the fill from R on
the miss that allocated it, adds the byte length to the 44-bit uplink or
downlink count, adds one packet, sets the activity flag and writes the entry,
all in one cycle. Back-to-back operations on one rule therefore see each other's
counts with no stall and no separate bypass. A miss allocates a clean entry that
has no operation in flight, and the fill from the counter SRAM reaches the entry
in A. Dirty entries are written back to the counter SRAM in cycles when its
port is idle. The worst case, every event a new row of one bank, runs at half
rate, since each miss needs a read and a write-back of the counter port.

The protocol model of the bank pipeline fixed these details:

- A miss writes the entry's tag and valid bit in L, and the fill lands in A. An
  operation that hits an entry still waiting for its fill reads the fill in its
  own A.
- An entry is in flight while an operation holds it in R or A. C does not hold it.
- A write-back takes the entry as it stood at the start of the cycle. When A
  writes the same entry in that cycle, A's setting of the dirty bit wins over the
  write-back's clearing of it.
- Events, sweep visits of an active rule and clears set the dirty bit. A limit
  write without clear, a linked command and a fill alone do not.
- L checks places against the counts at the start of the cycle, so places that C
  returns are seen one cycle later.
- Linked commands reserve a report place only.

Output queues
~~~~~~~~~~~~~

An operation reserves one place in each of its bank's report, notice and
linked-command queues when it issues in L and returns the places it did not use
in C, so a bank pipeline never stalls once an operation has started. Four
operations can be in flight (L, R, A, C), so each queue needs four entries for a
rate of one operation per cycle. The notice and linked-command queues hold four,
the report queue five. A sweep operation issues only when more than four report
places of its bank hold no report. Places reserved by operations in flight count
as free for this test, because they return within four cycles, so a hot rule
does not hold sweeps off. A sweep report held up by the host therefore stops
further sweeps of that bank and leaves four places for events. A linked command
reserves a report place only, because it checks no position and so raises no
notice, and it sends no linked command of its own. It therefore issues into a
bank whose notice or linked-command queue is full.

For example, with the host stalled and one sweep report waiting, a hot rule
keeps one event per cycle going on the four remaining places, and the next
sweep of that bank waits until the report has left.

Sweep walker
~~~~~~~~~~~~

Each ``tick`` adds one to a count of sweeps waiting (8 bits, saturating at 255,
so a tick is lost only when 255 are waiting). A sweep starts when the count is
non-zero and no sweep runs, takes the next sweep number (15 bits, the first sweep
after reset is number 0), and visits row 0 to 255
of every bank, each bank on its own pointer. The sweep ends when all four
pointers have passed row 255, and the count drops by one.

A sweep visit in a bank is an operation like an event. It reads the counter
word through the coalescing buffer, adds one second and clears the flag if the
flag is set, and checks TIMTH, TIMQU, WRAP on seconds and PERIO.

Under a hot rule a sweep gets one slot in 17 in the hot bank, so it ends within
256 x 17 = 4,352 cycles plus the slots refused for want of report places. With
every rule reporting PERIO in every sweep, the report stream carries 8,192
reports of two beats, 16,384 cycles. The shortest supported spacing between
ticks is therefore 20,000 cycles (20 us) on average, and the waiting count
absorbs bursts.

Initialisation and ready
~~~~~~~~~~~~~~~~~~~~~~~~

After reset each bank writes zero to all 256 rows of both SRAMs, which takes 256
cycles. The slice raises ``ready`` when that has finished. While the slice is in
reset or initialising it returns no credit, accepts no limit write or linked
command, and starts no sweep. A tick in the first three ``clk`` edges after
``rst_n`` rises is lost. Later ticks are counted, during initialisation too.

Clock gates
~~~~~~~~~~~

Clock gates sit behind the ``urr_icg`` wrapper, with the test enable on
``scan_en``. They gate every pipeline stage of each bank by its valid bit, each
coalescing entry by its write enable, and the sweep walker by its busy state.
Every gate's enable also includes the domain's reset, because the reset is
synchronous and a gated flop would otherwise keep its random start state through
reset.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - work
   * - distributor
     - registers both event ports, keeps a credit count per slice, drives two
       event buses with a valid per slice
   * - report collector
     - four stations along the spine, each merging its two slices with the
       upstream stream by weighted round robin, inserting ``rule[12:10]`` and the
       time stamp
   * - notice collector
     - direct bus from each slice, round robin to ``qh_*``
   * - linked-rule crossbar
     - 8x8, routes by ``rule[12:10]``, credits on both sides, round robin per
       destination
   * - register port
     - registers, command crossing to ``clk``, seven-beat limit write
   * - time base
     - counts ``tb_tick`` in seconds, registered tick to every slice
   * - reset synchronizers
     - one per domain, and one pipeline flop after the core reset's
       synchronizer, which drives the reset of all eight slices and every top
       unit

The distributor gives each slice a credit count of 8 and sends to a slice only
while it is ready. An event goes from the port's input flop straight to its bus
when the port's buffer is empty and the slice has a credit, otherwise it waits
in the buffer. A port whose head event finds no credit stops taking events when
its two-entry input buffer is full. Both ports may send to one slice in the same
cycle when it has two credits. When they contend for its last credit they take
turns, port 0 first after reset, because a fixed priority would let a hot slice
on port 0 starve port 1 and every slice behind it. Rules spread over slices
therefore reach two events per cycle and a single hot rule reaches one.

Each station holds two whole reports per slice (the slice's report credits) and
a three-beat FIFO for the upstream stream, with beat credits between stations.
A round serves the south slice, the north slice, then up to twice the column
number of upstream reports, so that each of the eight slices gets an eighth of
the output under saturation. The time stamp is a copy of the seconds count,
one cycle behind the time base, held in one register that feeds all four
stations. The notice collector holds two
notices per slice and serves them by round robin, and the crossbar holds two
commands per source with a round robin per destination.

The report collector merges by weights that follow the number of slices
upstream, so under saturation every slice gets an eighth of the output.

Command crossing
~~~~~~~~~~~~~~~~

A command crosses from ``reg_clk`` to ``clk`` by a four-phase level handshake.
The register side raises ``request``; the core side samples the held words when
it sees the request, sends the write to the addressed slice, waits for
``lw_done``, and raises ``done``; the register side drops ``request``; the core
side drops ``done``. Both ends reset to idle.

The core side captures the held words when it is idle, sees ``request`` and sees
every slice ready, and sends the write only if ``request`` is still high three
cycles later. A register reset that clears the words while they are captured
therefore drops the command instead of sending a mixture.

The core side also sends a ``command active`` level (high from sampling until
``done`` falls, or until it returns to idle) and the all-slices ``ready`` level
to the register side through synchronizers. The register side starts a command
only while ready is seen high and ``command active`` is seen low. Its
synchronizer of ``command active`` resets to high, so after a register reset the
port waits until the core end is seen idle. The synchronizers of ready and of
the seconds count take no reset, so a register reset leaves their copies of
core-domain state true for the first access after it. When the core finishes a command
and sees ``request`` low, it returns to idle without raising ``done``. The
register side also needs ``done`` seen low before it starts a command, since the
``done`` and ``command active`` synchronizers can differ by a cycle.

The protocol model of the crossing rests on two timing margins that any change
of clock ratio or initialisation length must keep. The core samples within four
``clk`` cycles of seeing ``request``, less than one ``reg_clk`` period. The
256-cycle initialisation outlasts the register side's reaction to ready falling
(three ``reg_clk`` periods, 15 ns: the register side can still start a command
on its copy of ready two periods after ready falls, and drops ``request`` one
period later). They bound ``reg_clk``: one period must exceed four ``clk``
cycles (4 ns) and three periods must fit within the initialisation (256 ns), so
``reg_clk`` runs at 200 MHz at most, the rate the constraints time, and down to
12 MHz (three periods of 83 ns, 250 ns).

Resets
------

Each reset pin is synchronized into its own domain by two flops and then used as
a synchronous reset. After its synchronizer the core reset passes one pipeline
flop, which drives the reset of all eight slices and of every top unit. The
ports therefore stop three ``clk`` cycles after ``rst_n`` falls (two ``reg_clk``
cycles after ``reg_rst_n``), and a transfer taken in those cycles is lost with
the rest of the domain's state. Counting rising edges after the fall, the third
``clk`` edge is the last that can drive ``evN_ready``, ``qh_valid`` or
``rpt_valid`` high, and the second ``reg_clk`` edge is the last that can raise
``reg_ack``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Clears the whole core domain: intake, pipelines, queues, reports and
       notices in flight, the time base, and every counter and limit word
       (initialisation). Events, reports and notices in flight are lost.
       ``evN_ready`` stays low until initialisation ends. A command in flight
       is abandoned: the register side sees ready fall, drops ``request`` and
       ends the command with ``aborted`` set.
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles
     - Clears the register domain: staged words, ``COMMAND``, ``STATUS`` busy
       and aborted, and ``request``. A command already sampled by the core is completed once and
       is not reported as done. A new command waits until the core end is seen
       idle. Event, report and notice traffic is not affected. ``reg_clk`` may
       stop while ``reg_rst_n`` is held low. The core domain works on.
   * - both
     - both lengths
     - each domain as above

The lengths cover the two synchronizer flops, the slice reset pipeline and a
margin. One cycle of synchronous reset clears every control flop, because every
clock gate opens during reset. Data flops that a reset valid bit qualifies have
no reset and hold their random start value until first written.

Latency and throughput
----------------------

.. list-table:: Event to notice, uncontended
   :header-rows: 1

   * - cycle
     - where
   * - 1
     - top input flop at the west edge
   * - 2
     - distributor bus driver, spine wire up to 0.9 mm
   * - 3
     - slice input flop (intake FIFO entry)
   * - 4 to 7
     - L, R, A, C
   * - 8
     - slice output flop
   * - 9
     - notice collector at the west edge
   * - 10
     - ``qh_valid`` output flop

The bound is 12 cycles from the edge that takes an event to the edge that drives
``qh_valid``. Counted so, from the edge of cycle 1 to the edge of cycle 10, a
notice takes 9 cycles, so three cycles remain for a split of stage L or a spine
station.

Two events per cycle are accepted for the subsystem when rules are spread over
slices, and one per cycle into one slice on a single hot rule. Each slice takes
one event per cycle from its intake. The worst case, every event a new row of
one bank, runs at half rate.

Verification
------------

A transaction-level reference model in SystemVerilog gives the expected report
and notice streams for each rule. The top-level testbench compares the design
with it per rule, since reports of different rules leave in no stated order.
The slice testbench does the same at the slice's ports. Its run ``wrap`` takes
one rule of each bank through 32,770 active sweeps, so that the active-second
count passes bit 15 and reports WRAP once; at 9.2 million cycles it is too long
for the gate-level repeats of the other runs and is listed apart from them.
No much shorter run reaches bit 15 through the ports: a rule gains at most one
active second a sweep, and a sweep takes at least 256 cycles, so 32,768 seconds
take at least 8.4 million cycles, over an hour for each gate-level repeat at the
gate-level simulation's 2,000 cycles a second. The sign-off rules forbid a bench
to reach inside the design, so it cannot preset the seconds in the counter SRAM
either. A release run, which counts only the main runs, therefore finds the
seconds WRAP mutant of bank 0 alive.
The run ``writes`` also sends eight limit writes with idle cycles between
their beats, which the slice takes (Condor-URR interface document, Limit
write), one in each bank with an odd count of them, and then an event to
the written rule and one to the other rule of its row. The receiver holds the
rule from beat 0 to beat 6, so a fault that flips a held bit every cycle hides
behind seven consecutive beats and shows once the beats are spread out, as a
write that lands in the neighbouring bank. With it the main runs alone catch
26 of the slice's 30 mutants and 27 with ``wrap`` (bench and mutant run of
26 December 2026, ``build/mut_1``).
The scan shift simulation on both final netlists raises ``scan_en`` for the
shift and lowers it for a capture edge, and asserts the scan protocol of the
Condor-URR interface document at every change.
The protocol models in Murphi check the bank pipeline with the coalescing
buffer, and the command crossing and the credited paths with both resets.

Size
----

The first synthesis put the slice at 1.8 times its estimate and the top at 1.2
times, so the plan was corrected to about 39,000 cells per slice, 17,300 for
the top and 329,000 for the subsystem, with 64 SRAMs. The estimates of the
requirements (22,000, 14,000 and 190,000) and the ceilings of the sign-off
limits (twice the estimate) are kept beside them below. Cells are counted at
synthesis at the slow corner (``make slice-synth``, ``make top-synth``), clock
gates and SRAMs included. The sign-off command's size check counts the same
netlists without the SRAMs, so it reads 38,941 for the slice.

.. list-table:: Cells at synthesis
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - SRAMs
     - corrected plan
     - estimate
     - ceiling
   * - ``urr_slice``
     - 38,949
     - 9,747
     - 58
     - 8
     - 39,000
     - 22,000
     - 44,000
   * - ``condor_urr`` without the slices
     - 17,326
     - 6,390
     - 106
     - 0
     - 17,300
     - 14,000
     - 28,000
   * - subsystem (eight slices and the top)
     - 328,918
     - 84,366
     - 570
     - 64
     - 329,000
     - 190,000
     -

Most of the slice's excess follows from its flops. They are a quarter of its
cells, and the only flop cell that the mapper uses (``DFFHQNx1``) has just an
inverted output, so 3,508 of the 4,074 inverters sit directly on a flop
output. The arithmetic, among it the adders of stage A and the window tests of
stage C, maps to 3,076 XOR and XNOR cells and 1,272 majority cells, and the
delay-driven mapping inserts 2,363 buffers. The flops per unit were counted
from the register names in the slice netlist of the same run.

.. list-table:: Slice flops by unit
   :header-rows: 1

   * - unit
     - flops
     - make-up
   * - report queues
     - 2,956
     - 4 banks x (5 entries x 145 bits, pointers and place counts)
   * - coalescing buffers
     - 2,208
     - 4 banks x ``CB_DEPTH`` x 138 bits (word, row, valid, dirty)
   * - stage C registers
     - 1,604
     - 4 banks x 401 (limit word, counter word, before and after counts of
       each scale)
   * - SRAM capture flops (stage R)
     - 1,024
     - 4 banks x 256
   * - notice and linked-command queues
     - 472
     - 4 banks x (53 + 65)
   * - stages R and A, arbiters
     - 444
     - 4 banks x 111
   * - intake FIFO
     - 398
     - 8 entries x 43 bits, head register and pointers
   * - port flops
     - 299
     - 137 inputs, 162 outputs
   * - limit-write receiver
     - 215
     - limit word, bases, row and beat count
   * - sweep walker, linked-command queue, mergers, initialisation
     - 127
     -
   * - total
     - 9,747
     -

The report queues and stage C alone hold 4,560 flops, because every report place
carries the whole counter word with its row and reasons, and stage C registers
both 128-bit words so that the crossing check starts from flops. As the slice is
over its estimate even at the smallest accepted depth, ``CB_DEPTH`` is 4, the
value in the accepted range of 4 to 16 nearest to 22,000 cells. A depth of 8
would add at least 2,208 flops (four more 138-bit entries in each bank) with
their tag compares and a wider entry select.

The top's report collector holds 4,536 of its 6,390 flops (751 in the column 0
station, 1,130 or 1,131 in each of the others and 394 in the output stage),
since each station buffers two whole reports per slice.

The back end adds cells to both levels. The table counts the final netlists of
the slice of the second back-end pass and the top of ECO round 6, without taps,
SRAMs and slices, which gives 53,206 cells for the slice and 30,109 for the top,
as the placement check of each level's sign-off run also read. The rebuilt
levels have 53,420 (slice sign-off of the rebuilt slice) and 27,790 (top
sign-off of the rebuilt top), and their breakdown has not been counted.
Hold cells make up half of the growth. Every scan link is a flop output straight
into the next flop's scan input, with little hold slack at FF, so most links
take a delay cell.

.. list-table:: Cells from synthesis to the final layout (slice of the second back-end pass, top of ECO round 6)
   :header-rows: 1

   * - cells
     - slice, synthesis
     - slice, final
     - top, synthesis
     - top, final
   * - logic and inverters
     - 26,772
     - 27,354
     - 9,703
     - 10,216
   * - flops
     - 9,747
     - 9,747
     - 6,390
     - 6,390
   * - clock gates
     - 58
     - 58
     - 106
     - 106
   * - buffers, ties
     - 2,364
     - 7,054
     - 1,127
     - 5,765
   * - hold delay cells
     - 0
     - 7,261
     - 0
     - 5,837
   * - clock tree buffers
     - 0
     - 1,732
     - 0
     - 1,795
   * - total without taps
     - 38,941
     - 53,206
     - 17,326
     - 30,109
   * - taps and end caps
     - 0
     - 3,796
     - 0
     - 17,777

The subsystem of the second back-end pass and ECO round 6 therefore had
8 x 53,206 + 30,109 = 455,757 cells besides its 48,145 taps and 64 SRAMs. Every
level stays under its ceiling in the sign-off limits, which counts synthesized
cells.

Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

The slice is 230.04 x 137.97 um (``make slice-floorplan``). The eight SRAMs
stand in one row along the south edge, away from the pins, as four facing pairs
in bank order from the west. Each pair is the bank's counter SRAM, mirrored (MY)
so that its pins face east, a channel, and its limit SRAM at R0 with its pins
facing west. A ``fakeram_256x128`` is 16.72 x 84.0 um, so the row takes 133.76
um of the width and leaves four channels of 24.07 um. The row starts on the
first M4 track above the core edge (y = 0.288 um), because the SRAM pins are on
M4.

Each channel is an exclusive region that holds only its bank's 256 capture flops
of stage R and the 148 cells that drive the SRAM inputs. These 404 cells fill 5%
of the channel in the placement of ``make slice-place``. Everything else of the
bank, the coalescing buffer and stages A and C included, goes to the band above
the SRAM row, which is 53.4 um tall over the full width. The channel width
therefore does not depend on ``CB_DEPTH`` (design review, R12). Without any
further fence the placer puts each bank's coalescing buffer and stage C over its
own pair, the output queues in the top rows of the band next to the pins, and
the intake at the west end under the event pins. The band is 52% full.

All 308 signal pins are on the north edge, in the order of the slice port table
in the Condor-URR interface document, 0.736 um apart from 2 um in at each
corner, alternately on M5 and M3. The event pins with ``ev_credit`` take x = 2
to 67 um, the notice, clock, scan, linked-command, limit-write and ``ready``
pins x = 67 to 132 um (``clk`` at 77.8 um), and the report pins x = 132 to 228
um.

The die follows from 53% utilization. Synthesis gives 16,749 um2 of cells and
SRAMs, so the core needs 16,749 / 0.53 = 31,602 um2. At the width of 230.04 um
(230 um on the 0.054 um site grid) that is 137.4 um, rounded up to 509 rows of
0.27 um, or 137.43 um. One free row at the north and south edges, where the
outer rails meet the straps, makes the die 137.97 um tall. The floorplan reports
53.7% with LEF areas. Placement brings it to 57.3%, with scan flops, 3,796 taps
and end caps and 304 port buffers, four of them on the scan inputs (floorplan
check of ``make slice-ci``, and the buffers on port nets counted in its
placement database, at commit ``809ad2b``), inside
the 5-point tolerance of the flow settings. The clock tree, the hold cells and
the repairs after it take the final layout to 61.6% (slice sign-off of the
rebuilt slice), which the sign-off limits do not bound.

.. list-table:: Slice as built
   :header-rows: 1

   * - item
     - value
   * - die
     - 230.04 x 137.97 um (31,738.6 um2)
   * - core
     - y = 0.27 to 137.70 um, 509 rows
   * - SRAM row
     - y = 0.288 to 84.288 um
   * - bank pair
     - counter SRAM (MY), channel of 24.07 um and limit SRAM (R0), 57.51 um wide
   * - band above the SRAMs
     - y = 84.29 to 137.70 um
   * - pins
     - 308 on the north edge, M3 and M5
   * - supply pins
     - M6 straps across the full width, 0.288 um wide, a VDD and VSS pair
       every 5.4 um
   * - utilization
     - 53.7% at floorplan, 57.3% placed, 61.6% final
   * - routing layers
     - M2 to M6, clock M4 to M6

Top floorplan
~~~~~~~~~~~~~

The top die is 969.9 x 375.9 um, 364,585 um2 (``make top-floorplan``). Slice *i*
stands in column *i* mod 4 from the west, 0 to 3 in the south row at R0 and 4 to
7 in the north row at MX. The mirror turns the north row's pin edge toward the
spine and keeps its pins in west-to-east order, so every slice presents the
same pin sequence to the spine. The floorplan script draws the channels at 11.9
um, because the slices snap to the 0.054 um site grid: drawn at 12 um, two
channels came out at 12.02 um. All three channels are 11.88 um in the final
layout.

The die follows from the slice. Its width is 7 + 4 x 230.04 + 3 x 11.9 + 7 =
969.86 um, rounded to 969.9 um, and its height 5 + 137.97 + 90 + 137.97 + 5 =
375.94 um, rounded to 375.9 um. The margins of 7 and 5 um hold the pins and
taps along the die edge.

The keep-out is a 45 x 45 um square on the south edge at x = 583.4 to 628.4 um,
centred under column 2 and 121 um east of the die centre. It is a placement
blockage with routing obstructions on M1 to M7, and the rows are cut around it.
Slice 2 stands 50 um higher than its row (y = 55 um), 10 um clear of the
keep-out, which leaves the area south of slice 2 free for the clock root and
repeaters. The top's rows stop 2 um short of every slice.

.. list-table:: Slice places in the final layout
   :header-rows: 1

   * - instance
     - column, row
     - orientation
     - lower left (um)
   * - ``u_slice0``, ``u_slice4``
     - 0, south and north
     - R0, MX
     - (7.056, 5.000), (7.056, 232.970)
   * - ``u_slice1``, ``u_slice5``
     - 1, south and north
     - R0, MX
     - (248.976, 5.000), (248.976, 232.970)
   * - ``u_slice2``, ``u_slice6``
     - 2, south raised by 50 um, and north
     - R0, MX
     - (490.896, 55.000), (490.896, 232.970)
   * - ``u_slice3``, ``u_slice7``
     - 3, south and north
     - R0, MX
     - (732.816, 5.000), (732.816, 232.970)

The spine between the rows is 90 um tall, and slice 2 narrows it. The south
row reaches y = 142.97 um, so the spine runs to 232.97 um, where the north row
starts. Slice 2, raised by 50 um, ends at 192.97 um and leaves 232.97 - 192.97
= 40.0 um between itself and slice 6. Top wires that cross column 2 pass this
pinch or the narrow strip south of slice 2, because the slices block M1 to M6.
The global route of the placed top (``make top-congestion``, with the channels
at 11.88 um) finds 391 nets through the pinch, against about 600 in the design
review (R10), with no overflow on any layer of the top (5.5% of all routing
resources used) and nothing on M7. The detailed route of the final layout puts
16,630 um of wire on M7, over the slices (top sign-off of the rebuilt top).

.. list-table:: Global-route use of the pinch (``make top-congestion``)
   :header-rows: 1

   * - layer
     - nets
     - tracks
     - used
   * - M2
     - 250
     - 1,037
     - 24.1%
   * - M4
     - 126
     - 834
     - 15.1%
   * - M6
     - 18
     - 625
     - 2.9%

The top's units lie along the spine (cell centres from ``make top-place``). The
distributor sits at the west end beside the event pins (x = 25 um). The notice
collector is held 170 um in, under column 0 (x = 172 um), which shortens the
notice wires from the far slices while its outputs to ``qh_*`` keep slack. The
crossbar is held at the spine centre (x = 485 um) and the core side of the
command crossing 40 um west of it. The register port lies in the spine at the
foot of the channel between columns 1 and 2, through which its pins come in.
Each column's report station lies under its column (x = 228, 438, 662 and 835
um), so the column 2 station stands inside the pinch, and the report output sits
at the east end (x = 932 um).

.. list-table:: Top pins in the final layout
   :header-rows: 1

   * - edge
     - ports
     - place
   * - west
     - ``ev0_*``, ``ev1_*``, ``qh_*``
     - spine, y = 182.7 to 231.9 um, M4
   * - east
     - ``rpt_*``
     - spine, y = 182.5 to 194.9 um, M4
   * - north
     - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[0]``,
       ``scan_out[4]``
     - channel between columns 0 and 1, x = 238.0 to 247.9 um, M5
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``tb_tick``,
       ``scan_in[8]``, ``scan_out[8]``, ``scan_out[1]``, ``scan_out[5]``
     - channel between columns 1 and 2, x = 481.4 to 489.9 um, M5
   * - north
     - ``scan_out[2]``, ``scan_out[3]``, ``scan_out[6]``, ``scan_out[7]``
     - channel between columns 2 and 3, x = 731.5 to 731.8 um, M5
   * - south
     - ``clk``
     - x = 578.4 um, 5 um west of the keep-out, M5

Clocking
--------

The registers of both levels are clocked at one mean arrival, so that a path
across the slice boundary runs from flop to flop in one period and one set of
slice port budgets holds in all eight places. The top therefore feeds each
slice clock pin earlier than its own registers, by the slice's insertion delay
(design review, R9), and builds both trees from the same buffers (BUFx4, BUFx8
and BUFx12 of the flops' LVT flavour) so that the two track over the corners.

Top tree
~~~~~~~~

``clk`` enters on the south edge at x = 578.4 um, 5 um west of the keep-out. A
BUFx12 root stands on the first row beside the pin, in the free area south of
slice 2, and the trunk rises from it up the channel between columns 1 and 2 to
(485.1, 133.2) um, just south of the spine. There it splits into the slice
branch and the top's own trees.

The slice branch is an H-tree of ten buffers. Its root at the end of the trunk
drives a leg to the spine's centre line midway between columns 0 and 3, each
half runs through two buffers to the middle of its two columns, and one buffer
per column drives the south and the north slice pin of that column. The legs
are equal by construction, except that slice 2's pin stands 50 um nearer the
centre line than the others. The column buffers are BUFx16f and the others
BUFx12. Before commit ``1d21c11`` the column buffers too were built as BUFx12,
and every first ECO round on record upsized all four to BUFx16f for slew at
the slice pins, which made that round route the column trunks again.

The top's own trees come from the tree builder, with register clusters of up to
20 sinks within 40 um and clock gates grouped by up to 16 within 60 um. The tree
stage then corrects what the builder leaves:

- A register more than 40 um from its leaf moves to a nearer leaf of the same
  tree (37 registers) or gets a leaf buffer of its own (23).
- Each group, a clock gate with its tree or a leaf buffer that drives only
  registers, gets a chain of BUFx4 pads ahead of it until every group lies
  within half a pad of the latest one (124 groups, 675 pads).
- Three BUFx12 ahead of the top's trees set the top's registers later than the
  slice pins by the slice's insertion delay at SS. The balance read -5.5 ps at
  the tree stage, on estimated wires.

The counts and the balance in this list are those of the tree stage of the top
of ECO round 6. The rebuilt top ran the same stage on the rebuilt slice's views,
and its counts have not been taken.

The tree is then marked do not touch, because timing repair swapped tree
buffers to SLVT and took 46 ps off the top's registers. Before the global route,
registers on a tree net that also feeds other branches get a leaf buffer of
their own (17 registers in the top of ECO round 6, where the third ECO round
made this move). Each of the two ECO rounds after the detailed route then sets
the group pads again on the extracted wires against the mean arrival of the
top's registers (run record Top closure flow). The final netlist of the top
after ECO round 6 held 1,795 clock buffers for both clocks, among them 645 group
pads from the tree stage and 76 from its six ECO rounds. The clock buffers of
the rebuilt top have not been counted.

``reg_clk`` enters on the north edge at x = 485.2 um, in the channel between
columns 1 and 2, and drives a tree of buffers (21 in the top of ECO round 6)
to the 317 flops of the register port and the register side of the command crossing (scan chain 8).
It is not balanced with ``clk``, because the two clocks are asynchronous and
every crossing has a bound of one ``clk`` period (1,000 ps) with clock latency
ignored.

Slice tree
~~~~~~~~~~

The slice's tree comes from the tree builder with the same buffers, a BUFx12
root at the clock pin (x = 77.8 um on the north edge) and sink clustering. Its
58 clock gates sit behind the ``urr_icg`` wrapper with the test enable on
``scan_en``. The SRAM clock pins are taken off while the tree is built, since
the builder gave the macros a tree of their own that clocked them well before
the flops that read them. Afterwards each SRAM gets a BUFx4 of its own in the
channel, 1 um from its clock pin, fed from the ungated tree net whose arrival
comes closest to the mean arrival of the stage R flops that capture its read
data. Two rounds correct the choice by the measured error, and every SRAM ended
within 15 ps of its target at SS on estimated wires
(runs/2026-12-25-slice-backend-first-pass.rst). The final slice netlist holds
1,732 clock buffers, 306 of them dummy loads that the builder adds for balance.
The tree is routed on M4 to M6.

Arrivals as built
~~~~~~~~~~~~~~~~~

The table gives mean rise arrivals from the top's ``clk`` pin, or from the
slice pin for the slice's own figures. The top's figures come from the finish
report of the rebuilt top, which times the top with the rebuilt slice's views
on extracted wires (run record Top rebuilt on the revised slice). The slice's
insertion delay is the middle of the minimum and maximum clock tree path in
the slice's timing view of each corner, which is the figure the top balances
against. The slice's sign-off measures the mean over its registers instead,
which is 4 to 17 ps longer.

.. list-table:: Clock arrivals, ``clk`` (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - slice insertion delay, timing view
     - 327.7
     - 242.9
     - 193.9
     - slice views of the rebuilt slice, as the top finish of the rebuilt top reads them
   * - slice registers from the slice pin, mean
     - 344.7
     - 250.6
     - 198.3
     - slice sign-off of the rebuilt slice, less the pin latency
   * - slice pins in the top, mean
     - 400.5
     - 316.8
     - 270.0
     - top finish of the rebuilt top
   * - slice pins in the top, earliest to latest
     - 382.7 to 421.0
     - 300.9 to 335.6
     - 255.8 to 287.1
     - top finish of the rebuilt top
   * - slice registers in the top (pins plus view insertion)
     - 728.2
     - 559.8
     - 463.9
     - top finish of the rebuilt top
   * - top registers, mean
     - 722.0
     - 551.0
     - 454.8
     - top finish of the rebuilt top
   * - top registers less slice registers
     - -6.2
     - -8.8
     - -9.1
     - top finish of the rebuilt top
   * - slice pin latency in the slice constraint set
     - 377
     - 298
     - 254
     - constraints/urr_slice_func.sdc

Flat timing times both trees together, each slice through its own netlist and
wires (slice port budget table, Eighth and ninth runs). There the slice registers' late
arrival at SS averages 766.6 ps over the eight instances against 768.7 ps for
the top's registers, and 489.9 against 483.2 ps at FF. The instances spread
from 750.4 ps (``u_slice0``) to 785.6 ps (``u_slice6``) at SS, following the
arrivals at their pins (387.2 to 424.0 ps). The column 2 pair is clocked
latest, although all four column buffers are BUFx16f in the final netlist of
the rebuilt top (in the top of ECO round 6 column 2 had a BUFx12).

The slice constraint set gives ``clk`` a source latency at the slice pin of 377
ps at SS, 298 ps at TT and 254 ps at FF in both modes, the mean arrivals at the
eight pins in the top of ECO round 6. The rebuilt top delivers the clock 23.5 ps
later on average at SS. The port delays and the slice's registers are timed
from the same clock, and every port delay counts from the mean register
arrival, so the latency shifts both ends of a port path alike and moves no
budget.

Clock-pin slew at TT is at most 49.8 ps on the slice's registers (slice sign-off
of the rebuilt slice) and 38.2 ps on the top's (top sign-off of the rebuilt top), against
60 ps. The slice clock pins themselves see up to 59.2 ps at TT and 66.8 ps at
SS (``u_slice4/clk``, top finish of the rebuilt top), and at SS two of the
6,504 clock pins that the finish reads are over 60 ps.

In scan shift mode (``scan_en`` = 1) both clocks run at 10 ns through the same
trees, under each level's shift constraints. The top's chains 0 to 7 are on
``clk`` and chain 8 on ``reg_clk``, so no chain crosses between the clocks.

Slice port budgets
------------------

Every slice port is registered beside its pin, and the top's flop at the other
end of each boundary path shares the mean clock arrival of the slice's
registers (see Clocking). A path across the boundary therefore has one clock
period less the setup uncertainty, 1,000 - 30 = 970 ps, from flop to flop. We
split it between the top's side (outside) and the slice's side (inside), and
both sides count from the mean clock arrival at the slice's registers. The
budget is the outside part: the maximum input or output delay for setup, and
the minimum for hold. One constraint set serves all eight places, so each budget
covers the worst of them.

The first budgets were estimates (750 ps outside for inputs, 700 ps for outputs,
20 ps and 0 ps for hold). They were revised once, from flat timing of the
assembled subsystem (Slice port budget table, fifth run). The fifth run is the
first on layouts that both signed off: the first four timed a top whose clock
tree was still being repaired and whose hold at SS was not judged. Each revised
budget is the worst flat figure of its ports over the eight places, plus a
guard band of 17 ps for later route and ECO movement, rounded outward to 5 ps.
The guard is the 5 ps that a top reroute moves hold and the 12 ps that the
slice's ECO reroute moves setup, both measured on the second back-end pass.

.. list-table:: Slice port budgets, both modes (ps)
   :header-rows: 1

   * - interface
     - ports
     - direction
     - worst flat setup
     - max delay
     - worst flat hold
     - min delay
   * - events
     - ``eva_*``, ``evb_*``
     - in
     - 732.7
     - 750
     - 37.7
     - 20
   * - events
     - ``ev_credit``
     - out
     - 644.7
     - 665
     - -52.4
     - -70
   * - notices
     - ``qh_credit``
     - in
     - 634.8
     - 655
     - 88.9
     - 70
   * - notices
     - ``qh_valid``
     - out
     - 782.0
     - 800
     - 8.4
     - -10
   * - notices
     - ``qh_data``
     - out
     - 694.0
     - 715
     - -70.9
     - -90
   * - linked commands
     - ``lko_credit``, ``lki_valid``, ``lki_data``
     - in
     - 469.2
     - 490
     - 45.9
     - 25
   * - linked commands
     - ``lko_valid``, ``lko_data``, ``lki_credit``
     - out
     - 594.6
     - 615
     - -60.8
     - -80
   * - limit write
     - ``lw_valid``, ``lw_data``
     - in
     - 581.1
     - 600
     - 85.4
     - 65
   * - limit write
     - ``lw_done``, ``ready``
     - out
     - 685.3
     - 705
     - 0.2
     - -20
   * - reports
     - ``rpt_credit``
     - in
     - 211.1
     - 230
     - 56.7
     - 35
   * - reports
     - ``rpt_valid``, ``rpt_last``, ``rpt_data``
     - out
     - 397.1
     - 415
     - -104.0
     - -125
   * - time base and reset
     - ``tick``, ``rst_n``
     - in
     - 671.8
     - 690
     - 119.1
     - 100
   * - scan, functional mode
     - ``scan_in``
     - in
     - 766.1
     - 785
     - 94.4
     - 75
   * - scan, shift mode
     - ``scan_in``
     - in
     - 3,309.2
     - 3,330
     - 92.9
     - 75
   * - scan
     - ``scan_out``
     - out
     - 555.6
     - 575
     - -72.3
     - -90

A setup figure is the latest arrival at an input pin, or for an output the delay
from the pin to the top's capture that the output delay stands for. A hold
figure is the earliest arrival at an input pin, or for an output the least
delay the slice must add after the mean early clock arrival. Both are defined
in the Slice port budget table. ``scan_en`` keeps a delay of 0 both ways, since
it changes only between shift and capture and sign-off holds it constant.

Hold on outputs
~~~~~~~~~~~~~~~

Six output groups need their outputs held past the edge, at up to 104 ps at SS
and 53 ps at FF. Take ``u_slice5``'s ``rpt_data[93]`` at SS, captured by a body
register of report station 1. The two clock paths share only the top's root
buffers, 85 ps of the 627 ps that reach the slice's register. Beyond that point
the capture path is 25 ps late of its nominal delay and the slice's mean
register arrival is 33 ps early of its own, so on-chip variation costs 58 ps.
The capture register is also 44 ps later in nominal terms than ``u_slice5``'s
mean, which is the earliest of the eight slices, and it needs 3 ps of hold time.
The wire past the pin gives 1 ps back, so the slice must hold the output 104 ps
after its mean early arrival.

The unshared part is mostly the slice's own tree (about 300 ps at SS) and the
top's branch to the slice columns, so sharing more of the path would mean
giving up the hardened slice's own tree. We therefore fix the rows at the slice:
its minimum output delays are negative, and the slice closes them with its own
delay cells between the port register and the port buffer. The flow times a
single constraint set at every corner, so one value serves SS, TT and FF, and
SS binds. At FF the slice then holds these outputs longer than the top needs
(the fifth run's figures at FF alone are -23 to -53 ps), which costs delay cells
but leaves setup inside each budget.

The top keeps its own share of each hold row. A budget bounds the split of a
path between the levels, not the whole path, and the top's timing through the
slice views sees only whole paths: in the release run every path met hold,
while ``lko_data`` and ``scan_out`` missed their rows because the top register
behind the pin is clocked 50 to 63 ps after the top's mean through clock group
pads. The top's second ECO round therefore figures every slice pin's hold
share as the budget table does, from the slice's mean early register
insertion that its view stage writes, and puts a delay cell after an output
pin (driving all its loads) or ahead of an input pin whose share comes within
12 ps of its budget, as long as the pin's setup share and the setup paths
through it keep 30 ps. A rerun of the release top's ECO rounds with this
repair gave every row a margin of zero or more in flat timing (run record
Hold shares of the slice ports, and make signoff from an empty folder), and
in run D, whose levels both signed off with it, every hold row passed (run
record The top's first ECO round routed in a session of its own, and run D).

The setup rows are kept the same way, in the top's finish: a pin whose setup
share comes within 8 ps of its budget gets faster Vt flavours on the top's
cells of its worst path, slowest stage first, as long as hold through each
cell keeps 5 ps. Flat timing reads an output's share from the slice's port
driver, since the slice pin has no timing node there, so the share holds
the whole net from that driver to the top's first load; the view's arc
ends at the pin with that net's load lumped there. Where the top loads an
output well over the 10 fF that the slice constraints set, the two differ:
in run D, ``u_slice7/qh_data[3]`` drove 24.7 fF, the top's estimate read
25.9 ps under flat timing, and the row missed by 14.6 ps. The finish
therefore counts the wire from an output pin to its first load twice, which
bounded flat timing within 1.7 ps for every output within 30 ps of its
budget in that run (run record The top's estimate of an output share).

Special rows
~~~~~~~~~~~~

``qh_valid`` crosses about 780 ps of spine from column 3 to the west notice
collector. Its port register sits beside the pin and reaches it 132 ps after
the mean late arrival at SS, so an outside budget of 800 ps, which leaves 170
ps inside, is met at the slice. A repeater flop on the spine would also serve
within the notice latency limit of 12 cycles, but it changes the top's RTL and
the notice latency of 9 cycles, so we give the budget instead.

``scan_in`` is timed in both modes. With ``scan_en`` at 0 the scan flops ignore
their scan input, but the kit's Liberty times the scan input either way, and
the top times its own ``scan_in`` ports in functional mode too, so both levels
time the same paths. In shift mode the top's 3.0 ns outside delay and the spine
wire (309 ps) give the budget of 3,330 ps, which leaves 6,640 ps inside at 10 ns.

Power
-----

Each slice has M1 and M2 rails on every row, M5 straps over the core and M6
straps above them, and the M6 straps are its supply pins (``make slice-pdn``).
The SRAMs bring their supplies as M4 rails across the macro, so a finer M5 grid
over each SRAM picks them up and joins the M6 straps. The M5 pitch is kept short
because each connection from a rail up to M5 is a stack of single-cut vias. The
top has rails and a sparse M5 and M6 grid in its own rows, M7 straps over
everything but the keep-out, which join the slices' M6 pins, and an M8 and M9
mesh under the bumps (``make top-pdn``). In the top's grid no M7 shape touches
the keep-out, while the M8 and M9 straps cross it as allowed. The grid check of
each level finds every shape connected.

.. list-table:: Power grid
   :header-rows: 1

   * - level
     - layer
     - use
     - width (um)
     - pitch of a VDD and VSS pair (um)
   * - slice
     - M1, M2
     - rails on every row
     - 0.018
     - 0.27 (row)
   * - slice
     - M5
     - straps over the core
     - 0.12
     - 2.16
   * - slice
     - M5
     - straps over each SRAM, joined to its M4 rails
     - 0.12
     - 2.4
   * - slice
     - M6
     - straps, the slice's supply pins
     - 0.288
     - 5.4
   * - top
     - M1, M2
     - rails in the top's rows
     - 0.018
     - 0.27 (row)
   * - top
     - M5, M6
     - straps in the spine and channels
     - 0.12, 0.288
     - 10.8
   * - top
     - M7
     - straps over the slices and spine, not over the keep-out
     - 0.544
     - 10.8
   * - top
     - M8, M9
     - mesh under the bumps
     - 1.6
     - 10.0

The supply comes from a bump array in which each rail's bumps are 50 um apart,
with the VSS array offset from the VDD array by 25 um on both axes. Each bump is
modelled as source points on the M9 straps of its net under its 16 um pad, one
every 2 um along each strap, which gives 133 bumps and 2,128 points per rail on
this die. ``make top-bumps`` writes these points from the top's grid into the
top flow's bump file, which is generated and committed with its script.

The static drop may be 3% of the supply on each rail, flat across both levels,
at the typical corner (0.70 V, so 21 mV). Because the drops of the two levels
add, 0.5% (3.5 mV) goes to the slice, from its M6 pins to its cells, and 2.5%
(17.5 mV) to the top, from the bumps to the slice pins and its own cells (design
review, R11). The SRAMs are counted at 5 mW each, an estimate from the abstract
model, or 40 mW per slice. A bank's SRAM pair then draws 10 mW on 57.5 x 84.0
um, about 2.1 W/mm2 (estimate), the densest load under the grid. If the top
exceeds its share, the bump pitch over the SRAM rows is tightened first.

The sign-off run of each level computes the static drop and the power, and
the Condor-URR integration notes (Power and IR drop, Power pins) give the
measured figures.
