// ----------------------------------------------------------------------
// lsd_reset_pipe.sv
// Reset stages of the top level
// ----------------------------------------------------------------------

module lsd_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic [4:1] stage_n,
  output logic       engine_rst_n,
  output logic       top_rst_n
);

  // The engines add two stages of their own behind stage 2, so the top's
  // control logic takes stage 4 and leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    stage_n <= {stage_n[3:1], rst_n};
  end

  assign engine_rst_n = stage_n[2];
  assign top_rst_n    = stage_n[4];

endmodule
