// ----------------------------------------------------------------------
// lsd_response.sv
// Response register driving the east port
// ----------------------------------------------------------------------

module lsd_response
  import lsd_pkg::*;
(
  input  logic                   clk,
  input  logic [3:1]             stage_n,
  input  logic                   top_rst_n,

  input  logic                   read_valid,
  input  logic [RESULT_BITS-1:0] north_chain,
  input  logic [RESULT_BITS-1:0] north_word,
  input  logic [RESULT_BITS-1:0] south_chain,
  input  logic [RESULT_BITS-1:0] south_word,

  output logic                   llr_valid,
  output logic [RESULT_BITS-1:0] llr_data
);

  logic reset_clear;

  // LLR valid
  // The first three stages are taken in directly, because a word is
  // discarded one cycle after rst_n falls while stage 4 clears the valid
  // pipeline only four cycles later. The raw rst_n is left out so that
  // no path runs from the west pin to this register in one cycle.
  assign reset_clear = stage_n[1] & stage_n[2] & stage_n[3];

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= read_valid & reset_clear;
    end
  end

  // LLR word
  always_ff @(posedge clk) begin
    llr_data <= north_chain | north_word | south_chain | south_word;
  end

endmodule
