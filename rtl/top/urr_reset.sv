// Reset synchronizers and the core reset pipeline
module urr_reset
  import urr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              west_rst_n,
  output logic              centre_rst_n,
  output logic [3:0]        station_rst_n,
  output logic              reg_domain_rst_n
);

  logic core_rst_n;

  urr_rst_sync u_core_sync (
    .clk      (clk),
    .rst_pin_n(rst_n),
    .rst_n    (core_rst_n)
  );

  urr_rst_sync u_reg_sync (
    .clk      (reg_clk),
    .rst_pin_n(reg_rst_n),
    .rst_n    (reg_domain_rst_n)
  );

  // The copies are identical, and synthesis (synth -flatten, then opt -purge, with
  // no keep attribute) merges them into one flop after the synchronizer, which
  // drives the reset of all eight slices and every top unit.
  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{core_rst_n}};
    west_rst_n <= core_rst_n;
    centre_rst_n <= core_rst_n;
    station_rst_n <= {4{core_rst_n}};
  end

endmodule
