// ----------------------------------------------------------------------
// lsd_bank_port.sv
// Bank port registers and SRAM port multiplexers
// ----------------------------------------------------------------------

module lsd_bank_port
  import lsd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Crossbar side
  input  logic                   bank_wr_en,
  input  logic [1:0]             bank_wr_sel,
  input  logic [ADDR_BITS-1:0]   bank_wr_addr,
  input  logic [WORD_BITS-1:0]   bank_wr_data,
  input  logic                   bank_rd_en,
  input  logic [ADDR_BITS-1:0]   bank_rd_addr,
  output logic [RESULT_BITS-1:0] bank_rd_data,

  // Registered write request
  output logic                   request_wr_en,
  output logic [1:0]             request_wr_sel,
  output logic [ADDR_BITS-1:0]   request_wr_addr,
  output logic [WORD_BITS-1:0]   request_wr_data,

  // Engine accesses
  input  logic                   channel_read,
  input  logic [ADDR_BITS-1:0]   channel_read_addr,
  input  logic                   vector_read,
  input  logic [ADDR_BITS-1:0]   vector_read_addr,
  output logic                   vector_read_grant,
  input  logic                   result_write,
  input  logic [ADDR_BITS-1:0]   result_write_addr,
  input  logic [RESULT_BITS-1:0] result_write_data,
  output logic                   result_write_grant,

  // Channel bank
  output logic                   channel_ce,
  output logic                   channel_we,
  output logic [ADDR_BITS-1:0]   channel_addr,
  output logic [WORD_BITS-1:0]   channel_wdata,

  // Vector bank
  output logic                   vector_ce,
  output logic                   vector_we,
  output logic [ADDR_BITS-1:0]   vector_addr,
  output logic [WORD_BITS-1:0]   vector_wdata,

  // Result bank
  output logic                   result_ce,
  output logic                   result_we,
  output logic [ADDR_BITS-1:0]   result_addr,
  output logic [WORD_BITS-1:0]   result_wdata,
  input  logic [WORD_BITS-1:0]   result_rdata
);

  // ====================================================================
  // Input registers
  // ====================================================================

  logic                 request_rd_en;
  logic [ADDR_BITS-1:0] request_rd_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_wr_en  <= 1'b0;
      request_wr_sel <= '0;
      request_rd_en  <= 1'b0;
    end else begin
      request_wr_en  <= bank_wr_en;
      request_wr_sel <= bank_wr_sel;
      request_rd_en  <= bank_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    request_wr_addr <= bank_wr_addr;
    request_wr_data <= bank_wr_data;
    request_rd_addr <= bank_rd_addr;
  end

  // ====================================================================
  // Crossbar requests
  // ====================================================================

  logic crossbar_channel_write;
  logic crossbar_vector_write;

  assign crossbar_channel_write = request_wr_en && (request_wr_sel == 2'(BANK_SEL_CHANNEL));
  assign crossbar_vector_write  = request_wr_en && (request_wr_sel == 2'(BANK_SEL_VECTOR));

  // ====================================================================
  // Channel bank
  // ====================================================================

  // The channel read is issued with a vector write held in the request
  // register, so it never meets a crossbar channel write in the same cycle.
  assign channel_ce    = crossbar_channel_write || channel_read;
  assign channel_we    = crossbar_channel_write;
  assign channel_addr  = crossbar_channel_write ? request_wr_addr : channel_read_addr;
  assign channel_wdata = request_wr_data;

  // ====================================================================
  // Vector bank
  // ====================================================================

  assign vector_read_grant = vector_read && !crossbar_vector_write;

  assign vector_ce    = crossbar_vector_write || vector_read;
  assign vector_we    = crossbar_vector_write;
  assign vector_addr  = crossbar_vector_write ? request_wr_addr : vector_read_addr;
  assign vector_wdata = request_wr_data;

  // ====================================================================
  // Result bank
  // ====================================================================

  assign result_write_grant = result_write && !request_rd_en;

  assign result_ce    = request_rd_en || result_write;
  assign result_we    = result_write_grant;
  assign result_addr  = request_rd_en ? request_rd_addr : result_write_addr;
  assign result_wdata = {{(WORD_BITS - RESULT_BITS){1'b0}}, result_write_data};

  // ====================================================================
  // Output register
  // ====================================================================

  logic read_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return <= 1'b0;
    end else begin
      read_return <= request_rd_en;
    end
  end

  // The word is forced to zero in every cycle without a returning read.
  always_ff @(posedge clk) begin
    bank_rd_data <= result_rdata[RESULT_BITS-1:0] & {RESULT_BITS{read_return}};
  end

endmodule
