// ----------------------------------------------------------------------
// lsd_return_hop.sv
// Return-chain hop register of one row
// ----------------------------------------------------------------------

module lsd_return_hop
  import lsd_pkg::*;
(
  input  logic                   clk,
  input  logic [RESULT_BITS-1:0] chain_in,
  input  logic [RESULT_BITS-1:0] word_in,
  output logic [RESULT_BITS-1:0] chain_out
);

  // Every engine drives zero unless a read returns, so an OR merges the row
  always_ff @(posedge clk) begin
    chain_out <= chain_in | word_in;
  end

endmodule
