// ----------------------------------------------------------------------
// lsd_xbar_hop.sv
// Spine hop register of the request bus
// ----------------------------------------------------------------------

module lsd_xbar_hop
  import lsd_pkg::*;
#(
  parameter int COLUMN = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           wr_sel_in,
  input  logic [ADDR_BITS-1:0] wr_addr_in,
  input  logic [WORD_BITS-1:0] wr_data_in,
  input  logic [ADDR_BITS-1:0] rd_addr_in,
  input  logic [3:COLUMN]      north_wr_en_in,
  input  logic [3:COLUMN]      south_wr_en_in,
  input  logic [3:COLUMN]      north_rd_en_in,
  input  logic [3:COLUMN]      south_rd_en_in,

  output logic [1:0]           wr_sel_out,
  output logic [ADDR_BITS-1:0] wr_addr_out,
  output logic [WORD_BITS-1:0] wr_data_out,
  output logic [ADDR_BITS-1:0] rd_addr_out,
  output logic [3:COLUMN]      north_wr_en_out,
  output logic [3:COLUMN]      south_wr_en_out,
  output logic [3:COLUMN]      north_rd_en_out,
  output logic [3:COLUMN]      south_rd_en_out
);

  // ====================================================================
  // Enables of this column and the columns east of it
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_wr_en_out <= '0;
      south_wr_en_out <= '0;
      north_rd_en_out <= '0;
      south_rd_en_out <= '0;
    end else begin
      north_wr_en_out <= north_wr_en_in;
      south_wr_en_out <= south_wr_en_in;
      north_rd_en_out <= north_rd_en_in;
      south_rd_en_out <= south_rd_en_in;
    end
  end

  // ====================================================================
  // Request bus
  // ====================================================================

  always_ff @(posedge clk) begin
    wr_sel_out  <= wr_sel_in;
    wr_addr_out <= wr_addr_in;
    wr_data_out <= wr_data_in;
    rd_addr_out <= rd_addr_in;
  end

endmodule
