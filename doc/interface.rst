Condor-URR interface
====================

Condor-URR is seen from outside through five groups of pins: two event ports and
the quota-hold notices on the west edge, the report stream on the east edge, and
the register port, time base, reset and scan pins on the north edge. The core
clock ``clk`` enters on the south edge. This document gives every port and
register, the protocol on each, and the outcome wherever two requests can meet
on one rule or resource. The behaviour behind it (counting and crossing rules,
pipeline, resets) is in the Condor-URR specification.

Top-level ports
---------------

All ports but the register port are synchronous to ``clk``. The register port is
synchronous to ``reg_clk``. Every output leaves from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low, synchronized inside
   * - ``ev0_valid``, ``ev1_valid``
     - in
     - 1
     - clk
     - event valid
   * - ``ev0_ready``, ``ev1_ready``
     - out
     - 1
     - clk
     - event ready
   * - ``ev0_data``, ``ev1_data``
     - in
     - 64
     - clk
     - event word
   * - ``qh_valid``
     - out
     - 1
     - clk
     - quota-hold notice valid, one notice per cycle with it high
   * - ``qh_data``
     - out
     - 15
     - clk
     - notice word
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - report beat valid
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - report beat ready
   * - ``rpt_last``
     - out
     - 1
     - clk
     - second beat of a report
   * - ``rpt_data``
     - out
     - 128
     - clk
     - report beat
   * - ``tb_tick``
     - in
     - 1
     - clk
     - one-second tick, one per cycle high
   * - ``reg_clk``
     - in
     - 1
     - 
     - register clock, 200 MHz at most, down to 12 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low, synchronized inside
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register access request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 = write
   * - ``reg_addr``
     - in
     - 4
     - reg_clk
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode; changes as the scan protocol
       says (section Scan protocol)
   * - ``scan_in``
     - in
     - 9
     - 
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - 
     - scan chain outputs

Event ports
~~~~~~~~~~~

An event is transferred on a rising edge of ``clk`` at which ``evN_valid`` and
``evN_ready`` are both high. ``evN_ready`` does not depend on ``evN_valid`` in
the same cycle. A source may hold ``evN_valid`` high with stable data for any
number of cycles, and it may drop it without a transfer.

.. list-table:: Event word
   :header-rows: 1

   * - bits
     - field
   * - ``[12:0]``
     - rule index. ``[12:10]`` slice, ``[9:2]`` row, ``[1:0]`` bank
   * - ``[13]``
     - direction, 1 = downlink, 0 = uplink
   * - ``[31:14]``
     - reserved, ignored
   * - ``[63:32]``
     - byte length of the packet, 0 to 2^32 - 1

``evN_ready`` is low while the core domain is in reset and until every slice has
finished initialising its SRAMs (about 260 cycles after ``rst_n`` rises). It is
also low while the port's two-entry input buffer is full, which happens when the
head event's slice has no free intake entry.

Quota-hold notices
~~~~~~~~~~~~~~~~~~

A notice is valid in each cycle that ``qh_valid`` is high. There is no ready:
the receiver must take one notice per cycle. A rule's notices leave in the order
of the operations that raised them. Notices and reports are not ordered against
each other.

.. list-table:: Notice word
   :header-rows: 1

   * - bits
     - field
   * - ``[12:0]``
     - rule index
   * - ``[13]``
     - volume quota passed (VOLQU)
   * - ``[14]``
     - time quota passed (TIMQU)

Report stream
~~~~~~~~~~~~~

A beat is transferred on a rising edge at which ``rpt_valid`` and ``rpt_ready``
are both high. Each report is two beats, beat 0 with ``rpt_last`` low and beat 1
with ``rpt_last`` high, and the two beats of one report are never separated by a
beat of another report. ``rpt_valid`` stays high with stable data until the beat
is taken. ``rpt_ready`` may stay low for any time. Reports then back up into the
slices, and events keep flowing until a bank has no report place (see
the specification, section Output queues).

.. list-table:: Report beat 0
   :header-rows: 1

   * - bits
     - field
   * - ``[12:0]``
     - rule index
   * - ``[15:13]``
     - zero
   * - ``[24:16]``
     - reason bits: 16 VOLTH, 17 VOLQU, 18 TIMTH, 19 TIMQU, 20 EVTTH, 21 PERIO,
       22 LINKD, 23 WRAP, 24 CLEAR
   * - ``[31:25]``
     - zero
   * - ``[47:32]``
     - time stamp, the time base's seconds when the report leaves its slice's
       collector station
   * - ``[127:48]``
     - zero

Beat 1 is the rule's counter word (layout below) after the operation that raised
the report. For a CLEAR report it is the word before the counters were zeroed.

Several reasons can be set in one report. A rule's reports leave in the order
of the operations that raised them. Reports of different rules leave in no
stated order.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The port
raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read.
The host then drops ``reg_req``, and the port drops ``reg_ack``. The next access
starts only after ``reg_ack`` has fallen. ``reg_rdata`` is zero while
``reg_ack`` is low.

