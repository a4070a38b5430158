// Two-flop synchronizer for a level, without reset. It carries core-domain state
// into the register domain, which a register reset must not clear: the copy
// stays true while reg_rst_n is low, so the first access after the reset reads it.
module urr_sync_noreset #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
