// ----------------------------------------------------------------------
// lsd_sequencer.sv
// Engine configuration and result write
// ----------------------------------------------------------------------

module lsd_sequencer
  import lsd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Registered write request
  input  logic                   request_wr_en,
  input  logic [1:0]             request_wr_sel,
  input  logic [WORD_BITS-1:0]   request_wr_data,

  // Configuration
  output logic [5:0]             budget,
  output logic [4:0]             scale,

  // LLRs and result context
  input  logic                   llr_valid,
  input  logic [191:0]           llr,
  input  logic [15:0]            result_tag,
  input  logic [ADDR_BITS-1:0]   result_addr,
  output logic                   result_done,

  // Result bank write
  output logic                   result_write,
  output logic [ADDR_BITS-1:0]   result_write_addr,
  output logic [RESULT_BITS-1:0] result_write_data,
  input  logic                   result_write_grant
);

  // ====================================================================
  // Configuration registers
  // ====================================================================

  logic config_write;
  logic config_clk;

  assign config_write = request_wr_en && (request_wr_sel == 2'(BANK_SEL_CONFIG));

  // The gate is also open during reset, so that the defaults are loaded.
  lsd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      budget <= 6'(BUDGET_DEFAULT);
      scale  <= 5'(SCALE_DEFAULT);
    end else begin
      budget <= request_wr_data[5:0];
      scale  <= request_wr_data[12:8];
    end
  end

  // ====================================================================
  // Result write
  // ====================================================================

  // A crossbar read of the result bank takes the cycle, and the write
  // follows in the next one.
  logic write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= result_write && !result_write_grant;
    end
  end

  assign result_write      = llr_valid || write_pending;
  assign result_write_addr = result_addr;
  assign result_write_data = {result_tag, llr};
  assign result_done       = result_write_grant;

endmodule