.. list-table:: Registers
   :header-rows: 1

   * - addr
     - name
     - access
     - fields
   * - 0
     - ``LIMIT0``
     - RW
     - limit word ``[31:0]``
   * - 1
     - ``LIMIT1``
     - RW
     - limit word ``[63:32]``
   * - 2
     - ``LIMIT2``
     - RW
     - limit word ``[95:64]``
   * - 3
     - ``LIMIT3``
     - RW
     - limit word ``[127:96]``
   * - 4
     - ``BASE0``
     - RW
     - ``[29:0]`` volume base in kilobytes
   * - 5
     - ``BASE1``
     - RW
     - ``[15:0]`` seconds base, ``[31:16]`` packet base
   * - 6
     - ``COMMAND``
     - RW
     - ``[12:0]`` rule, ``[13]`` clear counters, ``[31]`` go (reads 0)
   * - 7
     - ``STATUS``
     - RO
     - ``[0]`` busy, ``[1]`` core ready, ``[2]`` aborted
   * - 8
     - ``SECONDS``
     - RO
     - ``[15:0]`` time base seconds
   * - 9 to 15
     - 
     - 
     - read zero, writes ignored

Bits outside the fields read zero and are not stored.

All RW registers reset to zero under ``reg_rst_n``. Writes to ``STATUS`` and
``SECONDS`` are acknowledged and ignored. ``SECONDS`` may lag the core's count
by up to three ``reg_clk`` cycles. ``SECONDS`` and ``STATUS`` core ready are
core-domain state: ``reg_rst_n`` does not clear them, and the first access after
it reads them true.

A write to ``COMMAND`` with go set starts a limit write for the given rule with
the staged ``LIMIT`` and ``BASE`` words. Its ``reg_ack`` is withheld while a
command is busy, while the core domain is not ready (in reset or initialising),
as the port sees it, up to two ``reg_clk`` cycles late; a go acknowledged in that
time is not written and ends with ``aborted`` set,
and while the core end of the command crossing has not yet been seen idle after
a register-domain reset. When the ack is given, ``busy`` is set and ``aborted``
cleared. ``busy`` falls once the command has been written into its bank. A write
to ``COMMAND`` with go clear only updates the register. The staged words are
sampled by the core after the ack, so the host must not change them until
``busy`` has fallen.

A command ends with ``aborted`` set when the core reset acts before its write
has issued. One whose write issued before the reset may end with ``aborted``
set or clear. A core reset clears every rule anyway.

Scan protocol
~~~~~~~~~~~~~

``scan_en`` changes only in test mode, while ``clk`` and ``reg_clk`` run at the
10 ns test period, and stays constant while ``clk`` runs at the core rate. Each
change must come 0 to 0.45 ns after a rising edge of ``clk`` (never at the edge)
and at least 9.55 ns before the next rising edge, so ten core periods separate
the edge before a change from the edge after it. The functional constraints of
the flow time ``scan_en`` by this rule, with a multicycle of ten cycles.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both event ports carry events for one rule in one cycle
     - both are counted exactly once. Their order is free.
   * - events for one rule on one port
     - applied in the order accepted
   * - events for one rule on the two ports
     - each port's events in accept order, the interleaving between the ports
       free
   * - an event and a limit write on one rule
     - applied in the order in which they issue in the rule's bank, which is
       free. An event before the write is checked against the old limit word,
       one after it against the new one. A write with clear reports the counts
       including every event issued before it, and the zeroed counters take
       every event issued after it, so no byte is lost.
   * - an event and a sweep of the same row
     - both applied in their bank's issue order, which is free. An event just
       before the sweep has its activity counted in this second, just after it
       in the next.
   * - a linked command and an event on one rule
     - both applied in issue order, which is free. The LINKD report shows the
       counts as of its issue.
   * - a command while another is in flight
     - the second write to ``COMMAND`` with go is not acknowledged until the
       first has finished. Nothing is lost or reordered.
   * - a limit write, linked command or sweep into a bank under a hot rule
     - issued within 17 cycles of reaching the head of its source (aging)
   * - any access during ``rst_n``
     - ``evN_ready`` low, ``rpt_valid`` and ``qh_valid`` low. A register write
       of go waits for core ready. Other register accesses are served.
   * - any access during ``reg_rst_n``
     - ``reg_ack`` stays low until the register domain is out of reset. Event,
       report and notice ports work on.
   * - first cycle after ``rst_n`` rises
     - an event is held (ready low) until initialisation ends. A register
       command waits for core ready. A tick in the first three ``clk`` edges
       after ``rst_n`` rises is lost. Later ticks are counted, during
       initialisation too.
   * - first cycle after ``reg_rst_n`` rises
     - the access is acknowledged once the reset has passed its
       synchronizer, on the fourth rising edge of ``reg_clk`` after the reset
       pin rises at the latest. A go waits until the core end is seen idle.

