// Scan shift through every chain of a placed netlist at a 10 ns clock, scan_en
// raised for the shift and lowered for a capture edge by the scan protocol
`timescale 1ns/1ps

// Scan protocol of the Condor-URR interface, asserted. A change of scan_en
// must come 0 to 0.45 ns after a rising edge of clk, never at the edge, and at
// least 9.55 ns before the next one. The flow's functional constraints rely on
// this, since they give scan_en a multicycle of ten core cycles (setup 10,
// hold 9) from an input delay of 0 to 0.45 ns.
module scan_en_protocol #(
  parameter realtime LATEST_NS = 0.45,
  parameter realtime SETTLE_NS = 9.55
) (
  input logic clock,
  input logic scan_en
);
  realtime last_edge = -1.0;   // the last rising edge of clock
  realtime changed_at = -1.0;  // a change of scan_en that no rising edge has followed yet
  realtime after_edge = -1.0;  // how long after the last rising edge it came
  int      changes = 0;
  int      errors = 0;

  // the level at time 0 is no change
  always @(scan_en) begin
    if ($realtime > 0.0) begin
      changes++;
      changed_at = $realtime;
      after_edge = (last_edge >= 0.0) ? $realtime - last_edge : -1.0;
    end
  end

  always @(posedge clock) begin
    if (changed_at >= 0.0) begin
      assert (after_edge > 0.0 && after_edge <= LATEST_NS && $realtime - changed_at >= SETTLE_NS)
      else begin
        errors++;
        $display("scan_en protocol: scan_en changed to %b at %0.3f ns, %0.3f ns after a rising edge of clk and %0.3f ns before the next (0 to %0.2f after, at least %0.2f before): FAIL",
                 scan_en, changed_at, after_edge, $realtime - changed_at, LATEST_NS, SETTLE_NS);
      end
    end
    changed_at = -1.0;
    last_edge = $realtime;
  end
endmodule

module scan_shift_tb;
  import scan_shift_plan::*;

  // compared bits after the longest chain has filled
  localparam int WINDOW = 512;

  logic              clock = 1'b0;
  logic              scan_en = 1'b0;
  logic [WIDTH-1:0]  scan_in = '0;
  wire  [WIDTH-1:0]  scan_out;
  event              shifted;

  scan_shift_dut dut (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_en_protocol protocol (
    .clock  (clock),
    .scan_en(scan_en)
  );

  // scan_en low for three edges, high for the shift, low for one capture edge
  initial begin
    repeat (3) @(posedge clock);
    #(SCAN_EN_RISE_NS) scan_en = 1'b1;
    @(shifted);
    @(posedge clock);
    #(SCAN_EN_FALL_NS) scan_en = 1'b0;
  end

  int        cycles;
  int        longest;
  logic      sent [];
  logic      received [];
  logic [30:0] lfsr [CHAINS];

  // The shortest delay at which one chain's output repeats another chain's
  // input, true or inverted, over every bit after that delay.
  task automatic find_delay(input int output_chain, input int source_chain,
                            output bit found, output int delay, output bit inverted);
    found = 1'b0;
    for (int candidate = 0; candidate <= cycles - WINDOW && !found; candidate++) begin
      for (int polarity = 0; polarity < 2 && !found; polarity++) begin
        bit match;
        match = 1'b1;
        for (int n = candidate; n < cycles && match; n++)
          if (received[output_chain * cycles + n] !== (sent[source_chain * cycles + n - candidate] ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          found = 1'b1;
          delay = candidate;
          inverted = polarity[0];
        end
      end
    end
  endtask

  initial begin
    int failures;
    int plan_errors;
    int used_outputs;

    longest = 0;
    used_outputs = 0;
    failures = 0;
    plan_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (flops(chain) > longest)
        longest = flops(chain);
      if (in_bit(chain) < 0 || in_bit(chain) >= WIDTH || out_bit(chain) < 0 || out_bit(chain) >= WIDTH) begin
        $display("the plan gives chain %0d no scan ports", chain);
        plan_errors++;
      end
      used_outputs |= 1 << out_bit(chain);
      lfsr[chain] = 31'h2545_f491 ^ (31'h0101_0101 * (chain + 1));
    end
    if (CHAINS == 0 || used_outputs != (1 << WIDTH) - 1) begin
      $display("the plan does not cover every scan output");
      plan_errors++;
    end

    // three functional cycles, while scan_en is low
    repeat (3) begin
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // Shift: sample each scan_out before the next rising edge, then drive the
    // next pattern bit. PRBS31 with a seed per chain, so that bits moved from
    // one chain to another do not match.
    cycles = longest + WINDOW;
    sent = new[CHAINS * cycles];
    received = new[CHAINS * cycles];
    for (int n = 0; n < cycles; n++) begin
      if (n % 1000 == 0) begin
        $display("shift cycle %0d of %0d", n, cycles);
        $fflush();
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain * cycles + n] = scan_out[out_bit(chain)];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain * cycles + n] = lfsr[chain][0];
        scan_in[in_bit(chain)] = lfsr[chain][0];
      end
      #3 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // one more shift edge, after which scan_en falls, and the capture edge
    -> shifted;
    repeat (2) begin
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // Each SDFH stage drives the next SI from QN, so a chain of an odd number
    // of flops delivers the pattern inverted.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  expected_delay;
      bit  expected_inverted;
      int  delay;
      bit  inverted;
      bit  found;
      int  unknown;

      expected_delay = flops(chain);
      expected_inverted = expected_delay % 2;
      find_delay(chain, chain, found, delay, inverted);

      unknown = 0;
      for (int n = cycles - WINDOW; n < cycles; n++)
        if (received[chain * cycles + n] !== 1'b0 && received[chain * cycles + n] !== 1'b1)
          unknown++;

      if (!found) begin
        $display("chain %0d scan_in[%0d] to scan_out[%0d]: %0d flops, expected %0s after %0d cycles; measured no delay up to %0d cycles matches, %0d of the last %0d bits unknown: FAIL",
                 chain, in_bit(chain), out_bit(chain), expected_delay,
                 expected_inverted ? "inverted" : "not inverted", expected_delay, cycles - WINDOW, unknown, WINDOW);
        for (int source = 0; source < CHAINS; source++) begin
          bit other_found;
          if (source == chain)
            continue;
          find_delay(chain, source, other_found, delay, inverted);
          if (other_found)
            $display("  scan_out[%0d] carries the pattern of scan_in[%0d] instead, %0s after %0d cycles",
                     out_bit(chain), in_bit(source), inverted ? "inverted" : "not inverted", delay);
        end
        failures++;
      end else if (delay != expected_delay || inverted != expected_inverted) begin
        $display("chain %0d scan_in[%0d] to scan_out[%0d]: %0d flops, expected %0s after %0d cycles; measured %0s after %0d cycles: FAIL",
                 chain, in_bit(chain), out_bit(chain), expected_delay,
                 expected_inverted ? "inverted" : "not inverted", expected_delay,
                 inverted ? "inverted" : "not inverted", delay);
        failures++;
      end else begin
        $display("chain %0d scan_in[%0d] to scan_out[%0d]: %0d flops, expected %0s after %0d cycles; measured %0s after %0d cycles: ok",
                 chain, in_bit(chain), out_bit(chain), expected_delay,
                 expected_inverted ? "inverted" : "not inverted", expected_delay,
                 inverted ? "inverted" : "not inverted", delay);
      end
    end

    $display("scan_en protocol: %0d changes, %0d against the protocol", protocol.changes, protocol.errors);
    if (protocol.changes != 2) begin
      $display("scan_en changed %0d times, expected twice", protocol.changes);
      plan_errors++;
    end
    if (failures == 0 && plan_errors == 0 && protocol.errors == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed, %0d plan errors, %0d scan_en protocol errors", failures, CHAINS,
               plan_errors, protocol.errors);
    $finish;
  end

endmodule
