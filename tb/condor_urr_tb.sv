`timescale 1ns/1ps
// Self-checking testbench of condor_urr against the reference model
module condor_urr_tb;
  import urr_ref_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         ev0_valid;
  logic         ev0_ready;
  logic [63:0]  ev0_data;
  logic         ev1_valid;
  logic         ev1_ready;
  logic [63:0]  ev1_data;
  logic         qh_valid;
  logic [14:0]  qh_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic         rpt_last;
  logic [127:0] rpt_data;
  logic         tb_tick;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  condor_urr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev0_valid (ev0_valid),
    .ev0_ready (ev0_ready),
    .ev0_data  (ev0_data),
    .ev1_valid (ev1_valid),
    .ev1_ready (ev1_ready),
    .ev1_data  (ev1_data),
    .qh_valid  (qh_valid),
    .qh_data   (qh_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .tb_tick   (tb_tick),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // register addresses
  localparam bit [3:0] ADDR_LIMIT0  = 4'd0;
  localparam bit [3:0] ADDR_BASE0   = 4'd4;
  localparam bit [3:0] ADDR_BASE1   = 4'd5;
  localparam bit [3:0] ADDR_COMMAND = 4'd6;
  localparam bit [3:0] ADDR_STATUS  = 4'd7;
  localparam bit [3:0] ADDR_SECONDS = 4'd8;

  localparam int INIT_CYCLES = 256;
  localparam int MARKER = 8191;

  // core domain phases as the bench sees them
  localparam int PHASE_RUN = 0;
  localparam int PHASE_FALLING = 1;
  localparam int PHASE_RESET = 2;
  localparam int PHASE_INIT = 3;

  // how a command enters the model
  localparam int MODEL_FIXED = 0;
  localparam int MODEL_MAYBE = 1;
  localparam int MODEL_NONE = 2;

  // command results
  localparam int COMMAND_DONE = 0;
  localparam int COMMAND_ABORTED = 1;
  localparam int COMMAND_CUT = 2;
  localparam int COMMAND_STUCK = 3;

  typedef struct packed {
    bit [12:0] rule;
    bit        downlink;
    bit [31:0] bytes;
  } event_item_t;

  string test_name;
  int unsigned seed;
  real clk_period_ns;
  real reg_phase_ns;
  real watchdog_ns;

  urr_scoreboard scoreboard;
  event clk_step;
  event reg_step;
  longint unsigned cycle;
  longint unsigned reg_cycle;

  int core_phase;
  bit judging;
  bit core_reset_last;
  longint unsigned core_fall;
  longint unsigned core_rise;

  bit reg_judging;
  bit reg_reset_last;
  longint unsigned reg_fall;
  longint unsigned reg_rise;
  bit [31:0] staged [6];

  event_item_t event_queue [2][$];
  bit event_junk;
  longint unsigned events_accepted [2];
  longint unsigned window_start;
  longint unsigned window_end;
  longint unsigned window_count;
  longint unsigned accept_edge [RULES];
  longint unsigned rule_volume_sent [RULES];
  bit latency_watch [RULES];
  int worst_latency;
  int latency_samples;

  int ready_percent;
  bit ready_hold;
  bit beat0_held;
  logic [127:0] beat0;
  bit stalled;
  logic [128:0] stalled_beat;
  longint unsigned report_cycle [RULES];
  longint unsigned clear_volume [RULES];
  longint unsigned reports_seen;
  longint unsigned notices_seen;

  int tick_request;
  bit sweep_trace;
  int unsigned ticks_driven;
  int unsigned sweep_number;

  real last_ack_ns;
  longint unsigned acked_cycle;
  bit go_requested;
  bit go_acknowledged;
  longint unsigned go_request_cycle;
  int worst_reset_ack;
  real go_ack_ns;
  real last_done_ns;
  bit [31:0] last_status;
  longint unsigned ack_clk_cycle;
  longint unsigned go_ack_cycle;

  function automatic int rule_of(int slice, int row, int bank);
    return (slice << 10) | (row << 2) | bank;
  endfunction

  function automatic void fail(string text);
    scoreboard.fail(text);
  endfunction

  function automatic void summary();
    $display("%s: %0d events, %0d reports and %0d notices checked, %0d sweeps, %0d cycles", test_name,
             events_accepted[0] + events_accepted[1], scoreboard.reports_matched, scoreboard.notices_matched, sweep_number, cycle);
  endfunction

  // a time-out ends the run at once, so a broken design does not run into the watchdog
  function automatic void stop_run(string text);
    scoreboard.fail(text);
    summary();
    $display("BENCH FAIL %0d mismatches in test %s", scoreboard.errors, test_name);
    $finish;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    // the seed picks where the reg_clk edges fall within the clk cycle
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    case (seed % 4)
      1: reg_phase_ns = 1.08;
      2: reg_phase_ns = 0.47;
      3: reg_phase_ns = 0.03;
      default: reg_phase_ns = 0.79;
    endcase
    reg_clk = 1'b0;
    #(reg_phase_ns);
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // core-domain bench step, every falling edge of clk
  function automatic void reset_bench_state();
    scoreboard.reset();
    ticks_driven = 0;
    sweep_number = 0;
    tick_request = 0;
    beat0_held = 1'b0;
    stalled = 1'b0;
    for (int i = 0; i < RULES; i++) begin
      latency_watch[i] = 1'b0;
      rule_volume_sent[i] = 0;
      clear_volume[i] = 0;
    end
  endfunction

  function automatic void track_core_reset();
    if (!rst_n && core_reset_last) begin
      core_fall = cycle;
      core_phase = PHASE_FALLING;
    end
    if (core_phase == PHASE_FALLING && !rst_n && cycle >= core_fall + 5) begin
      core_phase = PHASE_RESET;
      judging = 1'b1;
      reset_bench_state();
    end
    if (rst_n && !core_reset_last) begin
      core_rise = cycle;
      if (core_phase == PHASE_FALLING) fail("core reset shorter than the bench allows");
      core_phase = PHASE_INIT;
    end
    if (core_phase == PHASE_INIT && cycle >= core_rise + INIT_CYCLES) core_phase = PHASE_RUN;
    core_reset_last = rst_n;
  endfunction

  function automatic void take_beat();
    int rule;
    bit [8:0] reasons;
    if (!beat0_held) begin
      if (rpt_last) begin
        fail("report beat with rpt_last high where beat 0 was due");
        return;
      end
      if (rpt_data[15:13] != 0 || rpt_data[31:25] != 0 || rpt_data[127:48] != 0)
        fail($sformatf("report beat 0 has reserved bits set: %h", rpt_data));
      beat0 = rpt_data;
      beat0_held = 1'b1;
      return;
    end
    if (!rpt_last) begin
      fail($sformatf("report beat 0 of rule %0d where beat 1 of rule %0d was due", rpt_data[12:0], beat0[12:0]));
      beat0 = rpt_data;
      return;
    end
    beat0_held = 1'b0;
    rule = beat0[12:0];
    reasons = beat0[24:16];
    scoreboard.report_in(rule, reasons, beat0[47:32], rpt_data, ticks_driven, cycle);
    report_cycle[rule] = cycle;
    reports_seen++;
    if (reasons[REASON_CLEAR]) clear_volume[rule] += rpt_data[43:0] + rpt_data[87:44];
  endfunction

  function automatic void sink_reports();
    bit ready_now;
    if (judging) ready_now = !ready_hold && ($urandom_range(99) < ready_percent);
    else ready_now = $urandom_range(1);
    rpt_ready = ready_now;
    if (!judging || !(core_phase == PHASE_RUN || core_phase == PHASE_FALLING)) begin
      stalled = 1'b0;
      return;
    end
    if (stalled && core_phase == PHASE_RUN) begin
      if (!rpt_valid || {rpt_last, rpt_data} != stalled_beat)
        fail("report beat dropped or changed before it was taken");
    end
    stalled = rpt_valid && !ready_now;
    stalled_beat = {rpt_last, rpt_data};
    if (rpt_valid && ready_now) take_beat();
  endfunction

  function automatic void watch_notices();
    int rule;
    int latency;
    if (!judging || !(core_phase == PHASE_RUN || core_phase == PHASE_FALLING)) return;
    if (!qh_valid) return;
    rule = qh_data[12:0];
    scoreboard.notice_in(rule, qh_data[14:13]);
    notices_seen++;
    // counted as the bound is defined (specification, Latency and throughput):
    // clk edges from the edge that takes the event to the edge that drives qh_valid
    if (latency_watch[rule]) begin
      latency = int'(cycle - accept_edge[rule]);
      latency_watch[rule] = 1'b0;
      latency_samples++;
      if (latency > worst_latency) worst_latency = latency;
    end
  endfunction

  function automatic void check_quiet_outputs();
    if (!judging || !(core_phase == PHASE_RESET || core_phase == PHASE_INIT)) return;
    if (ev0_ready || ev1_ready) fail("evN_ready high during core reset or initialisation");
    if (rpt_valid) fail("rpt_valid high during core reset or initialisation");
    if (qh_valid) fail("qh_valid high during core reset or initialisation");
  endfunction

  function automatic void accept(int port, event_item_t item);
    scoreboard.event_in(item.rule, item.downlink, item.bytes, ticks_driven, cycle + 1);
    events_accepted[port]++;
    if (cycle + 1 >= window_start && cycle + 1 < window_end) window_count++;
    accept_edge[item.rule] = cycle + 1;
    rule_volume_sent[item.rule] += item.bytes;
  endfunction

  function automatic void drive_events();
    for (int port = 0; port < 2; port++) begin
      logic ready;
      logic valid;
      logic [63:0] data;
      event_item_t item;
      ready = port ? ev1_ready : ev0_ready;
      valid = 1'b0;
      data = {$urandom, $urandom};
      if (!judging) begin
        valid = $urandom_range(1);
      end else if (event_queue[port].size() != 0) begin
        item = event_queue[port][0];
        valid = 1'b1;
        data = {item.bytes, 18'($urandom), item.downlink, item.rule};
        if (ready) begin
          accept(port, item);
          void'(event_queue[port].pop_front());
        end
      end else if (event_junk && !ready) begin
        valid = $urandom_range(1);
      end
      if (port == 0) begin
        ev0_valid = valid;
        ev0_data = data;
      end else begin
        ev1_valid = valid;
        ev1_data = data;
      end
    end
  endfunction

  function automatic void drive_tick();
    if (!judging) begin
      tb_tick = $urandom_range(1);
      return;
    end
    tb_tick = 1'b0;
    if (tick_request > 0 && core_phase == PHASE_RUN) begin
      tb_tick = 1'b1;
      tick_request--;
      ticks_driven++;
      scoreboard.sweep(0, RULES, sweep_number, ticks_driven, cycle + 1);
      sweep_number++;
    end
  endfunction

  always @(negedge clk) begin
    track_core_reset();
    sink_reports();
    watch_notices();
    check_quiet_outputs();
    drive_events();
    drive_tick();
    if (scoreboard.errors >= 20) stop_run("too many mismatches");
    ->clk_step;
  end

  // register-domain bench step, every falling edge of reg_clk
  always @(negedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n && reg_reset_last) reg_fall = reg_cycle;
    if (reg_rst_n && !reg_reset_last) reg_rise = reg_cycle;
    reg_reset_last = reg_rst_n;
    if (!reg_rst_n && reg_cycle >= reg_fall + 3) reg_judging = 1'b1;
    if (reg_judging) begin
      if (!reg_rst_n && reg_cycle >= reg_fall + 3 && reg_ack) fail("reg_ack high during reg_rst_n");
      if (!reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end
    ->reg_step;
  end

  // watchdog
  initial begin
    watchdog_ns = 400000.0;
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog: test %s still running at %0t", test_name, $time);
        $finish;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(clk_step);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(reg_step);
  endtask

  // Four-phase access. With at_once set, the request rises in the current reg_clk
  // step instead of the next. A register reset ends the access without a result.
  task automatic reg_access(input bit write, input bit [3:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done, input int limit_cycles,
                            input bit at_once = 1'b0);
    int waited;
    done = 1'b0;
    read_data = '0;
    if (!at_once) @(reg_step);
    if (!reg_rst_n) return;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    if (write && address == ADDR_COMMAND && data[31]) begin
      go_requested = 1'b1;
      go_request_cycle = reg_cycle;
    end
    waited = 0;
    forever begin
      @(reg_step);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) break;
      waited++;
      if (waited > limit_cycles) begin
        stop_run($sformatf("register access to address %0d not acknowledged in %0d reg_clk cycles", address, limit_cycles));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    last_ack_ns = $realtime;
    acked_cycle = reg_cycle;
    ack_clk_cycle = cycle;
    if (write && address == ADDR_COMMAND && data[31]) go_acknowledged = 1'b1;
    reg_req = 1'b0;
    reg_we = $urandom_range(1);
    reg_addr = $urandom_range(15);
    reg_wdata = $urandom;
    waited = 0;
    forever begin
      @(reg_step);
      if (!reg_rst_n) return;
      if (!reg_ack) break;
      waited++;
      if (waited > 16) begin
        stop_run($sformatf("reg_ack for address %0d did not fall after reg_req fell", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_write(bit [3:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, ignored, done, 400);
    if (!done) fail($sformatf("register write to address %0d did not complete", address));
  endtask

  task automatic reg_read(bit [3:0] address, output bit [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done, 400);
    if (!done) fail($sformatf("register read of address %0d did not complete", address));
  endtask

  task automatic stage(int index, bit [31:0] value);
    if (staged[index] == value) return;
    reg_write(4'(index), value);
    staged[index] = value;
  endtask

  // Stage the limit word and bases, write COMMAND with go and wait for busy to
  // fall. The model takes the write at the acknowledge, so the rule must be
  // quiet around it unless it is floating.
  task automatic command(input int rule, input bit clear, input bit [127:0] limit, input bit [29:0] volume_base,
                         input bit [15:0] seconds_base, input bit [15:0] packets_base, input int model_mode,
                         output int result, input real limit_ns = 40000.0, input bit go_at_once = 1'b0);
    bit [31:0] data;
    bit done;
    real started;
    // cleared before staging, so a reset forked beside this command never sees the last go
    go_requested = 1'b0;
    go_acknowledged = 1'b0;
    for (int i = 0; i < 4; i++) stage(i, limit[32*i +: 32]);
    stage(4, {2'b00, volume_base});
    stage(5, {packets_base, seconds_base});
    if (model_mode == MODEL_MAYBE)
      scoreboard.maybe_write(rule, clear, limit, volume_base, seconds_base, packets_base, ticks_driven, cycle);
    go_requested = 1'b0;
    go_acknowledged = 1'b0;
    reg_access(1'b1, ADDR_COMMAND, {1'b1, 17'd0, clear, 13'(rule)}, data, done, 20000, go_at_once);
    if (!done) begin
      result = COMMAND_CUT;
      return;
    end
    go_ack_ns = last_ack_ns;
    go_ack_cycle = ack_clk_cycle;
    if (model_mode == MODEL_FIXED)
      scoreboard.write(rule, clear, limit, volume_base, seconds_base, packets_base, ticks_driven, cycle);
    started = go_ack_ns;
    forever begin
      reg_access(1'b0, ADDR_STATUS, '0, data, done, 400);
      if (!done) begin
        result = COMMAND_CUT;
        return;
      end
      last_status = data;
      if (!data[0]) break;
      if ($realtime - started > limit_ns) begin
        stop_run($sformatf("command to rule %0d still busy after %0.0f ns", rule, limit_ns));
        result = COMMAND_STUCK;
        return;
      end
    end
    last_done_ns = $realtime;
    last_ack_ns = go_ack_ns;
    result = data[2] ? COMMAND_ABORTED : COMMAND_DONE;
  endtask

  task automatic command_ok(int rule, bit clear, bit [127:0] limit, bit [29:0] volume_base = '0,
                            bit [15:0] seconds_base = '0, bit [15:0] packets_base = '0);
    int result;
    command(rule, clear, limit, volume_base, seconds_base, packets_base, MODEL_FIXED, result);
    if (result != COMMAND_DONE)
      fail($sformatf("command to rule %0d ended with result %0d, status %h", rule, result, last_status));
  endtask

  task automatic push_event(int port, int rule, bit downlink, bit [31:0] bytes);
    event_item_t item;
    item.rule = 13'(rule);
    item.downlink = downlink;
    item.bytes = bytes;
    event_queue[port].push_back(item);
  endtask

  task automatic push_event_front(int port, int rule, bit downlink, bit [31:0] bytes);
    event_item_t item;
    item.rule = 13'(rule);
    item.downlink = downlink;
    item.bytes = bytes;
    event_queue[port].push_front(item);
  endtask

  task automatic wait_events_sent(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (event_queue[0].size() != 0 || event_queue[1].size() != 0) begin
      @(clk_step);
      waited++;
      if (waited > limit_cycles) begin
        stop_run($sformatf("events not taken in %0d cycles (%0d and %0d waiting)", limit_cycles,
                           event_queue[0].size(), event_queue[1].size()));
        event_queue[0].delete();
        event_queue[1].delete();
        return;
      end
    end
  endtask

  // wait for every expected report and notice, then watch for strays
  task automatic wait_quiet(int limit_cycles = 20000, int settle = 200);
    int waited;
    wait_events_sent(limit_cycles);
    waited = 0;
    while (scoreboard.outstanding() != 0 || beat0_held) begin
      @(clk_step);
      waited++;
      if (waited > limit_cycles) begin
        stop_run($sformatf("%0d expected reports or notices not seen in %0d cycles", scoreboard.outstanding(), limit_cycles));
        return;
      end
    end
    wait_cycles(settle);
  endtask

  task automatic wait_rule_reports(int rule, int limit_cycles);
    int waited;
    waited = 0;
    while (scoreboard.outstanding_reports(rule) != 0) begin
      @(clk_step);
      waited++;
      if (waited > limit_cycles) begin
        stop_run($sformatf("rule %0d: reports not seen in %0d cycles", rule, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_core_ready(int limit_cycles = 2000);
    int waited;
    waited = 0;
    while (!(core_phase == PHASE_RUN && ev0_ready && ev1_ready)) begin
      @(clk_step);
      waited++;
      if (waited > limit_cycles) begin
        stop_run("event ports not ready after reset");
        return;
      end
    end
  endtask

  task automatic tick(int count = 1);
    @(clk_step);
    tick_request += count;
    while (tick_request != 0) @(clk_step);
  endtask

  // A marker rule with PERIO every sweep, in row 255 of the busiest bank, shows when
  // the sweeps have passed. The other banks are taken to finish within the margin.
  task automatic tick_and_wait(int marker, int count = 1, int margin = 64);
    longint unsigned started;
    tick(count);
    started = cycle;
    wait_rule_reports(marker, 4400 * count + 4000);
    if (sweep_trace) $display("sweep: %0d sweeps passed the marker %0d cycles after the tick", count, cycle - started);
    wait_cycles(margin);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(clk_step);
    rst_n = 1'b0;
    repeat (cycles) @(clk_step);
    rst_n = 1'b1;
  endtask

  // asserted in the current reg_clk step, released after the given number of steps
  task automatic reg_reset_pulse(int cycles);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    for (int i = 0; i < 6; i++) staged[i] = '0;
    repeat (cycles) @(reg_step);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_on();
    fork
      begin
        wait_cycles(20);
        rst_n = 1'b1;
      end
      begin
        wait_reg_cycles(6);
        reg_rst_n = 1'b1;
      end
    join
    wait_core_ready();
  endtask

  // SECONDS follows the ticks, after its synchronizer
  task automatic check_seconds();
    bit [31:0] data;
    wait_reg_cycles(6);
    reg_read(ADDR_SECONDS, data);
    if (data != {16'd0, 16'(ticks_driven)}) fail($sformatf("SECONDS reads %0d after %0d ticks", data, ticks_driven));
  endtask

  task automatic print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Rules of every slice and bank for the random rounds: six pool rows per bank
  // take events, four sink rows take only linked commands and commands. Sink 0 takes
  // the commands sent during sweeps and is never a link target, since the order of
  // its CLEAR against a LINKD raised by the same sweep would be free.
  localparam int POOL_ROWS = 6;
  localparam int SINK_ROWS = 4;

  function automatic int pool_rule(int pair, int index);
    return rule_of(pair / 4, 60 + 11 * index, pair % 4);
  endfunction

  function automatic int sink_rule(int pair, int index);
    return rule_of(pair / 4, 200 + 3 * index, pair % 4);
  endfunction

  // a position near a count: equal, just ahead, just behind or within the spread
  function automatic bit [29:0] near_kilobytes(bit [29:0] now, int spread);
    case ($urandom_range(5))
      0: return now;
      1: return now + 30'd1;
      2: return now - 30'($urandom_range(1, 3));
      default: return now + 30'($urandom_range(0, spread));
    endcase
  endfunction

  function automatic bit [15:0] near_count(bit [15:0] now, int spread);
    case ($urandom_range(5))
      0: return now;
      1: return now + 16'd1;
      2: return now - 16'($urandom_range(1, 3));
      default: return now + 16'($urandom_range(0, spread));
    endcase
  endfunction

  function automatic bit [31:0] random_length(bit big);
    int pick;
    pick = $urandom_range(99);
    if (pick < 40) return 32'($urandom_range(64, 1500));
    if (pick < (big ? 60 : 95)) return 32'($urandom_range(100000, 3000000));
    return {8'($urandom_range(1, 255)), 24'($urandom)};
  endfunction

  // A command with random enables and positions close to the rule's counts, with
  // bases up to date or a little behind. With equal set, every position and base
  // equals its count, so nothing fires at the write nor on a sweep of an idle rule.
  task automatic arm_random(int rule, int spread_kb, bit [6:0] allowed, bit equal = 1'b0, bit [6:0] must = '0);
    bit [127:0] word;
    bit [39:0] total;
    bit [29:0] kilobytes;
    bit [15:0] packets;
    bit [15:0] seconds;
    bit [6:0] enables;
    bit [15:0] time_field;
    bit [29:0] volume_base;
    bit [15:0] seconds_base;
    bit [15:0] packets_base;
    bit clear;
    word = scoreboard.model.counter[rule];
    total = total_volume(word);
    kilobytes = total[39:10];
    packets = word[103:88];
    seconds = word[126:111];
    enables = (7'($urandom) & allowed) | must;
    time_field = enables[ENABLE_PERIO] ? {12'($urandom), 4'($urandom_range(2))} : near_count(seconds, 2);
    clear = $urandom_range(4) == 0;
    volume_base = ($urandom_range(1) == 0) ? kilobytes : kilobytes - 30'($urandom_range(spread_kb));
    seconds_base = ($urandom_range(1) == 0) ? seconds : seconds - 16'($urandom_range(2));
    packets_base = ($urandom_range(1) == 0) ? packets : packets - 16'($urandom_range(6));
    if (equal) begin
      command_ok(rule, 1'b0, limit_word(ON_VOLTH | ON_VOLQU | ON_TIMTH | ON_TIMQU | ON_EVTTH, kilobytes, kilobytes, seconds,
                                        seconds, packets, '0), kilobytes, seconds, packets);
      return;
    end
    command_ok(rule, clear, limit_word(enables, near_kilobytes(kilobytes, spread_kb), near_kilobytes(kilobytes, spread_kb),
                                       time_field, near_count(seconds, 2), near_count(packets, 8),
                                       13'(sink_rule($urandom_range(31), $urandom_range(1, SINK_ROWS - 1)))),
               volume_base, seconds_base, packets_base);
  endtask

  // Random rounds over every slice and bank: commands, then bursts of events on one
  // slice at a time over both ports, then optionally a sweep with commands to sink
  // rules while it runs. Each pool rule takes events from one port only, since the
  // order of events between the ports is free.
  task automatic run_random_rounds(int rounds, int commands, int events, int spread_kb, bit big, bit sweeps);
    // row 255 of every bank reports on every sweep, so the sweep is over once all have
    if (sweeps) begin
      for (int pair = 0; pair < 32; pair++)
        command_ok(rule_of(pair / 4, 255, pair % 4), 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
    end
    // with sweeps, every pool rule is armed first, most of them with PERIO, so each
    // sweep reads their counters out
    if (sweeps) begin
      for (int pair = 0; pair < 32; pair++) begin
        arm_random(pool_rule(pair, 0), spread_kb, 7'h7F, 1'b1);
        for (int index = 1; index < POOL_ROWS; index++)
          arm_random(pool_rule(pair, index), spread_kb, 7'h7F, 1'b0, ($urandom_range(3) == 0) ? 7'h00 : ON_PERIO);
      end
    end
    for (int round = 0; round < rounds; round++) begin
      int sent;
      for (int k = 0; k < commands; k++) begin
        int pair;
        pair = (round == 0 && k < 32) ? k : $urandom_range(31);
        arm_random(pool_rule(pair, $urandom_range(POOL_ROWS - 1)), spread_kb, 7'h7F, k < 32 && round == 1);
      end
      wait_quiet(40000);

      // every pool row of one bank in turn at two events a cycle, for each bank
      for (int pair = 0; pair < 32; pair++)
        for (int i = 0; i < 24; i++)
          push_event(i % 2, pool_rule(pair, (i % 2 == 0) ? (i / 2) % 3 * 2 : ((i / 2 + pair) % 3) * 2 + 1), i[2],
                     random_length(big));
      wait_quiet(40000);

      sent = 0;
      while (sent < events) begin
        int pair;
        int count;
        pair = $urandom_range(31);
        count = $urandom_range(1, 10);
        for (int k = 0; k < count; k++) begin
          int index;
          index = $urandom_range(POOL_ROWS - 1);
          push_event(index % 2, pool_rule(pair, index), $urandom_range(1), random_length(big));
        end
        sent += count;
        if ($urandom_range(3) == 0) wait_events_sent();
      end
      wait_quiet(40000);

      if (sweeps) begin
        fork
          tick_and_wait(MARKER, $urandom_range(1, 2));
          for (int k = 0; k < 3; k++) begin
            int pair;
            pair = $urandom_range(31);
            command_ok(sink_rule(pair, 0), 1'b1, limit_word(ON_LINK, '0, '0, '0, '0, '0, 13'(sink_rule($urandom_range(31), 1))));
          end
        join
        wait_quiet(40000);
      end
    end
  endtask

  // Sustained spread traffic: port 0 to the even slices, port 1 to the odd ones,
  // every bank, with armed rules reporting along the way.
  task automatic run_workload();
    int armed [16];
    int target;
    bit [6:0] enables;
    int rule;
    int slice;
    power_on();

    for (int i = 0; i < 16; i++) begin
      armed[i] = rule_of(i % 8, 3 + i, i % 4);
      target = rule_of((i + 3) % 8, 200 + i, (i + 1) % 4);
      enables = ON_VOLTH | ON_VOLQU | ON_EVTTH | ((i % 2) ? ON_LINK : 7'd0);
      command_ok(armed[i], 1'b0, limit_word(enables, 30'(24 + i), 30'(60 + 2 * i), 16'd0, 16'd0, 16'(40 + i), 13'(target)));
    end

    for (int k = 0; k < 5000; k++) begin
      for (int port = 0; port < 2; port++) begin
        slice = 2 * (k % 4) + port;
        if ($urandom_range(3) == 0) rule = armed[slice + 8 * $urandom_range(1)];
        else rule = rule_of(slice, $urandom_range(63), $urandom_range(3));
        push_event(port, rule, $urandom_range(1), 32'(64 + $urandom_range(1436)));
      end
    end
    window_start = cycle + 400;
    window_end = window_start + 1000;
    window_count = 0;
    while (cycle < window_end + 2) @(clk_step);
    print_figure("spread_events_per_kcycle", window_count);

    wait_quiet(40000);
    command_ok(armed[0], 1'b1, '0);
    command_ok(armed[13], 1'b1, '0);
    command_ok(rule_of(2, 7, 1), 1'b1, '0);
    command_ok(rule_of(7, 60, 3), 1'b1, '0);
    wait_quiet();

    run_random_rounds(3, 48, 800, 3000, 1'b0, 1'b0);
  endtask

  // One hot rule on both ports, with a limit write and a linked command into its
  // bank, for a hot rule in each slice. The intake head goes first, so the write and
  // the linked command wait out their 16 cycles of aging. Two linked commands meet in
  // the hot bank's queue. Then sweeps under hot rules in two slices at a time.
  task automatic run_hot();
    power_on();

    for (int slice = 0; slice < 8; slice++) begin
      int k;
      int bank;
      int hot;
      int source;
      int target;
      int idle_source;
      int idle_target;
      int first_sender;
      int second_sender;
      int first_receiver;
      int second_receiver;
      longint idle_write;
      longint hot_write;
      longint idle_link;
      longint hot_link;
      longint unsigned accepted;
      k = (slice + 3) % 8;
      bank = (k + 2) % 4;
      hot = rule_of(k, 17, bank);
      source = rule_of(k, 30, bank);
      target = rule_of(k, 31, bank);
      idle_source = rule_of(k, 40, bank);
      idle_target = rule_of(k, 41, bank);
      first_sender = rule_of((k + 1) % 8, 50, 0);
      second_sender = rule_of((k + 2) % 8, 50, 1);
      first_receiver = rule_of(k, 60, bank);
      second_receiver = rule_of(k, 61, bank);

      command_ok(hot, 1'b0, limit_word(ON_VOLTH | ON_VOLQU | ON_EVTTH, 30'd250, 30'd350, 16'd0, 16'd0, 16'd300, 13'd0));
      command_ok(first_sender, 1'b0, limit_word(ON_EVTTH | ON_LINK, '0, '0, '0, '0, 16'd1, 13'(first_receiver)));
      command_ok(second_sender, 1'b0, limit_word(ON_EVTTH | ON_LINK, '0, '0, '0, '0, 16'd1, 13'(second_receiver)));
      for (int i = 0; i < 3; i++) begin
        push_event(0, source, 1'b0, 32'(300 + i));
        push_event(1, idle_source, 1'b1, 32'(700 + i));
      end
      wait_quiet();

      command_ok(idle_source, 1'b1, limit_word(ON_LINK, '0, '0, '0, '0, '0, 13'(idle_target)));
      wait_rule_reports(idle_target, 2000);
      idle_write = longint'(report_cycle[idle_source] - go_ack_cycle);
      idle_link = longint'(report_cycle[idle_target] - report_cycle[idle_source]);
      wait_quiet();

      // identical events on both ports, so their order between the ports is free
      for (int i = 0; i < 1500; i++) begin
        push_event(0, hot, 1'b0, 32'd1000);
        push_event(1, hot, 1'b0, 32'd1000);
      end
      // the window opens after the hot rule's positions have fired
      window_start = cycle + 500;
      window_end = window_start + (slice == 0 ? 1000 : 300);
      window_count = 0;
      while (cycle < window_end + 2) @(clk_step);
      if (slice == 0) print_figure("hot_events_per_kcycle", window_count);
      if (window_count < (slice == 0 ? 990 : 297))
        fail($sformatf("hot rule %0d took %0d events in %0d cycles", hot, window_count, window_end - window_start));

      command_ok(source, 1'b1, limit_word(ON_LINK, '0, '0, '0, '0, '0, 13'(target)));
      wait_rule_reports(target, 4000);
      hot_write = longint'(report_cycle[source] - go_ack_cycle);
      hot_link = longint'(report_cycle[target] - report_cycle[source]);

      // two linked commands for the hot bank, the second queued behind the first
      accepted = events_accepted[1] + 2;
      push_event_front(1, second_sender, 1'b0, 32'd64);
      push_event_front(1, first_sender, 1'b0, 32'd64);
      while (events_accepted[1] < accepted) @(clk_step);
      wait_rule_reports(first_receiver, 4000);
      wait_rule_reports(second_receiver, 4000);
      if (event_queue[0].size() == 0 || event_queue[1].size() == 0)
        fail("hot traffic ended before the limit write and linked commands were done");
      $display("hot: rule %0d, limit write %0d cycles from go to report idle, %0d hot; linked report %0d cycles idle, %0d hot",
               hot, idle_write, hot_write, idle_link, hot_link);
      // 16 cycles of aging, and a cycle either way for the synchronizer of the request
      if (hot_write < idle_write + 15 || hot_write > idle_write + 17 + 2)
        fail($sformatf("limit write under the hot rule %0d took %0d cycles against %0d idle", hot, hot_write, idle_write));
      if (hot_link < idle_link + 16 || hot_link > idle_link + 17 + 4)
        fail($sformatf("linked command under the hot rule %0d took %0d cycles against %0d idle", hot, hot_link, idle_link));
      event_queue[0].delete();
      event_queue[1].delete();
      wait_quiet(20000);
      command_ok(hot, 1'b1, '0);
    end

    // A sweep under a hot rule ends within 256 x 17 cycles in the hot bank, and no
    // sooner than 256 x 16, with a limit write and a linked command aged beside it.
    for (int pair = 0; pair < 4; pair++) begin
      int hot [2];
      int marker [2];
      int bank [2];
      int slices [2];
      longint unsigned started;
      longint unsigned passed [2];
      slices = '{pair, pair + 4};
      for (int i = 0; i < 2; i++) begin
        bank[i] = (pair + 2 * i) % 4;
        hot[i] = rule_of(slices[i], 17 + i, bank[i]);
        marker[i] = rule_of(slices[i], 255, bank[i]);
        command_ok(marker[i], 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
      end
      for (int i = 0; i < 4700; i++) begin
        push_event(0, hot[0], 1'b1, 32'd200);
        push_event(1, hot[1], 1'b0, 32'd300);
      end
      wait_cycles(200);
      tick();
      started = cycle;
      command_ok(rule_of(slices[0], 70, bank[0]), 1'b1, limit_word(ON_LINK, '0, '0, '0, '0, '0, 13'(rule_of(slices[1], 71, bank[1]))));
      passed = '{0, 0};
      while (passed[0] == 0 || passed[1] == 0) begin
        @(clk_step);
        for (int i = 0; i < 2; i++)
          if (passed[i] == 0 && scoreboard.outstanding_reports(marker[i]) == 0) passed[i] = cycle - started;
        if (cycle - started > 6000) begin
          fail("sweep under a hot rule did not pass row 255 of the hot bank in 6000 cycles");
          break;
        end
      end
      $display("hot: sweep passed row 255 of the hot banks %0d and %0d cycles after the tick", passed[0], passed[1]);
      for (int i = 0; i < 2; i++)
        if (passed[i] < 256 * 16 || passed[i] > 256 * 17 + 2 * 17 + 64)
          fail($sformatf("sweep passed row 255 of the hot bank of slice %0d %0d cycles after the tick", slices[i], passed[i]));
      if (event_queue[0].size() == 0 || event_queue[1].size() == 0) fail("hot traffic ended before the sweep was done");
      event_queue[0].delete();
      event_queue[1].delete();
      wait_quiet(20000);
    end
  endtask

  // Uncontended events that cross a volume quota, one at a time
  task automatic run_latency();
    int rules [16];
    power_on();
    for (int slice = 0; slice < 8; slice++) begin
      rules[2 * slice] = rule_of(slice, 5, slice % 4);
      rules[2 * slice + 1] = rule_of(slice, 9, (slice + 2) % 4);
    end
    foreach (rules[i]) command_ok(rules[i], 1'b0, limit_word(ON_VOLQU, '0, 30'd1, '0, '0, '0, '0));
    wait_quiet();

    worst_latency = 0;
    latency_samples = 0;
    foreach (rules[i]) begin
      wait_cycles(5 + $urandom_range(3));
      latency_watch[rules[i]] = 1'b1;
      push_event((i + i / 8) % 2, rules[i], 1'b1, 32'd2000);
      wait_quiet(2000, 20);
    end
    if (latency_samples != 16) fail($sformatf("%0d of 16 latency samples seen", latency_samples));
    print_figure("notice_latency_cycles", worst_latency);
  endtask

  task automatic sweep_phase_events(int rules [$], bit active [$]);
    int port;
    port = 0;
    foreach (rules[i]) begin
      if (active[i]) begin
        push_event(port, rules[i], port[0], 32'(100 + 10 * i));
        port = 1 - port;
      end
    end
    wait_quiet(2000, 30);
  endtask

  // Ticks far faster than a second: time positions, PERIO periods and active
  // seconds, then a hot rule under report backpressure while sweeps run.
  task automatic run_sweep();
    int timed_a;
    int timed_b;
    int link_target;
    int periodic [5];
    int exponent [5];
    int rules [$];
    bit active [$];
    int hot;
    int marker;
    int waited;
    timed_a = rule_of(1, 4, 0);
    timed_b = rule_of(6, 255, 3);
    link_target = rule_of(2, 8, 1);
    // one element at a time: Verilator 5.046 leaves all but the first element of an
    // assignment pattern of function calls at zero
    periodic[0] = rule_of(2, 0, 2);
    periodic[1] = rule_of(5, 77, 1);
    periodic[2] = rule_of(7, 128, 0);
    periodic[3] = rule_of(0, 200, 3);
    periodic[4] = rule_of(4, 255, 0);
    exponent = '{0, 1, 2, 3, 15};
    hot = rule_of(4, 10, 2);
    marker = rule_of(4, 255, 2);
    power_on();

    command_ok(timed_a, 1'b0, limit_word(ON_TIMTH | ON_TIMQU, '0, '0, 16'd2, 16'd4, '0, '0));
    command_ok(timed_b, 1'b0, limit_word(ON_TIMTH | ON_LINK, '0, '0, 16'd3, '0, '0, 13'(link_target)));
    command_ok(periodic[0], 1'b0, limit_word(ON_PERIO, '0, '0, 16'(exponent[0]), '0, '0, '0));
    command_ok(periodic[1], 1'b0, limit_word(ON_PERIO, '0, '0, 16'(exponent[1]), '0, '0, '0));
    command_ok(periodic[2], 1'b0, limit_word(ON_PERIO | ON_TIMQU, '0, '0, 16'(exponent[2]), 16'd3, '0, '0));
    command_ok(periodic[3], 1'b0, limit_word(ON_PERIO | ON_TIMTH, '0, '0, 16'(exponent[3]), '0, '0, '0));
    command_ok(periodic[4], 1'b0, limit_word(ON_PERIO, '0, '0, 16'(exponent[4]), '0, '0, '0));
    command_ok(marker, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
    for (int row = 11; row < 19; row++) command_ok(rule_of(4, row, 2), 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
    wait_quiet();

    // activity differs from second to second, and no event meets a sweep
    rules = '{timed_a, timed_b, periodic[1], periodic[2], periodic[3]};
    for (int phase = 0; phase < 10; phase++) begin
      int ticks;
      active = '{1'b1, phase % 2 == 0, phase == 1 || phase == 2 || phase == 5, 1'b1, 1'b1};
      sweep_phase_events(rules, active);
      ticks = (phase == 3) ? 3 : (phase == 6) ? 2 : 1;
      tick_and_wait(marker, ticks);
      wait_quiet(4000, 20);
    end

    // The hot rule stays active between all its sweep visits, so its active
    // seconds do not depend on where the visits fall among its events.
    ready_percent = 30;
    for (int i = 0; i < 64; i++) push_event(0, hot, 1'b1, 32'(40 + i));
    wait_cycles(200);
    for (int i = 0; i < 4; i++) begin
      tick();
      for (int j = 0; j < 500; j++) begin
        if (event_queue[0].size() < 16) push_event(0, hot, 1'b0, 32'(1 + $urandom_range(1500)));
        @(clk_step);
      end
    end
    waited = 0;
    while (scoreboard.outstanding_reports(marker) != 0 && waited < 40000) begin
      if (event_queue[0].size() < 16) push_event(0, hot, 1'b0, 32'(1 + $urandom_range(1500)));
      @(clk_step);
      waited++;
    end
    if (waited >= 40000) fail("sweeps did not pass the marker row under backpressure");
    for (int j = 0; j < 100; j++) begin
      if (event_queue[0].size() < 16) push_event(0, hot, 1'b0, 32'(1 + $urandom_range(1500)));
      @(clk_step);
    end
    ready_percent = 100;
    wait_quiet();
    command_ok(hot, 1'b1, '0);
    command_ok(timed_a, 1'b1, '0);
    command_ok(periodic[2], 1'b1, '0);
    command_ok(periodic[3], 1'b1, '0);
    wait_quiet();

    run_random_rounds(3, 40, 500, 2000, 1'b0, 1'b1);
    check_seconds();
  endtask

  // Linked commands: chains stop at LINKD, self links, bursts into one slice
  task automatic run_linked();
    int first;
    int first_target;
    int end_target;
    int self_rule;
    int quota;
    int quota_target;
    int burst_target;
    int cleared;
    int fired;
    int periodic;
    first = rule_of(0, 3, 1);
    first_target = rule_of(5, 7, 2);
    end_target = rule_of(2, 2, 2);
    self_rule = rule_of(3, 11, 3);
    quota = rule_of(7, 0, 0);
    quota_target = rule_of(7, 0, 1);
    burst_target = rule_of(4, 6, 0);
    cleared = rule_of(2, 60, 0);
    fired = rule_of(5, 61, 3);
    periodic = rule_of(1, 50, 1);
    power_on();

    command_ok(first, 1'b0, limit_word(ON_VOLTH | ON_LINK, 30'd2, '0, '0, '0, '0, 13'(first_target)));
    command_ok(first_target, 1'b0, limit_word(ON_LINK, '0, '0, '0, '0, '0, 13'(end_target)));
    command_ok(self_rule, 1'b0, limit_word(ON_VOLTH | ON_EVTTH | ON_LINK, 30'd1, '0, '0, '0, 16'd3, 13'(self_rule)));
    command_ok(quota, 1'b0, limit_word(ON_VOLQU | ON_LINK, '0, 30'd1, '0, '0, '0, 13'(quota_target)));
    for (int slice = 0; slice < 8; slice++) begin
      command_ok(rule_of(slice, 20, slice % 4), 1'b0,
                 limit_word(ON_EVTTH | ON_LINK, '0, '0, '0, '0, 16'd1, 13'(burst_target)));
      command_ok(rule_of(slice, 21, (slice + 1) % 4), 1'b0,
                 limit_word(ON_EVTTH | ON_LINK, '0, '0, '0, '0, 16'd1, 13'(rule_of(4, 30 + slice, 0))));
    end
    command_ok(periodic, 1'b0, limit_word(ON_PERIO | ON_LINK, '0, '0, '0, '0, '0, 13'(rule_of(6, 50, 3))));
    command_ok(MARKER, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));

    // a chain of two: the linked rule has LINK set but sends nothing
    for (int i = 0; i < 3; i++) push_event(0, first, 1'b0, 32'd1500);
    wait_quiet();
    push_event(1, first_target, 1'b1, 32'd99);
    wait_quiet();

    // self link, one event at a time
    for (int i = 0; i < 4; i++) begin
      push_event(i % 2, self_rule, 1'b0, 32'd1500);
      wait_quiet(2000, 40);
    end

    push_event(1, quota, 1'b1, 32'd2000);
    wait_quiet();

    // sixteen sources in eight slices fire in the same few cycles
    for (int slice = 0; slice < 8; slice++) begin
      push_event(slice % 2, rule_of(slice, 20, slice % 4), 1'b0, 32'(10 + slice));
      push_event(slice % 2, rule_of(slice, 21, (slice + 1) % 4), 1'b1, 32'(20 + slice));
    end
    wait_quiet();

    // a clear and a firing write both send a linked command
    push_event(0, cleared, 1'b0, 32'd777);
    for (int i = 0; i < 3; i++) push_event(1, fired, 1'b0, 32'd1500);
    wait_quiet();
    command_ok(cleared, 1'b1, limit_word(ON_LINK, '0, '0, '0, '0, '0, 13'(rule_of(0, 60, 0))));
    command_ok(fired, 1'b0, limit_word(ON_VOLTH | ON_LINK, 30'd2, '0, '0, '0, '0, 13'(rule_of(5, 62, 3))));
    wait_quiet();

    // PERIO with LINK on a sweep
    tick_and_wait(MARKER);
    wait_quiet();

    // Every bank of every slice sends three linked commands and three notices in one
    // burst, so the banks' queues and the crossbar's places fill up.
    for (int slice = 0; slice < 8; slice++)
      for (int bank = 0; bank < 4; bank++)
        for (int k = 0; k < 3; k++)
          command_ok(rule_of(slice, 90 + k, bank), 1'b0,
                     limit_word(ON_EVTTH | ON_VOLQU | ON_LINK, '0, 30'd1, '0, '0, 16'd1,
                                13'(rule_of((slice + 1 + k) % 8, 120 + 4 * slice + bank, (bank + k) % 4))));
    for (int k = 0; k < 3; k++)
      for (int bank = 0; bank < 4; bank++)
        for (int slice = 0; slice < 8; slice++)
          push_event(slice % 2, rule_of(slice, 90 + k, bank), bank[0], 32'(1500 + 100 * k + slice));
    wait_quiet();
  endtask

  // Register file, late re-arm, arming ahead, arming from a clear, clear under traffic
  task automatic run_regs();
    bit [31:0] data;
    bit [31:0] pattern [6];
    int late;
    int ahead;
    int fresh;
    int busy_rule;
    int next_rule;
    int result;
    real single_ns;
    real first_ack;
    bit [29:0] kilobytes;
    bit [15:0] packets;
    late = rule_of(2, 20, 3);
    ahead = rule_of(4, 21, 0);
    fresh = rule_of(1, 22, 2);
    busy_rule = rule_of(6, 50, 1);
    next_rule = rule_of(6, 51, 1);
    power_on();

    // registers read back, reserved addresses read zero
    pattern = '{32'hA5C3_0F1E, 32'h1234_5678, 32'hFEDC_BA98, 32'h0F0F_F0F0, 32'h2AAA_5555, 32'h8001_7FFE};
    for (int i = 0; i < 6; i++) reg_write(4'(i), pattern[i]);
    for (int i = 0; i < 6; i++) begin
      reg_read(4'(i), data);
      staged[i] = data;
      if (i == 4 ? data[29:0] != pattern[i][29:0] : data != pattern[i])
        fail($sformatf("register %0d reads %h after writing %h", i, data, pattern[i]));
    end
    reg_write(ADDR_COMMAND, 32'h0000_3ABC);
    reg_read(ADDR_COMMAND, data);
    if (data[13:0] != 14'h3ABC || data[31]) fail($sformatf("COMMAND reads %h after writing 00003abc", data));
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SECONDS, 32'hFFFF_FFFF);
    reg_read(ADDR_STATUS, data);
    if (data[2:0] != 3'b010) fail($sformatf("STATUS reads %h when idle and ready", data));
    for (int address = 9; address < 16; address++) begin
      reg_write(4'(address), 32'hFFFF_FFFF);
      reg_read(4'(address), data);
      if (data != 0) fail($sformatf("reserved address %0d reads %h", address, data));
    end
    command_ok(MARKER, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
    tick_and_wait(MARKER, 3);
    wait_reg_cycles(4);
    reg_read(ADDR_SECONDS, data);
    if (data[15:0] != 16'd3) fail($sformatf("SECONDS reads %0d after three ticks", data[15:0]));

    // late re-arm: the traffic passed every position since the bases
    for (int i = 0; i < 10; i++) push_event(i % 2, late, i[0], 32'd1000);
    wait_quiet();
    tick_and_wait(MARKER);
    wait_quiet();
    command_ok(late, 1'b0, limit_word(ON_VOLTH | ON_VOLQU | ON_EVTTH | ON_TIMQU | ON_TIMTH, 30'd5, 30'd8, 16'd1, 16'd1, 16'd7, '0),
               30'd2, 16'd0, 16'd3);
    command_ok(late, 1'b0, limit_word(ON_VOLTH | ON_EVTTH, 30'd9, '0, '0, '0, 16'd10, '0), 30'd9, 16'd0, 16'd10);
    wait_quiet();

    // far ahead from an up-to-date base, and a position equal to the count
    for (int i = 0; i < 10; i++) push_event(0, ahead, 1'b1, 32'd1024);
    wait_quiet();
    kilobytes = 30'd10;
    packets = 16'd10;
    command_ok(ahead, 1'b0, limit_word(ON_VOLTH | ON_VOLQU | ON_EVTTH, kilobytes - 30'd1, kilobytes, '0, '0, packets - 16'd1, '0),
               kilobytes, 16'd0, packets);
    for (int i = 0; i < 4; i++) push_event(1, ahead, 1'b0, 32'd1024);
    wait_quiet();

    // armed from a clear, a full scale ahead
    for (int i = 0; i < 5; i++) push_event(0, fresh, 1'b0, 32'd900);
    wait_quiet();
    command_ok(fresh, 1'b1, limit_word(ON_VOLTH | ON_EVTTH | ON_VOLQU, 30'd3, 30'h3FFF_FFFF, '0, '0, 16'hFFFF, '0));
    for (int i = 0; i < 6; i++) push_event(1, fresh, 1'b1, 32'd1000);
    wait_quiet();

    // a second go while one is busy is held until the first has finished
    command(next_rule, 1'b1, '0, '0, '0, '0, MODEL_FIXED, result);
    single_ns = last_done_ns - last_ack_ns;
    push_event(0, next_rule, 1'b0, 32'd10);
    push_event(0, late, 1'b0, 32'd10);
    wait_quiet();
    reg_write(ADDR_COMMAND, {1'b1, 17'd0, 1'b1, 13'(next_rule)});
    scoreboard.write(next_rule, 1'b1, '0, '0, '0, '0, ticks_driven, cycle);
    first_ack = last_ack_ns;
    command(late, 1'b1, '0, '0, '0, '0, MODEL_FIXED, result);
    if (result != COMMAND_DONE) fail("second command did not complete");
    $display("regs: single command %0.1f ns, second go acknowledged %0.1f ns after the first",
             single_ns, last_ack_ns - first_ack);
    if (last_ack_ns - first_ack < 0.5 * single_ns)
      fail($sformatf("second go acknowledged %0.1f ns after the first, a command takes %0.1f ns",
                     last_ack_ns - first_ack, single_ns));
    wait_quiet();

    // clears under traffic on one port: every byte lands in exactly one report
    scoreboard.begin_float(busy_rule);
    for (int i = 0; i < 1200; i++) begin
      push_event(1, busy_rule, $urandom_range(1), 32'(1 + $urandom_range(3000)));
      push_event(1, rule_of(3, $urandom_range(255), $urandom_range(3)), 1'b0, 32'd64);
    end
    wait_cycles(300);
    command_ok(busy_rule, 1'b1, '0);
    wait_cycles(200 + $urandom_range(100));
    command_ok(busy_rule, 1'b1, '0);
    wait_quiet();
    scoreboard.end_float(busy_rule);
    command_ok(busy_rule, 1'b1, '0);
    wait_quiet();
    if (clear_volume[busy_rule] != rule_volume_sent[busy_rule])
      fail($sformatf("rule %0d: %0d bytes sent, %0d bytes in its CLEAR reports", busy_rule,
                     rule_volume_sent[busy_rule], clear_volume[busy_rule]));
  endtask

  // Reports held back by the host: a PERIO and linked burst, then a burst of
  // events that all report, while events to the same bank keep flowing.
  task automatic run_backpressure();
    int sources [16];
    int marker;
    int busy [4];
    longint unsigned accepted_before;
    int waited;
    marker = rule_of(0, 255, 0);
    for (int i = 0; i < 4; i++) busy[i] = rule_of(0, 100 + i, 0);
    power_on();

    for (int row = 0; row < 16; row++) begin
      sources[row] = rule_of(0, row, 0);
      command_ok(sources[row], 1'b0, limit_word(ON_PERIO | ON_EVTTH | ON_LINK, '0, '0, '0, '0, 16'd1,
                                                13'(row < 8 ? rule_of(5, 3, 2) : rule_of(6, 3, 2))));
    end
    command_ok(marker, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
    wait_quiet();

    // PERIO and linked burst with the host holding rpt_ready low
    for (int i = 0; i < 16; i++) push_event(0, busy[i % 4], 1'b0, 32'(100 + i));
    wait_cycles(50);
    ready_hold = 1'b1;
    tick();
    for (int j = 0; j < 3000; j++) begin
      if (j == 1000) accepted_before = events_accepted[0];
      if (event_queue[0].size() < 8) push_event(0, busy[j % 4], 1'b1, 32'(1 + $urandom_range(1000)));
      @(clk_step);
    end
    $display("backpressure: %0d events into the sweeping bank in 2000 cycles with reports held",
             events_accepted[0] - accepted_before);
    if (events_accepted[0] - accepted_before < 1000)
      fail($sformatf("only %0d events taken in 2000 cycles while sweep reports were held",
                     events_accepted[0] - accepted_before));
    ready_hold = 1'b0;
    ready_percent = 50;
    waited = 0;
    while (scoreboard.outstanding_reports(marker) != 0 && waited < 40000) begin
      if (event_queue[0].size() < 8) push_event(0, busy[waited % 4], 1'b1, 32'(1 + $urandom_range(1000)));
      @(clk_step);
      waited++;
    end
    if (waited >= 40000) fail("the sweep did not reach the marker row");
    wait_cycles(20);
    wait_quiet(40000);

    // every event reports, and each report sends a linked command
    ready_hold = 1'b1;
    for (int row = 0; row < 16; row++) push_event(row % 2, sources[row], 1'b0, 32'(64 * row));
    wait_cycles(2000);
    ready_hold = 1'b0;
    ready_percent = 40;
    wait_quiet(40000);

    // a second PERIO burst drained at one beat in ten
    ready_percent = 10;
    tick_and_wait(marker);
    wait_quiet(40000);
    ready_percent = 100;
    command_ok(busy[0], 1'b1, '0);
  endtask

  // Core reset alone in mid-traffic, at its minimum length
  task automatic run_core_reset();
    int armed;
    int replay_rule;
    int after_rule;
    int command_rule;
    int result;
    bit [31:0] data;
    int offsets [2];
    bit [127:0] replay_limit;
    armed = rule_of(1, 1, 1);
    after_rule = rule_of(2, 3, 0);
    command_rule = rule_of(5, 4, 2);
    offsets = '{3, 12};
    replay_limit = limit_word(ON_VOLTH, 30'd1, '0, '0, '0, '0, '0);
    power_on();
    event_junk = 1'b1;

    for (int round = 0; round < 3; round++) begin
      replay_rule = rule_of(4, 40 + round, round);
      command_ok(armed, 1'b0, limit_word(ON_VOLTH | ON_EVTTH, 30'd3, '0, '0, '0, 16'd5, '0));
      for (int i = 0; i < 400; i++) begin
        push_event(0, (i % 5 == 0) ? armed : rule_of(2 * (i % 4), i % 64, i % 4), 1'b0, 32'(200 + i));
        push_event(1, rule_of(2 * (i % 4) + 1, i % 64, (i + 1) % 4), 1'b1, 32'(300 + i));
      end
      wait_cycles(150);

      fork
        // a command that would arm a position, cut off by the reset
        if (round < 2)
          command(replay_rule, 1'b0, replay_limit, '0, '0, '0, MODEL_NONE, result);
        begin
          if (round < 2) begin
            while (!go_acknowledged) @(reg_step);
            wait_cycles(offsets[round]);
          end
          @(clk_step);
          rst_n = 1'b0;
          repeat (7) @(clk_step);
          // presented in the first clk cycle after the reset, held until initialisation ends
          push_event(0, replay_rule, 1'b0, 32'd2048);
          push_event(1, after_rule, 1'b1, 32'(500 + round));
          @(clk_step);
          rst_n = 1'b1;
          if (round == 2) begin
            // a go in the first reg_clk cycle after the reset waits for core ready
            @(reg_step);
            command(command_rule, 1'b1, replay_limit, '0, '0, '0, MODEL_FIXED, result, 40000.0, 1'b1);
            if (result != COMMAND_DONE) fail("command issued right after a core reset did not complete");
            if (go_ack_ns < real'(core_rise + INIT_CYCLES) * clk_period_ns)
              fail("go acknowledged before the core finished initialising");
          end
        end
      join
      if (round < 2) begin
        $display("core_reset: reset %0d cycles after the go, command result %0d, status %h", offsets[round],
                 result, last_status);
        if (round == 0 && result != COMMAND_ABORTED)
          fail($sformatf("command cut by a core reset ended with result %0d, status %h", result, last_status));
        reg_read(ADDR_LIMIT0, data);
        if (data != staged[0]) fail("staged LIMIT0 lost over a core reset");
        if (cycle < core_rise + 150) begin
          reg_read(ADDR_STATUS, data);
          if (data[1]) fail($sformatf("STATUS reads %h, core ready, during initialisation", data));
        end
      end else begin
        push_event(0, command_rule, 1'b0, 32'd3000);
      end
      wait_quiet(20000);
    end
    event_junk = 1'b0;
    command_ok(armed, 1'b1, '0);
    command_ok(after_rule, 1'b1, '0);
  endtask

  // One crossing command with a register reset starting at the given reg_clk
  // offset from its request. Returns whether the command's report was seen.
  task automatic reg_reset_round(int rule, int second_rule, int offset, output bit ran);
    bit [31:0] data;
    bit done;
    int result;
    longint unsigned rise;
    fork
      command(rule, 1'b1, '0, '0, '0, '0, MODEL_MAYBE, result);
      begin
        while (!go_requested || reg_cycle < go_request_cycle + offset) @(reg_step);
        reg_reset_pulse(4);
      end
    join
    rise = reg_cycle;

    // first reg_clk cycle after the reset
    reg_access(1'b0, ADDR_STATUS, '0, data, done, 40, 1'b1);
    if (!done) fail("STATUS read after a register reset not acknowledged");
    else if (int'(acked_cycle - rise) > worst_reset_ack) worst_reset_ack = int'(acked_cycle - rise);
    if (done && (data[0] || data[2])) fail($sformatf("STATUS reads %h after a register reset", data));

    command(second_rule, 1'b1, '0, '0, '0, '0, MODEL_FIXED, result);
    if (result != COMMAND_DONE) fail($sformatf("command after a register reset ended with result %0d", result));
    wait_cycles(150);
    ran = scoreboard.settle_maybe(rule, 1'b0);
  endtask

  // Register reset alone, started in every reg_clk cycle of a command crossing
  task automatic run_reg_reset();
    int result;
    int nominal;
    bit ran;
    string outcomes;
    int held;
    int target;
    real release_ns;
    power_on();
    first_reads_after_reg_resets();

    for (int i = 0; i < 8; i++)
      command_ok(rule_of(i, 9, i % 4), 1'b0, limit_word(ON_EVTTH, '0, '0, '0, '0, 16'(20 + i), '0));
    for (int offset = 0; offset < 40; offset++)
      push_event(offset % 2, rule_of(offset % 8, 61 + offset / 4, offset % 4), 1'b0, 32'(100 + offset));
    push_event(0, rule_of(0, 60, 0), 1'b0, 32'd99);
    wait_quiet();

    // length of an undisturbed crossing in reg_clk cycles
    command(rule_of(0, 60, 0), 1'b1, '0, '0, '0, '0, MODEL_FIXED, result);
    nominal = int'((last_done_ns - last_ack_ns) / 5.0) + 4;
    $display("reg_reset: an undisturbed command takes %0.1f ns, sweeping %0d offsets", last_done_ns - last_ack_ns, nominal + 3);

    outcomes = "";
    for (int offset = 0; offset < nominal + 3; offset++) begin
      int rule;
      rule = rule_of(offset % 8, 61 + offset / 4, offset % 4);
      for (int i = 0; i < 200; i++) begin
        push_event(0, rule_of(2 * (i % 4), 9, (2 * (i % 4)) % 4), 1'b0, 32'(1 + i));
        push_event(1, rule_of(2 * (i % 4) + 1, 120 + i % 8, i % 4), 1'b1, 32'(7 + i));
      end
      reg_reset_round(rule, rule_of((offset + 3) % 8, 150 + offset, (offset + 1) % 4), offset, ran);
      outcomes = {outcomes, ran ? "1" : "0"};
      wait_quiet(20000, 20);
    end
    $display("reg_reset: command ran (1) or not (0) by reset offset: %s", outcomes);
    // counted in rising edges of reg_clk from the release to the one that raises reg_ack
    $display("reg_reset: first access after the reset acknowledged after %0d reg_clk edges at worst", worst_reset_ack);
    if (worst_reset_ack > 4)
      fail($sformatf("access in the first reg_clk cycle after reg_rst_n rose acknowledged after %0d edges, bound 4",
                     worst_reset_ack));

    // A command waits in its slice for a report place while the register side
    // resets. A second go must wait for it, and must not be reported done early.
    held = rule_of(3, 70, 2);
    target = rule_of(5, 71, 0);
    for (int row = 80; row < 96; row++)
      command_ok(rule_of(3, row, 2), 1'b0, limit_word(ON_EVTTH, '0, '0, '0, '0, 16'd1, '0));
    push_event(0, held, 1'b0, 32'd4321);
    push_event(1, target, 1'b1, 32'd1234);
    wait_quiet();
    ready_hold = 1'b1;
    for (int row = 80; row < 96; row++) push_event(0, rule_of(3, row, 2), 1'b1, 32'(row));
    wait_cycles(300);
    fork
      command(held, 1'b1, '0, '0, '0, '0, MODEL_MAYBE, result);
      begin
        while (!go_acknowledged) @(reg_step);
        wait_reg_cycles(60);
        reg_reset_pulse(4);
      end
    join
    if (result != COMMAND_CUT) fail($sformatf("command waiting for a report place ended with result %0d", result));
    go_ack_ns = 0.0;
    release_ns = 0.0;
    fork
      command(target, 1'b1, limit_word(ON_VOLTH, 30'd1, '0, '0, '0, '0, '0), '0, '0, '0, MODEL_FIXED, result);
      begin
        wait_reg_cycles(100);
        release_ns = $realtime;
        ready_hold = 1'b0;
      end
    join
    $display("reg_reset: second go acknowledged %0.1f ns after the host released rpt_ready", go_ack_ns - release_ns);
    if (result != COMMAND_DONE) fail($sformatf("second command ended with result %0d", result));
    if (go_ack_ns < release_ns) fail("second go acknowledged while the first command still waited in its slice");
    push_event(1, target, 1'b0, 32'd2048);
    wait_quiet();
    if (!scoreboard.settle_maybe(held, 1'b0)) fail("command sampled by the core before a register reset never ran");
  endtask

  // One read as the first access after a register reset of minimum length: raised
  // in the first reg_clk cycle after reg_rst_n rises, or raised while reg_rst_n is
  // low and held over the rise. The read must be acknowledged within four reg_clk
  // edges of the rise and return the value given.
  task automatic first_read_after_reg_reset(bit [3:0] address, bit held, bit [31:0] expected);
    bit [31:0] data;
    bit done;
    int waited;
    longint unsigned rise;
    string how;
    how = held ? "held over the reset" : "raised after the reset";
    if (!held) begin
      reg_reset_pulse(4);
      rise = reg_cycle;
      reg_access(1'b0, address, '0, data, done, 40, 1'b1);
    end else begin
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      for (int i = 0; i < 6; i++) staged[i] = '0;
      @(reg_step);
      reg_we = 1'b0;
      reg_addr = address;
      reg_wdata = '0;
      reg_req = 1'b1;
      repeat (3) @(reg_step);
      reg_rst_n = 1'b1;
      rise = reg_cycle;
      done = 1'b0;
      waited = 0;
      while (!done && waited < 40) begin
        @(reg_step);
        waited++;
        if (reg_ack) done = 1'b1;
      end
      data = reg_rdata;
      acked_cycle = reg_cycle;
      reg_req = 1'b0;
      if (done) begin
        waited = 0;
        while (reg_ack && waited < 16) begin
          @(reg_step);
          waited++;
        end
        if (reg_ack) fail("reg_ack did not fall after reg_req fell");
      end
    end
    if (!done) begin
      fail($sformatf("read of address %0d %s not acknowledged", address, how));
      return;
    end
    if (int'(acked_cycle - rise) > 4)
      fail($sformatf("read of address %0d %s acknowledged %0d reg_clk edges after the rise, bound 4",
                     address, how, acked_cycle - rise));
    if (data != expected)
      fail($sformatf("first read of address %0d %s returns %h, expected %h", address, how, data, expected));
    $display("reg_reset_read: address %0d %s reads %h after %0d reg_clk edges", address, how, data, acked_cycle - rise);
    wait_reg_cycles(8);
  endtask

  // SECONDS and STATUS core ready are core-domain state, which a register reset
  // does not touch (specification, Resets): the first access after reg_rst_n
  // rises returns them, not a cleared copy. Runs after power-on, before any rule
  // is armed, so that its sweeps raise nothing.
  task automatic first_reads_after_reg_resets();
    bit [31:0] data;
    tick(7);
    wait_cycles(2000);
    reg_read(ADDR_SECONDS, data);
    if (data != 32'd7) fail($sformatf("SECONDS reads %0d after 7 ticks", data));
    for (int round = 0; round < 3; round++) begin
      first_read_after_reg_reset(ADDR_SECONDS, 1'b0, {16'd0, 16'(ticks_driven)});
      first_read_after_reg_reset(ADDR_STATUS, 1'b0, 32'h2);
      first_read_after_reg_reset(ADDR_SECONDS, 1'b1, {16'd0, 16'(ticks_driven)});
      first_read_after_reg_reset(ADDR_STATUS, 1'b1, 32'h2);
      tick(1);
      wait_cycles(200);
    end
  endtask

  // Both resets at their minimum lengths from a random start, then traffic
  task automatic run_both_resets();
    int result;
    int rule;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_reset_last = 1'b1;
    reg_reset_last = 1'b1;
    judging = 1'b0;
    for (int i = 0; i < 25; i++) begin
      @(reg_step);
      reg_req = $urandom_range(1);
      reg_we = $urandom_range(1);
      reg_addr = $urandom_range(15);
      reg_wdata = $urandom;
    end
    for (int round = 0; round < 2; round++) begin
      @(reg_step);
      reg_req = 1'b0;
      fork
        core_reset_pulse(8);
        begin
          wait_reg_cycles(round);
          reg_reset_pulse(4);
        end
      join
      wait_core_ready();
      for (int i = 0; i < 6; i++) staged[i] = '0;

      rule = rule_of(round + 2, 33, 1);
      command_ok(rule, 1'b0, limit_word(ON_VOLQU | ON_EVTTH, '0, 30'd2, '0, '0, 16'd3, '0));
      for (int i = 0; i < 300; i++) begin
        push_event(0, (i % 7 == 0) ? rule : rule_of(2 * (i % 4), i % 50, i % 4), 1'b0, 32'(500 + i));
        push_event(1, rule_of(2 * (i % 4) + 1, i % 50, (i + 2) % 4), 1'b1, 32'(900 + i));
      end
      command_ok(MARKER, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
      wait_quiet();
      tick_and_wait(MARKER);
      wait_quiet();
      command_ok(rule, 1'b1, '0);
      command_ok(rule_of(1, 0, 2), 1'b1, '0);
      wait_quiet();
      // second round: resets in mid-traffic
      for (int i = 0; i < 200; i++) begin
        push_event(0, rule_of(2 * (i % 4), i % 50, i % 4), 1'b0, 32'(i));
        push_event(1, rule_of(2 * (i % 4) + 1, i % 50, i % 4), 1'b1, 32'(i));
      end
      wait_cycles(100);
    end
    event_queue[0].delete();
    event_queue[1].delete();
  endtask

  // Volume WRAP with events of 2^32-1 bytes, and positions across the wraps
  task automatic run_wrap();
    int rule;
    int linked;
    int edge_rule;
    bit [39:0] total;
    bit [29:0] kilobytes;
    rule = rule_of(2, 33, 1);
    linked = rule_of(6, 34, 2);
    edge_rule = rule_of(5, 35, 3);
    power_on();

    command_ok(rule, 1'b0, limit_word(ON_VOLTH | ON_EVTTH | ON_LINK, 30'h3FFF_FFD8, '0, '0, '0, 16'd200, 13'(linked)));
    for (int i = 0; i < 250; i++) push_event(0, rule, i[0], 32'hFFFF_FFFF);
    wait_quiet();

    // a quota just past the 2^40 wrap, armed from an up-to-date base
    total = total_volume(scoreboard.model.counter[rule]);
    kilobytes = total[39:10];
    command_ok(rule, 1'b0, limit_word(ON_VOLQU | ON_VOLTH | ON_LINK, kilobytes, 30'd100, '0, '0, '0, 13'(linked)), kilobytes);
    for (int i = 0; i < 30; i++) push_event(1, rule, 1'b1, 32'hFFFF_FFFF);
    wait_quiet();

    // bases just below the top of each scale, positions just past it
    for (int i = 0; i < 10; i++) push_event(0, edge_rule, 1'b0, 32'd1024);
    command_ok(MARKER, 1'b0, limit_word(ON_PERIO, '0, '0, '0, '0, '0, '0));
    wait_quiet();
    tick_and_wait(MARKER);
    wait_quiet();
    command_ok(edge_rule, 1'b0, limit_word(ON_VOLTH | ON_EVTTH | ON_TIMQU, 30'd2, '0, '0, 16'd1, 16'd3, '0),
               30'h3FFF_FFFB, 16'hFFFF, 16'hFFFA);
    command_ok(edge_rule, 1'b0, limit_word(ON_VOLTH | ON_EVTTH | ON_TIMQU, 30'd20, '0, '0, 16'd2, 16'd12, '0),
               30'h3FFF_FFFB, 16'hFFFF, 16'hFFFA);
    for (int i = 0; i < 12; i++) push_event(1, edge_rule, 1'b1, 32'd1024);
    wait_quiet();
    command_ok(rule, 1'b1, '0);
    wait_quiet();

    run_random_rounds(2, 40, 600, 1 << 22, 1'b1, 1'b1);
    check_seconds();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    scoreboard = new(1'b0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle = 0;
    reg_cycle = 0;
    judging = 1'b0;
    core_phase = PHASE_FALLING;
    core_fall = 0;
    core_rise = 0;
    core_reset_last = 1'b1;
    reg_judging = 1'b0;
    reg_reset_last = 1'b1;
    reg_fall = 0;
    reg_rise = 0;
    for (int i = 0; i < 6; i++) staged[i] = '0;
    event_junk = 1'b0;
    events_accepted = '{0, 0};
    window_start = '1;
    window_end = '1;
    window_count = 0;
    worst_latency = 0;
    latency_samples = 0;
    ready_percent = 100;
    ready_hold = 1'b0;
    beat0_held = 1'b0;
    stalled = 1'b0;
    reports_seen = 0;
    notices_seen = 0;
    tick_request = 0;
    sweep_trace = 1'b1;
    ticks_driven = 0;
    sweep_number = 0;
    last_ack_ns = 0.0;
    last_done_ns = 0.0;
    last_status = '0;
    ack_clk_cycle = 0;
    go_ack_cycle = 0;
    go_requested = 1'b0;
    go_acknowledged = 1'b0;
    go_request_cycle = 0;
    worst_reset_ack = 0;
    for (int i = 0; i < RULES; i++) begin
      accept_edge[i] = 0;
      rule_volume_sent[i] = 0;
      latency_watch[i] = 1'b0;
      report_cycle[i] = 0;
      clear_volume[i] = 0;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tb_tick = 1'b0;
    rpt_ready = 1'b0;
    ev0_valid = 1'b0;
    ev1_valid = 1'b0;
    ev0_data = '0;
    ev1_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    case (test_name)
      "workload": run_workload();
      "hot": run_hot();
      "latency": run_latency();
      "sweep": run_sweep();
      "linked": run_linked();
      "regs": run_regs();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "both_resets": run_both_resets();
      "wrap": run_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ready_hold = 1'b0;
    ready_percent = 100;
    wait_quiet(40000, 300);
    scoreboard.final_check();
    summary();
    if (scoreboard.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in test %s", scoreboard.errors, test_name);
    $finish;
  end

endmodule