Data words
----------

.. list-table:: Counter word (one per rule, counter SRAM)
   :header-rows: 1

   * - bits
     - field
   * - ``[43:0]``
     - uplink bytes
   * - ``[87:44]``
     - downlink bytes
   * - ``[110:88]``
     - packets
   * - ``[126:111]``
     - active seconds
   * - ``[127]``
     - activity flag, set by every event, cleared by the sweep

.. list-table:: Limit word (one per rule, limit SRAM)
   :header-rows: 1

   * - bits
     - field
   * - ``[29:0]``
     - volume threshold, kilobytes modulo 2^30
   * - ``[59:30]``
     - volume quota, kilobytes modulo 2^30
   * - ``[75:60]``
     - time threshold, seconds modulo 2^16. With PERIO, ``[63:60]`` give the
       period exponent
   * - ``[91:76]``
     - time quota, seconds modulo 2^16
   * - ``[107:92]``
     - event threshold, packets modulo 2^16
   * - ``[120:108]``
     - linked rule
   * - ``[127:121]``
     - enables: 121 VOLTH, 122 VOLQU, 123 TIMTH, 124 TIMQU, 125 EVTTH,
       126 PERIO, 127 LINK

Slice ports
-----------

``urr_slice`` has its pins on its north edge in the order of this table, west to
east. Every input is captured in a flop beside its pin and every output leaves
from a flop. All ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``eva_valid``, ``eva_data``
     - in
     - 1, 43
     - event from bus a: ``[9:0]`` local rule, ``[10]`` direction, ``[42:11]``
       byte length
   * - ``evb_valid``, ``evb_data``
     - in
     - 1, 43
     - event from bus b, same layout
   * - ``ev_credit``
     - out
     - 1
     - one intake entry freed
   * - ``qh_valid``, ``qh_data``
     - out
     - 1, 12
     - notice: ``[9:0]`` local rule, ``[10]`` VOLQU, ``[11]`` TIMQU
   * - ``qh_credit``
     - in
     - 1
     - one notice place freed at the top
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``tick``
     - in
     - 1
     - one-second tick, one cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan enable and four chains; ``scan_en`` changes as the top's scan
       protocol says
   * - ``lko_valid``, ``lko_data``
     - out
     - 1, 13
     - linked command out: global rule index of the linked rule
   * - ``lko_credit``
     - in
     - 1
     - one crossbar place freed
   * - ``lki_valid``, ``lki_data``
     - in
     - 1, 10
     - linked command in: local rule index
   * - ``lki_credit``
     - out
     - 1
     - one linked-command place freed
   * - ``lw_valid``, ``lw_data``
     - in
     - 1, 32
     - limit-write beat
   * - ``lw_done``
     - out
     - 1
     - limit write issued into its bank, one cycle
   * - ``ready``
     - out
     - 1
     - out of reset and initialised
   * - ``rpt_valid``, ``rpt_last``, ``rpt_data``
     - out
     - 1, 1, 128
     - report beat, same layout as the top's with ``[12:10]`` and the time
       stamp zero
   * - ``rpt_credit``
     - in
     - 1
     - one report (two beats) freed at the collector station

Credits
~~~~~~~

Every path between the slice and the top uses credits, since a ready signal
cannot cross the spine within a cycle. The sender holds a count that resets to
the receiver's buffer size, sends only while it is above zero, and takes one off
per item sent. The receiver pulses its credit line for one cycle per item that
leaves its buffer.

.. list-table::
   :header-rows: 1

   * - path
     - sender
     - unit
     - count after reset
   * - events, each bus
     - top distributor
     - event
     - 8 per slice, shared by both buses (intake FIFO)
   * - notices
     - slice
     - notice
     - 2
   * - linked commands out
     - slice
     - command
     - 2
   * - linked commands in
     - top crossbar
     - command
     - 2 per destination slice
   * - reports
     - slice
     - report of two beats
     - 2

Limit write
~~~~~~~~~~~

The top sends one limit write at a time, to one slice, as seven beats in
consecutive cycles with ``lw_valid`` high. The slice counts a beat in each cycle
with ``lw_valid`` high and ignores ``lw_data`` in the others, so it also takes a
write whose beats are separated by idle cycles. The slice answers with a
one-cycle ``lw_done`` when the write has issued into its bank.

.. list-table::
   :header-rows: 1

   * - beat
     - ``lw_data``
   * - 0
     - ``[9:0]`` local rule, ``[10]`` clear counters, rest zero
   * - 1 to 4
     - limit word ``[31:0]``, ``[63:32]``, ``[95:64]``, ``[127:96]``
   * - 5
     - ``[29:0]`` volume base
   * - 6
     - ``[15:0]`` seconds base, ``[31:16]`` packet base
