`timescale 1ns/1ps
// Slice-level testbench of urr_slice against the reference model
module urr_slice_tb;
  import urr_ref_pkg::*;

  logic         eva_valid;
  logic [42:0]  eva_data;
  logic         evb_valid;
  logic [42:0]  evb_data;
  logic         ev_credit;
  logic         qh_valid;
  logic [11:0]  qh_data;
  logic         qh_credit;
  logic         clk;
  logic         rst_n;
  logic         tick;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         lko_valid;
  logic [12:0]  lko_data;
  logic         lko_credit;
  logic         lki_valid;
  logic [9:0]   lki_data;
  logic         lki_credit;
  logic         lw_valid;
  logic [31:0]  lw_data;
  logic         lw_done;
  logic         ready;
  logic         rpt_valid;
  logic         rpt_last;
  logic [127:0] rpt_data;
  logic         rpt_credit;

  urr_slice dut (
    .eva_valid  (eva_valid),
    .eva_data   (eva_data),
    .evb_valid  (evb_valid),
    .evb_data   (evb_data),
    .ev_credit  (ev_credit),
    .qh_valid   (qh_valid),
    .qh_data    (qh_data),
    .qh_credit  (qh_credit),
    .clk        (clk),
    .rst_n      (rst_n),
    .tick       (tick),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lko_valid  (lko_valid),
    .lko_data   (lko_data),
    .lko_credit (lko_credit),
    .lki_valid  (lki_valid),
    .lki_data   (lki_data),
    .lki_credit (lki_credit),
    .lw_valid   (lw_valid),
    .lw_data    (lw_data),
    .lw_done    (lw_done),
    .ready      (ready),
    .rpt_valid  (rpt_valid),
    .rpt_last   (rpt_last),
    .rpt_data   (rpt_data),
    .rpt_credit (rpt_credit)
  );

  localparam int SLICE_RULES = 1024;
  localparam int INIT_CYCLES = 256;
  localparam int EVENT_CREDITS = 8;
  localparam int NOTICE_CREDITS = 2;
  localparam int LINK_CREDITS = 2;
  localparam int REPORT_CREDITS = 2;
  localparam int MARKER = 1023;
  localparam int REASON_WRAP_BIT = 7;
  // coalescing buffer entries per bank
  localparam int CB_ROWS = 4;
  // slice input flop to notice output flop, cycles 3 to 8 of the event-to-notice table
  localparam int NOTICE_LATENCY = 5;

  typedef struct packed {
    bit [9:0]  rule;
    bit        downlink;
    bit [31:0] bytes;
    bit        both;
    bit [1:0]  bus;
  } slice_event_t;

  // bus of a single event
  localparam bit [1:0] BUS_EITHER = 2'd0;
  localparam bit [1:0] BUS_A = 2'd1;
  localparam bit [1:0] BUS_B = 2'd2;

  string test_name;
  int unsigned seed;
  real clk_period_ns;

  urr_scoreboard scoreboard;
  event clk_step;
  longint unsigned cycle;
  bit judging;
  bit in_reset;
  longint unsigned reset_fall;
  longint unsigned reset_rise;

  // events, credited by the intake FIFO
  slice_event_t event_queue [$];
  int event_credits;
  bit alternate_bus;
  longint unsigned events_sent;
  longint unsigned window_start;
  longint unsigned window_end;
  longint unsigned window_count;

  // credits the slice holds for its outputs, returned by the bench
  int notices_out;
  int links_out;
  int reports_out;
  bit hold_notice_credit;
  bit hold_link_credit;
  bit hold_report_credit;
  int credit_delay;
  longint unsigned notice_return [$];
  longint unsigned link_return [$];
  longint unsigned report_return [$];

  // linked commands into the slice
  int link_source_bank [int];
  int link_credits;
  int link_in_queue [$];
  bit route_links;

  // limit writes
  bit [31:0] write_beats [$];
  int write_gap_beat;
  int write_gap_cycles;
  int write_rule;
  bit write_clear;
  bit [127:0] write_limit;
  bit [29:0] write_volume_base;
  bit [15:0] write_seconds_base;
  bit [15:0] write_packets_base;
  bit write_pending;
  longint unsigned write_last_beat;
  longint unsigned write_done_cycle;

  bit beat0_held;
  logic [127:0] beat0;
  int wrap_reports [4];
  longint unsigned report_cycle [SLICE_RULES];
  longint unsigned link_sent_cycle;

  int tick_request;
  int ticks_lost;
  int unsigned sweep_number;

  // bank order on the three merged outputs
  localparam int STREAM_RPT = 0;
  localparam int STREAM_QH = 1;
  localparam int STREAM_LKO = 2;
  int served [3][4];
  int backlog [3][4];
  longint last_turn [3][4];
  longint turns [3];
  bit fair_watch [3];

  // event to notice latency, per bus
  longint unsigned sent_cycle [SLICE_RULES];
  bit sent_bus_b [SLICE_RULES];
  bit latency_watch [SLICE_RULES];
  int worst_latency [2];
  int latency_samples [2];

  function automatic void fail(string text);
    scoreboard.fail(text);
  endfunction

  function automatic void summary();
    $display("%s: %0d events, %0d reports and %0d notices checked, %0d sweeps, %0d cycles", test_name, events_sent,
             scoreboard.reports_matched, scoreboard.notices_matched, sweep_number, cycle);
  endfunction

  function automatic void stop_run(string text);
    scoreboard.fail(text);
    summary();
    $display("BENCH FAIL %0d mismatches in test %s", scoreboard.errors, test_name);
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void reset_bench_state();
    scoreboard.reset();
    event_credits = EVENT_CREDITS;
    link_credits = LINK_CREDITS;
    notices_out = 0;
    links_out = 0;
    reports_out = 0;
    notice_return.delete();
    link_return.delete();
    report_return.delete();
    link_in_queue.delete();
    write_beats.delete();
    write_gap_cycles = 0;
    write_pending = 1'b0;
    beat0_held = 1'b0;
    tick_request = 0;
    ticks_lost = 0;
    sweep_number = 0;
  endfunction

  function automatic void watch_reset();
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_fall = cycle;
        judging = 1'b1;
        reset_bench_state();
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      reset_rise = cycle;
    end
  endfunction

  // Every output of the slice is quiet in reset and initialisation. The reset
  // input is registered at the pin, so two cycles are allowed for it to act.
  function automatic void check_quiet();
    if (!judging) return;
    if (in_reset ? cycle < reset_fall + 3 : cycle >= reset_rise + INIT_CYCLES) return;
    if (ready || ev_credit || qh_valid || lko_valid || lki_credit || lw_done || rpt_valid)
      fail($sformatf("slice output active during reset or initialisation: ready=%0d ev_credit=%0d qh=%0d lko=%0d lki_credit=%0d lw_done=%0d rpt=%0d",
                     ready, ev_credit, qh_valid, lko_valid, lki_credit, lw_done, rpt_valid));
  endfunction

  // A bank must not be served twice while another bank with items waiting is passed over.
  function automatic void note_service(int stream, int bank);
    string names [3] = '{"report", "notice", "linked command"};
    served[stream][bank]++;
    if (!fair_watch[stream]) return;
    if (last_turn[stream][bank] >= 0) begin
      for (int other = 0; other < 4; other++) begin
        if (other != bank && backlog[stream][other] > 0 && last_turn[stream][other] < last_turn[stream][bank])
          fail($sformatf("%s merger served bank %0d twice while bank %0d waited with %0d queued", names[stream], bank,
                         other, backlog[stream][other]));
      end
    end
    if (backlog[stream][bank] > 0) backlog[stream][bank]--;
    last_turn[stream][bank] = turns[stream];
    turns[stream]++;
  endfunction

  function automatic void take_report_beat();
    int rule;
    if (!rpt_valid) return;
    if (!beat0_held) begin
      if (rpt_last) begin
        fail("report beat with rpt_last high where beat 0 was due");
        return;
      end
      reports_out++;
      if (reports_out > REPORT_CREDITS) fail($sformatf("slice sent a report with no credit (%0d outstanding)", reports_out));
      if (rpt_data[15:10] != 0 || rpt_data[31:25] != 0 || rpt_data[127:32] != 0)
        fail($sformatf("slice report beat 0 has bits set outside rule and reasons: %h", rpt_data));
      beat0 = rpt_data;
      beat0_held = 1'b1;
      note_service(STREAM_RPT, rpt_data[1:0]);
      return;
    end
    if (!rpt_last) begin
      fail("report beat 0 where beat 1 was due");
      return;
    end
    beat0_held = 1'b0;
    rule = beat0[9:0];
    if (rule >= SLICE_RULES - 4 && beat0[16 + REASON_WRAP_BIT]) wrap_reports[rule % 4]++;
    scoreboard.report_in(rule, beat0[24:16], 16'd0, rpt_data, 0, cycle);
    report_cycle[rule] = cycle;
    report_return.push_back(cycle + credit_delay);
  endfunction

  function automatic void take_notice();
    if (!qh_valid) return;
    notices_out++;
    if (notices_out > NOTICE_CREDITS) fail($sformatf("slice sent a notice with no credit (%0d outstanding)", notices_out));
    scoreboard.notice_in(qh_data[9:0], qh_data[11:10]);
    note_service(STREAM_QH, qh_data[1:0]);
    if (latency_watch[qh_data[9:0]]) begin
      int latency;
      int bus;
      latency = int'(cycle - sent_cycle[qh_data[9:0]]);
      bus = sent_bus_b[qh_data[9:0]];
      latency_watch[qh_data[9:0]] = 1'b0;
      latency_samples[bus]++;
      if (latency > worst_latency[bus]) worst_latency[bus] = latency;
    end
    notice_return.push_back(cycle + credit_delay);
  endfunction

  function automatic void take_link();
    if (!lko_valid) return;
    links_out++;
    if (links_out > LINK_CREDITS) fail($sformatf("slice sent a linked command with no credit (%0d outstanding)", links_out));
    void'(scoreboard.link_out(lko_data));
    if (link_source_bank.exists(lko_data)) note_service(STREAM_LKO, link_source_bank[lko_data]);
    if (route_links && lko_data[12:10] == 0) link_in_queue.push_back(lko_data[9:0]);
    link_return.push_back(cycle + credit_delay);
  endfunction

  function automatic bit credit_due(ref longint unsigned due [$], input bit hold);
    if (hold || due.size() == 0 || due[0] > cycle) return 1'b0;
    void'(due.pop_front());
    return 1'b1;
  endfunction

  function automatic void return_credits();
    qh_credit = credit_due(notice_return, hold_notice_credit);
    if (qh_credit) notices_out--;
    lko_credit = credit_due(link_return, hold_link_credit);
    if (lko_credit) links_out--;
    rpt_credit = credit_due(report_return, hold_report_credit);
    if (rpt_credit) reports_out--;
  endfunction

  function automatic void count_credits();
    if (ev_credit) begin
      event_credits++;
      if (event_credits > EVENT_CREDITS) fail("ev_credit returned more intake entries than were sent");
    end
    if (lki_credit) begin
      link_credits++;
      if (link_credits > LINK_CREDITS) fail("lki_credit returned more places than were sent");
    end
  endfunction

  function automatic bit [42:0] pack_event(slice_event_t item);
    return {item.bytes, item.downlink, item.rule};
  endfunction

  function automatic void send_event(slice_event_t item, bit bus_b);
    scoreboard.event_in(item.rule, item.downlink, item.bytes, 0, cycle + 1);
    sent_cycle[item.rule] = cycle + 1;
    sent_bus_b[item.rule] = bus_b;
    event_credits--;
    events_sent++;
    if (cycle + 1 >= window_start && cycle + 1 < window_end) window_count++;
    if (bus_b) begin
      evb_valid = 1'b1;
      evb_data = pack_event(item);
    end else begin
      eva_valid = 1'b1;
      eva_data = pack_event(item);
    end
  endfunction

  // The top sends only while the slice is ready and holds a credit. An item
  // marked both goes out with the next item in the same cycle, bus a first.
  function automatic void drive_events();
    slice_event_t item;
    eva_valid = 1'b0;
    evb_valid = 1'b0;
    eva_data = 43'({$urandom, $urandom});
    evb_data = 43'({$urandom, $urandom});
    if (!judging) begin
      eva_valid = $urandom_range(1);
      evb_valid = $urandom_range(1);
      return;
    end
    if (in_reset || !ready || event_queue.size() == 0 || event_credits == 0) return;
    item = event_queue[0];
    if (item.both && event_queue.size() > 1 && event_credits >= 2) begin
      void'(event_queue.pop_front());
      send_event(item, 1'b0);
      item = event_queue.pop_front();
      send_event(item, 1'b1);
      return;
    end
    void'(event_queue.pop_front());
    if (item.bus != BUS_EITHER) begin
      send_event(item, item.bus == BUS_B);
      return;
    end
    send_event(item, alternate_bus);
    alternate_bus = !alternate_bus;
  endfunction

  function automatic void drive_links();
    lki_valid = 1'b0;
    lki_data = 10'($urandom);
    if (!judging || in_reset || !ready || link_in_queue.size() == 0 || link_credits == 0) return;
    lki_valid = 1'b1;
    lki_data = 10'(link_in_queue.pop_front());
    link_credits--;
    link_sent_cycle = cycle + 1;
    scoreboard.linked(lki_data, 0, cycle + 1);
  endfunction

  function automatic void drive_write();
    lw_valid = 1'b0;
    lw_data = $urandom;
    if (!judging || in_reset || write_beats.size() == 0) return;
    if (write_gap_cycles > 0 && write_beats.size() == 7 - write_gap_beat) begin
      write_gap_cycles--;
      return;
    end
    lw_valid = 1'b1;
    lw_data = write_beats.pop_front();
    if (write_beats.size() == 0) write_last_beat = cycle + 1;
  endfunction

  function automatic void watch_write_done();
    if (!judging || in_reset || !lw_done) return;
    if (!write_pending) begin
      fail("lw_done with no limit write outstanding");
      return;
    end
    write_pending = 1'b0;
    write_done_cycle = cycle;
    scoreboard.write(write_rule, write_clear, write_limit, write_volume_base, write_seconds_base, write_packets_base, 0, cycle);
  endfunction

  function automatic void drive_tick();
    tick = 1'b0;
    if (!judging) begin
      tick = $urandom_range(1);
      return;
    end
    if (tick_request > 0 && !in_reset) begin
      tick = 1'b1;
      tick_request--;
      scoreboard.sweep(0, SLICE_RULES, sweep_number, 0, cycle + 1);
      sweep_number++;
    end else if (ticks_lost > 0 && !in_reset) begin
      tick = 1'b1;
      ticks_lost--;
    end
  endfunction

  always @(negedge clk) begin
    watch_reset();
    check_quiet();
    if (judging && !in_reset) begin
      take_report_beat();
      take_notice();
      take_link();
      watch_write_done();
      count_credits();
    end
    return_credits();
    drive_events();
    drive_links();
    drive_write();
    drive_tick();
    if (scoreboard.errors >= 20) stop_run("too many mismatches");
    ->clk_step;
  end

  // The wrap run needs about 9.5 million cycles; every other run ends within 400,000.
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "hot";
    if (name == "wrap") #12000000.0;
    else #400000.0;
    $display("BENCH FAIL watchdog: test %s still running at %0t", name, $time);
    $finish;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(clk_step);
  endtask

  task automatic push_event(int rule, bit downlink, bit [31:0] bytes, bit both = 1'b0, bit [1:0] bus = BUS_EITHER);
    slice_event_t item;
    item.rule = 10'(rule);
    item.downlink = downlink;
    item.bytes = bytes;
    item.both = both;
    item.bus = bus;
    event_queue.push_back(item);
  endtask

  // seven beats, with idle cycles before one beat if asked; the model takes the write at lw_done
  function automatic void start_write(int rule, bit clear, bit [127:0] limit, bit [29:0] volume_base,
                                      bit [15:0] seconds_base, bit [15:0] packets_base, int gap_beat = 0,
                                      int gap_cycles = 0);
    write_gap_beat = gap_beat;
    write_gap_cycles = gap_cycles;
    write_rule = rule;
    write_clear = clear;
    write_limit = limit;
    write_volume_base = volume_base;
    write_seconds_base = seconds_base;
    write_packets_base = packets_base;
    write_pending = 1'b1;
    write_beats = '{{21'd0, clear, 10'(rule)}, limit[31:0], limit[63:32], limit[95:64], limit[127:96],
                    {2'b00, volume_base}, {packets_base, seconds_base}};
  endfunction

  task automatic limit_write(int rule, bit clear, bit [127:0] limit, bit [29:0] volume_base = '0,
                             bit [15:0] seconds_base = '0, bit [15:0] packets_base = '0, int limit_cycles = 6000,
                             int gap_beat = 0, int gap_cycles = 0);
    int waited;
    while (write_pending) @(clk_step);
    start_write(rule, clear, limit, volume_base, seconds_base, packets_base, gap_beat, gap_cycles);
    waited = 0;
    while (write_pending) begin
      @(clk_step);
      waited++;
      if (waited > limit_cycles) stop_run($sformatf("limit write to rule %0d not done in %0d cycles", rule, limit_cycles));
    end
  endtask

  task automatic wait_quiet(int limit_cycles = 20000, int settle = 100);
    int waited;
    waited = 0;
    while (event_queue.size() != 0 || link_in_queue.size() != 0 || scoreboard.outstanding() != 0 || beat0_held ||
           write_pending) begin
      @(clk_step);
      waited++;
      if (waited > limit_cycles)
        stop_run($sformatf("%0d expected reports, notices or linked commands not seen in %0d cycles%s",
                           scoreboard.outstanding(), limit_cycles, write_pending ? ", limit write not done" : ""));
    end
    wait_cycles(settle);
  endtask

  task automatic wait_rule_reports(int rule, int limit_cycles);
    int waited;
    waited = 0;
    while (scoreboard.outstanding_reports(rule) != 0) begin
      @(clk_step);
      waited++;
      if (waited > limit_cycles) stop_run($sformatf("rule %0d: reports not seen in %0d cycles", rule, limit_cycles));
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (in_reset || !ready) begin
      @(clk_step);
      waited++;
      if (waited > 2000) stop_run("slice not ready after reset");
    end
    if (cycle < reset_rise + INIT_CYCLES) fail($sformatf("ready rose %0d cycles after reset", cycle - reset_rise));
  endtask

  // With a bound, a sweep that passes the marker later than the bound fails but
  // is still waited for, so the run shows how long it took.
  task automatic tick_and_wait(int count = 1, int bound = 0, int marker = MARKER, int least = 0);
    longint unsigned started;
    @(clk_step);
    tick_request += count;
    started = cycle;
    while (tick_request != 0) @(clk_step);
    wait_rule_reports(marker, 4400 * count + 20000);
    $display("sweep: %0d sweeps passed row 255 of bank %0d %0d cycles after the tick", count, marker % 4, cycle - started);
    if (bound > 0 && cycle - started > bound)
      fail($sformatf("sweep passed row 255 of the hot bank %0d cycles after its tick, bound %0d", cycle - started, bound));
    if (cycle - started < least)
      fail($sformatf("sweep passed row 255 of the hot bank %0d cycles after its tick, ahead of the hot rule's events (at least %0d)",
                     cycle - started, least));
    wait_cycles(64);
  endtask

  // every event sent has left the intake
  task automatic wait_intake_empty(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (event_queue.size() != 0 || event_credits != EVENT_CREDITS) begin
      @(clk_step);
      waited++;
      if (waited > limit_cycles) stop_run($sformatf("intake not empty after %0d cycles", limit_cycles));
    end
    wait_cycles(8);
  endtask

  // Each rule reports its counters with LINKD, through a linked command. The rule
  // must have no event left in the intake, so the bench waits for that first.
  task automatic audit(int rules [$]);
    wait_intake_empty();
    foreach (rules[i]) link_in_queue.push_back(rules[i]);
    wait_quiet();
  endtask

  task automatic audit_range(int first, int count, int step = 1);
    int rules [$];
    for (int i = 0; i < count; i++) rules.push_back((first + i * step) % SLICE_RULES);
    audit(rules);
  endtask

  task automatic reset_pulse(int cycles);
    @(clk_step);
    rst_n = 1'b0;
    repeat (cycles) @(clk_step);
    rst_n = 1'b1;
  endtask

  // Rows 0 and 255 of every bank read zero after initialisation, from any start state.
  task automatic power_on();
    wait_cycles(8);
    rst_n = 1'b1;
    wait_ready();
    audit('{0, 1, 2, 3, 1020, 1021, 1022, 1023});
    limit_write(MARKER, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
  endtask

  // One event per cycle on one rule, with a limit write, linked commands and a
  // sweep issued into its bank under the stated bounds, for a hot rule in each bank.
  // The intake head goes first, so an idle source waits out its 16 cycles of aging.
  task automatic run_hot();
    int banks [4];
    power_on();
    banks = '{3, 0, 1, 2};
    for (int bank = 0; bank < 3; bank++)
      limit_write(255 * 4 + bank, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));

    foreach (banks[k]) begin
      int bank;
      int hot;
      int written;
      int linked;
      int second;
      int marker;
      int idle_write;
      int hot_write;
      int idle_link;
      int hot_link;
      bank = banks[k];
      hot = 17 * 4 + bank;
      written = 30 * 4 + bank;
      linked = (31 + k) * 4 + bank;
      second = (200 + 3 * k) * 4 + bank;
      marker = 255 * 4 + bank;

      // every position of the hot rule fires before the sweep below, since a
      // report of an active rule during a sweep may carry either seconds count
      limit_write(hot, 1'b0, limit_word(ON_VOLTH | ON_EVTTH | ON_VOLQU, 30'd500, 30'd900, '0, '0, 16'd700, '0));

      limit_write(written, 1'b0, '0);
      idle_write = int'(write_done_cycle - write_last_beat);
      link_in_queue.push_back(linked);
      while (link_in_queue.size() != 0) @(clk_step);
      wait_rule_reports(linked, 200);
      idle_link = int'(report_cycle[linked] - link_sent_cycle);
      wait_quiet();

      for (int i = 0; i < 6500; i++) push_event(hot, 1'b1, 32'd1000);
      window_start = cycle + 200;
      window_end = window_start + 1000;
      window_count = 0;
      while (cycle < window_end + 2) @(clk_step);
      if (k == 0) $display("FIGURE hot_events_per_kcycle %0d", window_count);
      if (window_count < 990) fail($sformatf("hot rule in bank %0d took %0d events in 1000 cycles", bank, window_count));

      limit_write(written, 1'b1, limit_word(ON_VOLTH, 30'd1, '0, '0, '0, '0, '0));
      hot_write = int'(write_done_cycle - write_last_beat);
      link_in_queue.push_back(linked);
      while (link_in_queue.size() != 0) @(clk_step);
      wait_rule_reports(linked, 400);
      hot_link = int'(report_cycle[linked] - link_sent_cycle);
      $display("hot: bank %0d, lw_done %0d cycles after the last beat idle, %0d hot; linked report %0d cycles idle, %0d hot",
               bank, idle_write, hot_write, idle_link, hot_link);
      if (hot_write > idle_write + 17 || hot_write < idle_write + 16)
        fail($sformatf("limit write into the hot bank %0d waited %0d cycles, idle %0d", bank, hot_write, idle_write));
      if (hot_link > idle_link + 17 || hot_link < idle_link + 16)
        fail($sformatf("linked command into the hot bank %0d waited %0d cycles, idle %0d", bank, hot_link, idle_link));

      // two linked commands back to back, the second queued behind the first
      link_in_queue.push_back(second);
      link_in_queue.push_back(second + 4);
      wait_rule_reports(second, 400);
      wait_rule_reports(second + 4, 400);

      // A sweep under the hot rule ends within 256 x 17 cycles, with a margin for the
      // tick's path and for a limit write and two linked commands aged beside it.
      fork
        tick_and_wait(1, 256 * 17 + 3 * 17 + 200, marker, 256 * 16);
        begin
          wait_cycles(40 + 50 * k);
          start_write(written, 1'b0, limit_word(ON_VOLTH, 30'd1, '0, '0, '0, '0, '0), '0, '0, '0);
          link_in_queue.push_back(second + 8);
          link_in_queue.push_back(linked);
        end
      join
      if (event_queue.size() == 0) fail("hot traffic ended before the sweep was done");
      event_queue.delete();
      wait_quiet();
    end
  endtask

  // Writes with and without clear, bases, late re-arm, both buses in one cycle
  task automatic run_writes();
    int rule;
    power_on();

    // uncontended notices, one event at a time on each bus alone
    for (int i = 0; i < 16; i++)
      limit_write((40 + i) * 4 + i % 4, 1'b0, limit_word(ON_VOLQU, '0, 30'd1, '0, '0, '0, '0));
    for (int i = 0; i < 16; i++) begin
      wait_cycles(6 + i % 3);
      latency_watch[(40 + i) * 4 + i % 4] = 1'b1;
      push_event((40 + i) * 4 + i % 4, i[1], 32'd2000, 1'b0, (i % 2 == 1) ? BUS_B : BUS_A);
      wait_quiet(2000, 20);
    end
    $display("writes: notice %0d cycles after the slice took the event on bus a, %0d on bus b (%0d and %0d samples)",
             worst_latency[0], worst_latency[1], latency_samples[0], latency_samples[1]);
    if (latency_samples[0] != 8 || latency_samples[1] != 8) fail("notice latency samples missing");
    if (worst_latency[0] > NOTICE_LATENCY || worst_latency[1] > NOTICE_LATENCY)
      fail($sformatf("notice left %0d cycles after the event on bus a and %0d on bus b, bound %0d", worst_latency[0],
                     worst_latency[1], NOTICE_LATENCY));
    rule = 5;
    for (int i = 0; i < 12; i++) push_event(rule, i[0], 32'd700, i % 3 == 0);
    push_event(rule + 4, 1'b0, 32'd10);
    wait_quiet();
    limit_write(rule, 1'b0, limit_word(ON_VOLTH | ON_VOLQU | ON_EVTTH, 30'd3, 30'd8, '0, '0, 16'd12, '0), 30'd2, '0, 16'd5);
    limit_write(rule, 1'b0, limit_word(ON_VOLTH | ON_EVTTH, 30'd7, '0, '0, '0, 16'd11, '0), 30'd8, '0, 16'd12);
    for (int i = 0; i < 6; i++) push_event(rule, 1'b0, 32'd500);
    wait_quiet();
    limit_write(rule, 1'b1, limit_word(ON_VOLQU | ON_LINK, '0, 30'd2, '0, '0, '0, 13'd6000));
    for (int i = 0; i < 4; i++) push_event(rule, 1'b1, 32'd1000);
    wait_quiet();

    // Writes held back by a burst of events in their bank, with the burst started at
    // each offset of the seven beats, so the wait before issue takes every length.
    for (int offset = 0; offset < 10; offset++) begin
      int target;
      target = 4 * (150 + offset) + 1;
      start_write(target, 1'b0, limit_word(ON_EVTTH, '0, '0, '0, '0, 16'd1, '0), '0, '0, '0);
      wait_cycles(offset);
      for (int i = 0; i < 8; i++) push_event(4 * (170 + i) + 1, 1'b0, 32'(64 + i));
      while (write_pending) @(clk_step);
      push_event(target, 1'b0, 32'd8);
      wait_quiet();
    end

    // every bank, rows at both ends
    for (int i = 0; i < 16; i++) begin
      int target;
      target = (i < 8 ? i : 1016 + i - 8);
      limit_write(target, 1'b0, limit_word(ON_EVTTH, '0, '0, '0, '0, 16'd2, '0));
      push_event(target, 1'b0, 32'(i), 1'b1);
      push_event(target, 1'b1, 32'(i + 1));
    end
    wait_quiet();
    for (int i = 0; i < 4; i++) limit_write(1016 + i, 1'b1, '0);

    // Writes with idle cycles before one beat. An odd count between beat 0 and beat 6
    // shows a held rule bit that flips, and the event on the other rule of the row
    // shows a write that landed in the neighbouring bank.
    for (int i = 0; i < 8; i++) begin
      int target;
      target = (90 + i) * 4 + i % 4;
      limit_write(target, i == 7, limit_word(ON_EVTTH, '0, '0, '0, '0, 16'd1, '0), '0, '0, '0, 6000, 1 + i % 6, 1 + i % 3);
      push_event(target, 1'b0, 32'(300 + i));
      push_event(target ^ 1, 1'b1, 32'(400 + i));
    end
    wait_quiet();
  endtask

  // Ticks with time positions, PERIO exponents up to 4 and 15 and a burst of
  // waiting sweeps, with TIMQU notices from every bank
  task automatic run_sweep();
    int timed;
    int periodic [5];
    int quota [4];
    power_on();
    timed = 2;
    periodic = '{100 * 4 + 1, 200 * 4 + 2, 255 * 4 + 0, 50 * 4 + 3, 60 * 4 + 1};
    limit_write(timed, 1'b0, limit_word(ON_TIMTH | ON_TIMQU | ON_LINK, '0, '0, 16'd2, 16'd3, '0, 13'd4097));
    limit_write(periodic[0], 1'b0, limit_word(ON_PERIO, '0, '0, 16'd1, '0, '0, '0));
    limit_write(periodic[1], 1'b0, limit_word(ON_PERIO | ON_TIMQU | ON_TIMTH, '0, '0, 16'd2, 16'd2, '0, '0));
    limit_write(periodic[2], 1'b0, limit_word(ON_PERIO, '0, '0, 16'd3, '0, '0, '0));
    limit_write(periodic[3], 1'b0, limit_word(ON_PERIO | ON_TIMQU, '0, '0, 16'd4, 16'd5, '0, '0));
    limit_write(periodic[4], 1'b0, limit_word(ON_PERIO | ON_LINK, '0, '0, 16'd15, '0, '0, 13'd2050));
    for (int bank = 0; bank < 4; bank++) begin
      quota[bank] = (70 + 9 * bank) * 4 + bank;
      limit_write(quota[bank], 1'b0, limit_word(ON_TIMQU | ON_TIMTH, '0, '0, 16'(bank + 3), 16'(bank + 1), '0, '0));
    end
    for (int second = 0; second < 10; second++) begin
      push_event(timed, 1'b0, 32'd10);
      if (second % 2 == 0) push_event(periodic[1], 1'b1, 32'd20);
      if (second % 3 != 1) push_event(periodic[3], 1'b0, 32'd30, 1'b1);
      for (int bank = 0; bank < 4; bank++) push_event(quota[bank], bank[0], 32'(40 + second));
      wait_quiet();
      tick_and_wait(second == 4 ? 8 : 1);
      wait_quiet();
    end
    limit_write(timed, 1'b1, '0);
    limit_write(periodic[1], 1'b1, '0);
    limit_write(periodic[3], 1'b1, '0);
  endtask

  // Linked commands in and out, with the output credits held
  task automatic run_link();
    int source;
    power_on();
    route_links = 1'b1;
    source = 9;
    limit_write(source, 1'b0, limit_word(ON_VOLTH | ON_LINK, 30'd1, '0, '0, '0, '0, 13'(source)));
    push_event(source, 1'b0, 32'd1500);
    wait_quiet();
    for (int i = 0; i < 12; i++) begin
      limit_write(40 + i, 1'b0, limit_word(ON_EVTTH | ON_LINK, '0, '0, '0, '0, 16'd1,
                                           13'(i < 6 ? 600 + i : 1024 * (i % 7 + 1) + i)));
    end
    hold_link_credit = 1'b1;
    for (int i = 0; i < 12; i++) push_event(40 + i, 1'b0, 32'(i));
    wait_cycles(500);
    hold_link_credit = 1'b0;
    wait_quiet();
    for (int i = 0; i < 20; i++) link_in_queue.push_back(300 + i % 4);
    wait_quiet();
    route_links = 1'b0;
  endtask

  // Output credits held for a long time: reports, notices and the intake
  task automatic run_credits();
    power_on();
    for (int i = 0; i < 24; i++)
      limit_write(64 + i, 1'b0, limit_word(ON_VOLQU | ON_PERIO, '0, 30'd1, '0, '0, '0, '0));
    hold_report_credit = 1'b1;
    hold_notice_credit = 1'b1;
    for (int i = 0; i < 24; i++) push_event(64 + i, 1'b0, 32'd1100, i % 2 == 0);
    for (int i = 0; i < 200; i++) push_event(300 + i % 8, 1'b1, 32'(i), i % 5 == 0);
    // linked commands and a limit write that age while their banks have no place
    wait_cycles(200);
    for (int i = 0; i < 4; i++) link_in_queue.push_back(700 + i);
    start_write(706, 1'b1, limit_word(ON_EVTTH, '0, '0, '0, '0, 16'd3, '0), '0, '0, '0);
    wait_cycles(2800);
    hold_notice_credit = 1'b0;
    credit_delay = 7;
    wait_cycles(500);
    hold_report_credit = 1'b0;
    wait_quiet();
    hold_report_credit = 1'b1;
    @(clk_step);
    tick_request += 1;
    wait_cycles(2000);
    hold_report_credit = 1'b0;
    wait_rule_reports(MARKER, 20000);
    credit_delay = 0;
    wait_quiet();

    // 300 ticks, one a cycle, while the reports are held: the first sweep cannot end,
    // so the count of waiting sweeps stops at 255 and the last 45 ticks are lost
    hold_report_credit = 1'b1;
    @(clk_step);
    tick_request += 255;
    ticks_lost += 45;
    while (tick_request != 0 || ticks_lost != 0) @(clk_step);
    wait_cycles(100);
    hold_report_credit = 1'b0;
    wait_quiet(200000);
    @(clk_step);
    tick_request += 1;
    wait_rule_reports(MARKER, 2000);
    wait_quiet();
  endtask

  // Lets one held output go and waits until the queued items have left, checking
  // the merger's turns on the way.
  task automatic fair_release(int stream, int planned [4], int base [4]);
    int waited;
    int left;
    for (int bank = 0; bank < 4; bank++) begin
      backlog[stream][bank] = base[bank] + planned[bank] - served[stream][bank];
      last_turn[stream][bank] = -1;
    end
    fair_watch[stream] = 1'b1;
    case (stream)
      STREAM_RPT: hold_report_credit = 1'b0;
      STREAM_QH: hold_notice_credit = 1'b0;
      default: hold_link_credit = 1'b0;
    endcase
    waited = 0;
    do begin
      @(clk_step);
      waited++;
      left = 0;
      for (int bank = 0; bank < 4; bank++) left += backlog[stream][bank];
      if (waited > 2000) stop_run($sformatf("%0d queued items of output %0d not seen after its credits returned", left, stream));
    end while (left != 0);
    fair_watch[stream] = 1'b0;
  endtask

  // Every output held while four reporting events per bank fill the queues of the
  // banks in the mask, then released one output at a time. Each event reports, sends
  // a notice and a linked command, so all three mergers see the same backlog.
  task automatic run_merge();
    bit [3:0] masks [10];
    bit used [256];
    int order [3];
    power_on();
    masks = '{4'b1111, 4'b0011, 4'b0110, 4'b1100, 4'b1001, 4'b0101, 4'b1010, 4'b0111, 4'b1110, 4'b1011};
    foreach (used[i]) used[i] = 1'b0;
    used[255] = 1'b1;
    foreach (masks[round]) begin
      int rules [4][4];
      int planned [4];
      int base [3][4];
      for (int bank = 0; bank < 4; bank++) begin
        planned[bank] = masks[round][bank] ? 4 : 0;
        for (int j = 0; j < planned[bank]; j++) begin
          int row;
          int target;
          do row = $urandom_range(254); while (used[row]);
          used[row] = 1'b1;
          rules[bank][j] = row * 4 + bank;
          target = 1024 * (1 + (round + j) % 7) + 64 * round + 4 * j + bank;
          link_source_bank[target] = bank;
          limit_write(rules[bank][j], 1'b0, limit_word(ON_EVTTH | ON_VOLQU | ON_LINK, '0, 30'd1, '0, '0, 16'd1, 13'(target)));
        end
      end
      for (int stream = 0; stream < 3; stream++)
        for (int bank = 0; bank < 4; bank++) base[stream][bank] = served[stream][bank];
      hold_report_credit = 1'b1;
      hold_notice_credit = 1'b1;
      hold_link_credit = 1'b1;
      credit_delay = (round % 3 == 2) ? 4 : 0;
      for (int j = 0; j < 4; j++)
        for (int step = 0; step < 4; step++) begin
          int bank;
          bank = (step + round) % 4;
          if (masks[round][bank]) push_event(rules[bank][j], step[0], 32'(1024 + 97 * j + step), j == 1);
        end
      wait_cycles(150);
      order = (round % 3 == 0) ? '{STREAM_QH, STREAM_LKO, STREAM_RPT} :
              (round % 3 == 1) ? '{STREAM_RPT, STREAM_QH, STREAM_LKO} : '{STREAM_LKO, STREAM_RPT, STREAM_QH};
      foreach (order[i]) fair_release(order[i], planned, base[order[i]]);
      wait_quiet();
      credit_delay = 0;
    end
  endtask

  // More rows than coalescing entries in every bank, so that entries are written
  // back, taken for other rows and read again. Every rule's counters are then read
  // out. A stream of new rows in one bank must keep half rate.
  task automatic run_evict();
    int rows [4][16];
    int hot;
    power_on();
    for (int bank = 0; bank < 4; bank++) begin
      bit used [256];
      foreach (used[i]) used[i] = 1'b0;
      used[255] = 1'b1;
      for (int j = 0; j < 16; j++) begin
        int row;
        do row = $urandom_range(254); while (used[row]);
        used[row] = 1'b1;
        rows[bank][j] = row;
      end
      limit_write(rows[bank][3] * 4 + bank, 1'b0, limit_word(ON_EVTTH, '0, '0, '0, '0, 16'd25, '0));
      limit_write(rows[bank][10] * 4 + bank, 1'b0, limit_word(ON_EVTTH | ON_VOLTH, 30'd20, '0, '0, '0, 16'd33, '0));
    end

    // every event a new row of one bank: all rows in turn, then 16 rows in turn
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < 512; i++)
        push_event((i < 256 ? i : 511 - i) * 4 + bank, i[3], 32'(300 + 7 * i), i % 5 == 0);
      for (int i = 0; i < 800; i++)
        push_event(rows[bank][i % 16] * 4 + bank, i[2], 32'(700 + 13 * i), i % 3 == 0);
      window_start = cycle + 100;
      window_end = window_start + 500;
      window_count = 0;
      while (cycle < window_end + 2) @(clk_step);
      $display("evict: bank %0d took %0d events in 500 cycles, every event a new row", bank, window_count);
      if (2 * window_count < 500 - 10)
        fail($sformatf("bank %0d took %0d events in 500 cycles with every event a new row, below half rate", bank, window_count));
      wait_quiet();

      // CB_DEPTH rows in turn all stay in the coalescing buffer, so every event hits
      // and the bank takes one a cycle
      for (int i = 0; i < 700; i++) push_event(rows[bank][4 + i % CB_ROWS] * 4 + bank, i[1], 32'(i + 1), i % 2 == 0);
      window_start = cycle + 100;
      window_end = window_start + 500;
      window_count = 0;
      while (cycle < window_end + 2) @(clk_step);
      $display("evict: bank %0d took %0d events in 500 cycles on %0d rows in turn", bank, window_count, CB_ROWS);
      if (window_count < 495)
        fail($sformatf("bank %0d took %0d events in 500 cycles on %0d rows in turn", bank, window_count, CB_ROWS));
      wait_quiet();
      audit_range(bank, 16, 4);
      for (int j = 0; j < 16; j++) link_in_queue.push_back(rows[bank][j] * 4 + bank);
      wait_quiet();
    end

    // hits between misses, and a hot row among new rows in every bank
    for (int i = 0; i < 1600; i++) begin
      int bank;
      bank = (i / 4) % 4;
      hot = rows[bank][0] * 4 + bank;
      if (i % 2 == 0) push_event(hot, 1'b0, 32'(i), i % 8 == 0);
      else push_event(rows[bank][1 + (i / 2) % 15] * 4 + bank, 1'b1, 32'(3 * i + 1), i % 5 == 0);
    end
    wait_quiet();
    for (int bank = 0; bank < 4; bank++)
      for (int j = 0; j < 16; j++) link_in_queue.push_back(rows[bank][j] * 4 + bank);
    wait_quiet();

    // Bursts on small working sets with pauses between them, so that write-backs
    // meet counter reads and hits land on entries still in flight
    for (int burst = 0; burst < 800; burst++) begin
      int count;
      int single;
      int last_row [4];
      count = $urandom_range(1, 6);
      single = (burst % 2 == 0) ? $urandom_range(3) : -1;
      last_row = '{rows[0][0], rows[1][0], rows[2][0], rows[3][0]};
      for (int k = 0; k < count; k++) begin
        int bank;
        int row;
        bank = (single >= 0) ? single : $urandom_range(3);
        row = ($urandom_range(99) < 40) ? last_row[bank] : rows[bank][$urandom_range(5)];
        last_row[bank] = row;
        push_event(row * 4 + bank, $urandom_range(1), 32'($urandom_range(1, 5000)), $urandom_range(3) == 0);
      end
      while (event_queue.size() != 0) @(clk_step);
      wait_cycles($urandom_range(5));
    end
    wait_quiet();
    for (int bank = 0; bank < 4; bank++)
      for (int j = 0; j < 6; j++) link_in_queue.push_back(rows[bank][j] * 4 + bank);
    wait_quiet();

    // every rule of the slice, twice, then read out
    for (int i = 0; i < 2 * SLICE_RULES; i++) begin
      int rule;
      rule = (i < SLICE_RULES) ? i : 2 * SLICE_RULES - 1 - i;
      push_event(rule, rule[3], 32'(rule * 5 + 1), i % 4 == 1);
    end
    audit_range(0, SLICE_RULES);
  endtask

  // PERIO with exponent 0 in rows 0 and 255 of every bank, so that every sweep
  // visits both ends of each bank, and exponents 1, 2, 3 and 15 in one rule of each
  // bank, so that the reports show the sweep number. Rows 0 get an event each, so
  // their reports also show the active second.
  task automatic arm_sweep_watch();
    int exponents [4];
    exponents = '{1, 2, 3, 15};
    for (int bank = 0; bank < 4; bank++) begin
      limit_write(bank, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
      limit_write(255 * 4 + bank, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
      limit_write((100 + 7 * bank) * 4 + bank, 1'b0, limit_word(ON_PERIO, '0, '0, 16'(exponents[bank]), '0, '0, '0));
      push_event(bank, bank[0], 32'(500 + bank));
    end
    wait_quiet();
  endtask

  // A core reset clears the whole core domain, the sweep walker with it
  // (specification, Resets). Reset early, midway and late in a sweep with two more
  // sweeps waiting: no sweep may run until the next tick, and that sweep is number 0
  // again (PERIO with exponent 15 fires) and visits every row of every bank. Last,
  // a reset between sweeps after an odd number of them.
  task automatic reset_in_sweep();
    int offsets [3];
    offsets = '{12, 140, 245};
    foreach (offsets[i]) begin
      arm_sweep_watch();
      tick_and_wait();
      arm_sweep_watch();
      @(clk_step);
      tick_request += 3;
      wait_cycles(offsets[i]);
      reset_pulse(8);
      wait_ready();
      arm_sweep_watch();
      // no tick since the reset: a report here is unexpected
      wait_cycles(700);
      tick_and_wait();
      tick_and_wait();
    end
    tick_and_wait();
    reset_pulse(8);
    wait_ready();
    arm_sweep_watch();
    tick_and_wait();
    tick_and_wait();
  endtask

  // Reset in mid-traffic with a write and linked commands in flight, in a
  // different beat of the write each round, then in each cycle of lone events
  // passing the four bank pipelines. A tick during initialisation must still start
  // a sweep, which moves the sweep number. Counters and limit words read zero after
  // each reset. Then resets in and between sweeps.
  task automatic run_reset();
    int periodic;
    periodic = 900;
    power_on();
    route_links = 1'b1;
    for (int round = 0; round < 20; round++) begin
      limit_write(3, 1'b0, limit_word(ON_EVTTH | ON_LINK, '0, '0, '0, '0, 16'd1, 13'd700));
      limit_write(6, 1'b0, limit_word(ON_EVTTH, '0, '0, '0, '0, 16'd9, '0));
      for (int i = 0; i < 300; i++) push_event(i % 64, i[0], 32'(100 + i), i % 4 == 0);
      for (int i = 0; i < 6; i++) link_in_queue.push_back(520 + i);
      if (round < 8) begin
        wait_cycles(30 + 13 * round);
        start_write(3 + 4 * (round % 3), 1'b1, '0, '0, '0, '0);
        wait_cycles(round);
      end else begin
        wait_quiet();
        for (int bank = 0; bank < 4; bank++) push_event(40 + bank, bank[0], 32'(round * 100 + bank + 1), bank % 2 == 0);
        wait_cycles(round - 8);
      end
      @(clk_step);
      rst_n = 1'b0;
      repeat (8) @(clk_step);
      event_queue.delete();
      rst_n = 1'b1;
      wait_cycles(100);
      @(clk_step);
      tick_request += 1;
      wait_ready();
      wait_cycles(400);
      audit_range(0, 64);
      audit('{1020, 1021, 1022, 1023});
      limit_write(MARKER, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
      limit_write(periodic, 1'b0, limit_word(ON_PERIO, '0, '0, 16'd1, '0, '0, '0));
      for (int i = 0; i < 100; i++) push_event(i % 8, 1'b1, 32'(i));
      wait_quiet();
      tick_and_wait();
      wait_quiet();
    end
    route_links = 1'b0;
    reset_in_sweep();
  endtask

  // WRAP on active seconds (specification, Sweep walker). Row 255 of each bank
  // (rules 1020 to 1023, the last the marker) gets one event ahead of every sweep,
  // so each sweep adds one to their active seconds; the 32,768th sweep moves bit 15
  // and reports WRAP in every bank, and the two sweeps after it must not. No input
  // presets the count, so this run takes about 9.5 million cycles and stands
  // outside the main list of runs (sign-off's gate-level repeats).
  task automatic run_wrap();
    int sweeps;
    sweeps = 32770;
    power_on();
    for (int index = 0; index < sweeps; index++) begin
      for (int bank = 0; bank < 4; bank++) push_event(SLICE_RULES - 4 + bank, bank[0], 32'd1);
      wait_intake_empty(2000);
      @(clk_step);
      tick_request += 1;
      while (tick_request != 0) @(clk_step);
      wait_rule_reports(MARKER, 6000);
      if (index % 4096 == 4095)
        $display("wrap: %0d sweeps, WRAP reports from rules 1020 to 1023: %0d %0d %0d %0d", index + 1, wrap_reports[0],
                 wrap_reports[1], wrap_reports[2], wrap_reports[3]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (wrap_reports[bank] != 1)
        fail($sformatf("rule %0d reported WRAP %0d times in %0d active sweeps, expected once", SLICE_RULES - 4 + bank,
                       wrap_reports[bank], sweeps));
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    scoreboard = new(1'b1);
    if (!$value$plusargs("test=%s", test_name)) test_name = "hot";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle = 0;
    judging = 1'b0;
    in_reset = 1'b0;
    reset_fall = 0;
    reset_rise = 0;
    event_credits = EVENT_CREDITS;
    link_credits = LINK_CREDITS;
    alternate_bus = 1'b0;
    events_sent = 0;
    window_start = '1;
    window_end = '1;
    window_count = 0;
    notices_out = 0;
    links_out = 0;
    reports_out = 0;
    hold_notice_credit = 1'b0;
    hold_link_credit = 1'b0;
    hold_report_credit = 1'b0;
    credit_delay = 0;
    route_links = 1'b0;
    write_pending = 1'b0;
    write_rule = 0;
    write_clear = 1'b0;
    write_limit = '0;
    write_volume_base = '0;
    write_seconds_base = '0;
    write_packets_base = '0;
    write_gap_beat = 0;
    write_gap_cycles = 0;
    write_last_beat = 0;
    write_done_cycle = 0;
    beat0_held = 1'b0;
    wrap_reports = '{0, 0, 0, 0};
    link_sent_cycle = 0;
    tick_request = 0;
    ticks_lost = 0;
    sweep_number = 0;
    for (int i = 0; i < SLICE_RULES; i++) begin
      report_cycle[i] = 0;
      sent_cycle[i] = 0;
      sent_bus_b[i] = 1'b0;
      latency_watch[i] = 1'b0;
    end
    worst_latency = '{0, 0};
    latency_samples = '{0, 0};
    for (int stream = 0; stream < 3; stream++) begin
      turns[stream] = 0;
      fair_watch[stream] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        served[stream][bank] = 0;
        backlog[stream][bank] = 0;
        last_turn[stream][bank] = -1;
      end
    end
    rst_n = 1'b0;
    tick = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    qh_credit = 1'b0;
    lko_credit = 1'b0;
    rpt_credit = 1'b0;
    eva_valid = 1'b0;
    evb_valid = 1'b0;
    eva_data = '0;
    evb_data = '0;
    lki_valid = 1'b0;
    lki_data = '0;
    lw_valid = 1'b0;
    lw_data = '0;

    case (test_name)
      "hot": run_hot();
      "writes": run_writes();
      "sweep": run_sweep();
      "link": run_link();
      "credits": run_credits();
      "reset": run_reset();
      "merge": run_merge();
      "evict": run_evict();
      "wrap": run_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    hold_notice_credit = 1'b0;
    hold_link_credit = 1'b0;
    hold_report_credit = 1'b0;
    wait_quiet(40000, 300);
    scoreboard.final_check();
    summary();
    if (scoreboard.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in test %s", scoreboard.errors, test_name);
    $finish;
  end

endmodule
