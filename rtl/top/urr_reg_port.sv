// Register port on reg_clk and the register end of the command crossing.
// An access is served once its request flop is seen, and reg_ack then follows
// the four-phase handshake. A write of go is held off until the core is seen
// ready and idle, then raises request, which stays high until done or a fall of
// core ready is seen. The done, active and ready levels and the Gray-coded
// seconds arrive from clk through two-flop synchronizers.
module urr_reg_port
  import urr_pkg::*;
(
  input  logic                 reg_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [3:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 request,
  output logic [RULE_W-1:0]    command_rule,
  output logic                 command_clear,
  output logic [127:0]         limit,
  output logic [VOL_W-1:0]     base0,
  output logic [31:0]          base1,
  input  logic                 done,
  input  logic                 active,
  input  logic                 all_ready,
  input  logic [SEC_W-1:0]     seconds_gray
);

  localparam logic [3:0] ADDR_LIMIT3 = 4'd3;
  localparam logic [3:0] ADDR_BASE0 = 4'd4;
  localparam logic [3:0] ADDR_BASE1 = 4'd5;
  localparam logic [3:0] ADDR_COMMAND = 4'd6;
  localparam logic [3:0] ADDR_STATUS = 4'd7;
  localparam logic [3:0] ADDR_SECONDS = 4'd8;
  localparam int GO_BIT = 31;

  logic             req_in;
  logic             we_in;
  logic [3:0]       addr_in;
  logic [31:0]      wdata_in;
  logic             done_seen;
  logic             active_seen;
  logic             ready_seen;
  logic [SEC_W-1:0] gray_seen;
  logic [SEC_W-1:0] seconds;
  logic             aborted;
  logic             go;
  logic             start_ok;
  logic             serve;
  logic             write;
  logic [31:0]      read_value;
  logic [1:0]       limit_index;
  logic             base0_clk;
  logic             base1_clk;
  logic             command_clk;

  // input flops
  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      req_in <= 1'b0;
    else
      req_in <= reg_req;
  end

  always_ff @(posedge reg_clk) begin
    we_in <= reg_we;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // levels from the core
  urr_sync u_done_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (done),
    .q    (done_seen)
  );

  // resets to active, so that after a register reset a go waits until the core
  // end has been seen idle
  urr_sync #(.RESET_VALUE(1'b1)) u_active_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (active),
    .q    (active_seen)
  );

  // The ready level and the seconds count are core-domain state, which a
  // register reset does not touch, so their synchronizers take no reset.
  urr_sync_noreset u_ready_sync (
    .clk(reg_clk),
    .d  (all_ready),
    .q  (ready_seen)
  );

  urr_sync_noreset #(.WIDTH(SEC_W)) u_seconds_sync (
    .clk(reg_clk),
    .d  (seconds_gray),
    .q  (gray_seen)
  );

  always_comb begin
    seconds[SEC_W-1] = gray_seen[SEC_W-1];
    for (int i = SEC_W - 2; i >= 0; i--)
      seconds[i] = seconds[i + 1] ^ gray_seen[i];
  end

  // access handshake
  assign go = we_in && addr_in == ADDR_COMMAND && wdata_in[GO_BIT];
  assign start_ok = !request && ready_seen && !active_seen && !done_seen;
  assign serve = req_in && !reg_ack && (!go || start_ok);
  assign write = serve && we_in;
  assign limit_index = addr_in[1:0];

  always_comb begin
    read_value = '0;
    case (addr_in)
      4'd0, 4'd1, 4'd2, ADDR_LIMIT3:
        read_value = limit[limit_index * 32 +: 32];
      ADDR_BASE0:
        read_value = 32'(base0);
      ADDR_BASE1:
        read_value = base1;
      ADDR_COMMAND:
        read_value = 32'({command_clear, command_rule});
      ADDR_STATUS:
        read_value = {29'b0, aborted, ready_seen, request};
      ADDR_SECONDS:
        read_value = 32'(seconds);
      default:
        read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (serve) begin
      reg_ack <= 1'b1;
      reg_rdata <= we_in ? '0 : read_value;
    end else if (!req_in) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // staged words, one clock gate per register
  for (genvar i = 0; i < 4; i++) begin : g_limit
    logic        limit_clk;
    logic [31:0] word;

    urr_icg u_gate (
      .clk    (reg_clk),
      .en     ((write && addr_in == 4'(i)) || !rst_n),
      .test_en(scan_en),
      .gclk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!rst_n)
        word <= '0;
      else
        word <= wdata_in;
    end

    assign limit[i * 32 +: 32] = word;
  end

  urr_icg u_base0_gate (
    .clk    (reg_clk),
    .en     ((write && addr_in == ADDR_BASE0) || !rst_n),
    .test_en(scan_en),
    .gclk   (base0_clk)
  );

  always_ff @(posedge base0_clk) begin
    if (!rst_n)
      base0 <= '0;
    else
      base0 <= wdata_in[VOL_W-1:0];
  end

  urr_icg u_base1_gate (
    .clk    (reg_clk),
    .en     ((write && addr_in == ADDR_BASE1) || !rst_n),
    .test_en(scan_en),
    .gclk   (base1_clk)
  );

  always_ff @(posedge base1_clk) begin
    if (!rst_n)
      base1 <= '0;
    else
      base1 <= wdata_in;
  end

  urr_icg u_command_gate (
    .clk    (reg_clk),
    .en     ((write && addr_in == ADDR_COMMAND) || !rst_n),
    .test_en(scan_en),
    .gclk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command_rule <= '0;
      command_clear <= 1'b0;
    end else begin
      command_rule <= wdata_in[RULE_W-1:0];
      command_clear <= wdata_in[RULE_W];
    end
  end

  // Request doubles as STATUS busy. It falls when done is seen, or with aborted
  // set when core ready falls first, as a core reset ends the command there.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      aborted <= 1'b0;
    end else if (write && go) begin
      request <= 1'b1;
      aborted <= 1'b0;
    end else if (request && done_seen) begin
      request <= 1'b0;
    end else if (request && !ready_seen) begin
      request <= 1'b0;
      aborted <= 1'b1;
    end
  end

endmodule
