// Report collector station for one column of the spine.
// The station merges the reports of its south slice (COLUMN), its north slice
// (COLUMN + 4) and the stream from the stations to the west, and sends them east
// one beat per cycle against the credits of the next FIFO. It serves the three
// sources in rounds: one report from each slice and 2 * COLUMN from upstream, so
// under saturation every slice of the chain gets an eighth of the output. The two
// beats of a report leave together, and a slice's report gets its full rule and
// the time stamp here.
module urr_rpt_station
  import urr_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int DEPTH = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [SEC_W-1:0] seconds_in,
  input  logic          south_valid,
  input  logic          south_last,
  input  logic [127:0]  south_data,
  output logic          south_credit,
  input  logic          north_valid,
  input  logic          north_last,
  input  logic [127:0]  north_data,
  output logic          north_credit,
  // column 0 has no upstream and leaves these unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          up_valid,
  input  logic          up_last,
  input  logic [127:0]  up_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          up_credit,
  output logic          out_valid,
  output logic          out_last,
  output logic [127:0]  out_data,
  input  logic          out_credit
);

  localparam int UP_WEIGHT = 2 * COLUMN;
  localparam int CREDIT_W = $clog2(DEPTH + 1);
  localparam int COUNT_W = $clog2(DEPTH) + 1;
  localparam int SOUTH = 0;
  localparam int NORTH = 1;
  localparam int UP = 2;

  logic [SEC_W-1:0]     seconds;
  logic                 south_head_valid;
  logic [REASON_W+LRULE_W-1:0] south_header;
  logic [127:0]         south_body;
  logic                 north_head_valid;
  logic [REASON_W+LRULE_W-1:0] north_header;
  logic [127:0]         north_body;
  logic [COUNT_W-1:0]   up_count;
  logic                 up_pair;
  logic                 up_head_last;
  logic [127:0]         up_head;
  logic [2:0]           pending;
  logic [2:0]           quota;
  logic [2:0]           eligible;
  logic [2:0]           choice;
  logic [2:0]           pick;
  logic                 new_round;
  logic                 south_served;
  logic                 north_served;
  logic [2:0]           up_left;
  logic [2:0]           current;
  logic                 second_beat;
  logic [CREDIT_W-1:0]  credits;
  logic                 can_send;
  logic                 start;
  logic                 finish;
  logic [2:0]           pop;
  logic [127:0]         south_beat0;
  logic [127:0]         north_beat0;
  logic [127:0]         beat;
  logic                 out_clk;

  // time base copy for the stamp (identical in the four stations, so synthesis
  // merges them into one register)
  always_ff @(posedge clk) begin
    seconds <= seconds_in;
  end

  // sources
  urr_rpt_buffer u_south (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slice_valid (south_valid),
    .slice_last  (south_last),
    .slice_data  (south_data),
    .slice_credit(south_credit),
    .head_valid  (south_head_valid),
    .head_header (south_header),
    .head_body   (south_body),
    .pop         (pop[SOUTH])
  );

  urr_rpt_buffer u_north (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slice_valid (north_valid),
    .slice_last  (north_last),
    .slice_data  (north_data),
    .slice_credit(north_credit),
    .head_valid  (north_head_valid),
    .head_header (north_header),
    .head_body   (north_body),
    .pop         (pop[NORTH])
  );

  if (COLUMN > 0) begin : g_upstream
    urr_rpt_fifo #(.DEPTH(DEPTH)) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (up_valid),
      .in_last   (up_last),
      .in_data   (up_data),
      .in_credit (up_credit),
      .count     (up_count),
      .head_last (up_head_last),
      .head_data (up_head),
      .pop       (pop[UP])
    );
  end else begin : g_first
    assign up_credit = 1'b0;
    assign up_count = '0;
    assign up_head_last = 1'b0;
    assign up_head = '0;
  end

  // The station takes both beats of a report before it looks at the next, so the
  // FIFO head is a beat 0 whenever it chooses. The report is whole when beat 1 is
  // held too or is arriving now, since the upstream stream never splits a report.
  assign up_pair = up_count > COUNT_W'(1) || (up_count == COUNT_W'(1) && up_valid);

  // weighted round robin, fixed order inside a round
  assign pending = {up_pair, north_head_valid, south_head_valid};
  assign quota = {up_left != 3'd0, !north_served, !south_served};
  assign eligible = pending & quota;
  assign new_round = eligible == 3'b000;
  assign choice = new_round ? pending : eligible;

  always_comb begin
    pick = 3'b000;
    if (choice[SOUTH])
      pick[SOUTH] = 1'b1;
    else if (choice[NORTH])
      pick[NORTH] = 1'b1;
    else if (choice[UP])
      pick[UP] = 1'b1;
  end

  // A credit arriving now is spent at once. This keeps the credit loop at three
  // cycles, so three FIFO places carry one beat per cycle.
  assign can_send = credits != '0 || out_credit;
  assign start = can_send && !second_beat && pending != 3'b000;
  assign finish = can_send && second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_served <= 1'b0;
      north_served <= 1'b0;
      up_left <= 3'(UP_WEIGHT);
      current <= 3'b000;
      second_beat <= 1'b0;
    end else begin
      if (start) begin
        south_served <= (south_served && !new_round) || pick[SOUTH];
        north_served <= (north_served && !new_round) || pick[NORTH];
        up_left <= (new_round ? 3'(UP_WEIGHT) : up_left) - 3'(pick[UP]);
        current <= pick;
        second_beat <= 1'b1;
      end else if (finish) begin
        second_beat <= 1'b0;
      end
    end
  end

  // beat 0 is read from the upstream FIFO at the start, the slice buffers free
  // their place with beat 1
  assign pop[SOUTH] = finish && current[SOUTH];
  assign pop[NORTH] = finish && current[NORTH];
  assign pop[UP] = (start && pick[UP]) || (finish && current[UP]);

  // beat assembly
  assign south_beat0 = {80'b0, seconds, 7'b0, south_header[REASON_W+LRULE_W-1:LRULE_W], 3'b0, 3'(COLUMN), south_header[LRULE_W-1:0]};
  assign north_beat0 = {80'b0, seconds, 7'b0, north_header[REASON_W+LRULE_W-1:LRULE_W], 3'b0, 3'(COLUMN + 4), north_header[LRULE_W-1:0]};

  always_comb begin
    if (second_beat)
      beat = ({128{current[SOUTH]}} & south_body) | ({128{current[NORTH]}} & north_body) | ({128{current[UP]}} & up_head);
    else
      beat = ({128{pick[SOUTH]}} & south_beat0) | ({128{pick[NORTH]}} & north_beat0) | ({128{pick[UP]}} & up_head);
  end

  // output flops and credits of the next FIFO
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= start || finish;
  end

  urr_icg u_out_gate (
    .clk    (clk),
    .en     (start || finish || !rst_n),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_last <= finish;
    out_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_W'(DEPTH);
    else
      credits <= credits - CREDIT_W'(start || finish) + CREDIT_W'(out_credit);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop[UP] && up_head_last != second_beat));
      assert (!(credits == CREDIT_W'(DEPTH) && out_credit && !(start || finish)));
    end
  end

endmodule
