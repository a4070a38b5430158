Condor-URR design review
========================

The plan was reviewed before design work started by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan later added five cases, given in the section "Second review
of the plan (cases S1 to S5)" of the Condor-URR design review of the architecture
plan. Its S1 to S3 appear here as D1 to D3, and S4 and S5 keep their names. Each
row gives the failing case, its severity, the fix now in the specification (or
the reason for none), and the test or run that must show it. "Bench run" names a
run of the top-level testbench, "slice run" one of the slice testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hot rule keeps the intake head on one bank every cycle. A limit write
       or linked command for that bank never issues, so the register port
       hangs for every rule and linked commands back up into other slices.
     - high
     - Aging: a source other than the intake that has waited 16 cycles takes
       the bank's next slot, so each waiting source costs at most one slot in
       17.
     - bench run ``hot`` (limit write and linked command into the hot bank,
       completion within the bound)
   * - R2
     - Issuing on "a free place" lets four operations in flight share one
       report place. If all four report, three overflow a pipeline that cannot
       stall.
     - medium
     - Each operation reserves a place in each output queue at L and returns
       the unused ones at C. Queues hold four entries (derived in the
       specification, section Output queues).
     - bench run ``backpressure`` (all-reporting bursts with ``rpt_ready`` held
       low, no report lost)
   * - R3
     - A periodic burst from every rule fills the report queues and blocks
       events for about 16,000 cycles, and a tick that arrives while sweeps
       stall is lost.
     - medium
     - Sweeps issue only with more than four report places free. Ticks are
       counted (8 bits). The specification derives the shortest tick spacing
       (20,000 cycles).
     - bench runs ``sweep`` and ``backpressure``
   * - R4
     - On a broadcast bus all eight slices would take every event, and reports
       and notices could not name ``rule[12:10]``.
     - medium
     - Per-slice valids on the event buses and the limit-write path. Buses
       carry ``rule[9:0]``, the collectors insert ``rule[12:10]``.
     - bench run ``workload`` (full rule index of every report and notice,
       rules in all slices and banks)
   * - R5
     - A toggle handshake with independent resets invents a command on a
       register reset, repeats one on a core reset, and can acknowledge a
       command that never ran.
     - high
     - Four-phase level handshake (request, done), both ends reset to idle,
       the core samples the held words on the request.
     - Murphi crossing model; bench runs ``reg_reset`` and ``core_reset``
   * - R6
     - A clock gate whose enable ignores the synchronous reset keeps random
       state through reset (a random dirty entry written over an initialised
       row, a random operation reporting).
     - high
     - Every gate's enable includes the domain's reset.
     - four-state Icarus run from X; gate-level bench from random starts
   * - R7
     - Arming by position races traffic: a position armed behind the count
       waits a whole wrap, and clear plus arm loses the usage counted between
       the report and the clear.
     - high
     - A write with clear first reports the counters (CLEAR). A write fires at
       once for a position that the count has passed (see D1 for the rule that
       replaced the half-scale test).
     - bench run ``regs`` (late re-arm, clear in mid-traffic, every byte in
       some report)
   * - R8
     - Limit writes and linked commands accepted during initialisation are
       overwritten by it, and ``evN_ready`` was high during reset.
     - medium
     - The core counts as busy during reset and initialisation: no credit, no
       ready, no limit write or linked command. The register port waits for a
       synchronized all-slices-ready level (the slice's ``ready`` output).
     - bench run ``core_reset`` (an event and a command in the first cycle
       after reset)
   * - R9
     - The top's registers were balanced to the slice clock pins, so slice
       registers clocked about 250 ps later. The notice path was left with
       32 ps, and short top-to-slice paths missed hold at FF.
     - high
     - The slice pins are fed early by the slice's insertion delay, so both
       levels' registers share a mean arrival at every corner.
     - flat timing run at SS and FF, clock latency report at slice pins and
       registers
   * - R10
     - The pinch above the displaced slice was 25 um, not 30, so about 595
       wires met about 680 tracks before slices 2 and 6 brought up their pins.
     - high
     - Spine about 90 um, pinch about 40 um. Limit write on a 32-bit beat bus
       (now seven beats). Repeaters and hold cells may stand at the pinch.
     - global-route congestion map of the first top placement
   * - R11
     - An IR split of 1% slice and 2% top does not fit bumps 50 um apart over
       the SRAM rows.
     - medium
     - Split 0.5% slice and 2.5% top. Bumps are modelled as points on the
       straps under each pad, with a tighter pitch over the SRAM rows if the
       top exceeds its share.
     - static IR at each level and the flat sum
   * - R12
     - A 20 um bank channel cannot hold the bank logic beside 534 SRAM pins
       (58% at ``CB_DEPTH`` 8, 91% at 16).
     - medium
     - The channel holds only the R flops, SRAM input multiplexers and hold
       buffers. The coalescing buffer and stages A and C sit in the band above
       the pair.
     - slice placement density map, placed-design floorplan check
   * - D1
     - A fresh rule (seconds 0) armed with a time quota of 43,200 s fires at
       once, because (0 - 43,200) mod 65,536 is under half the scale. A volume
       quota of 0.75 x 2^40 bytes or an event threshold of 40,000 fails alike,
       and a model written from the same rule agrees.
     - high
     - A write with clear checks nothing. A write without clear carries the
       base that the host armed from for each scale, and a position fires at
       once only if the count has moved past it since that base. The limit
       write grew from five to seven beats.
     - bench run ``regs`` (arming more than half a scale ahead from a clear
       and from an up-to-date base, neither fires)
   * - D2
     - PERIO made the seconds count every tick and disabled TIMQU, so a rule
       with a periodic report and a time quota never got its quota notice, and
       its active-second count was lost.
     - high
     - Active seconds always count activity and TIMQU is always checked. PERIO
       reads the time threshold's low four bits as a power-of-two period and
       fires on sweeps whose number is a multiple of it.
     - bench run ``sweep`` (PERIO and TIMQU on one rule)
   * - D3
     - After a register-domain reset, the done of the command still in its
       slice completes the next command, which is lost though shown done.
     - high
     - The core sends a command-active level back through a synchronizer that
       resets to active. The register side starts a command only when it sees
       the core end idle, and the core returns to idle without done when the
       request has gone.
     - Murphi crossing model (counterexample without the level); bench run
       ``reg_reset``
   * - D4
     - The plan gave the register port an all-slices-ready level but no slice
       port carried it.
     - low
     - The slice has a ``ready`` output, raised when initialisation ends.
     - bench run ``core_reset``
   * - D5
     - With head-of-line blocking in each port's input buffer and one credit
       count per slice, events of the two ports for one rule can reach the
       slice in either order.
     - low
     - None in the design: the order between the ports is stated as free, and
       counts are exact either way.
     - bench runs with both ports on one rule use equal events
   * - S4
     - A core reset during a command replayed it with the next command's
       staging words. The core end came back idle while the register side
       still held its request, and sampled the words again.
     - high
     - When the register side sees ready fall during a command, it drops its
       request and ends the command with ``aborted`` set in ``STATUS``. The
       staged words survive the core reset, and a new command waits for ready
       (specification, section Resets).
     - bench run ``core_reset`` (a core reset 3 ``clk`` cycles after the go is
       acknowledged ends the command ``aborted`` with the staged words intact,
       and a go right after the reset completes once the core is ready);
       Murphi crossing model (abort reached after the core sampled the
       command, and counterexample ``fast_init``, which samples one command
       twice)
   * - S5
     - With seven report places and a hot rule, the three operations in flight
       left at most four places free, so a sweep that needed more than four
       free never issued into the hot bank.
     - medium
     - Five report places per bank. Places reserved by operations in flight
       count as free for the sweep test, so only reports held by the host stop
       sweeps (specification, section Output queues).
     - slice run ``hot`` (with a hot rule in each bank in turn, a sweep passes
       row 255 of the hot bank within 256 x 17 cycles plus a margin for an
       aged limit write and two linked commands); slice run ``credits`` (300
       ticks while the host holds the reports leave 255 sweeps waiting and
       lose 45, and the waiting sweeps run once the reports leave)
