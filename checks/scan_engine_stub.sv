// ----------------------------------------------------------------------
// scan_engine_stub.sv
// Engine stand-in with one scan flop per chain
// ----------------------------------------------------------------------

module lsd_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_wr_en,
  input  logic [1:0]   bank_wr_sel,
  input  logic [5:0]   bank_wr_addr,
  input  logic [255:0] bank_wr_data,
  input  logic         bank_rd_en,
  input  logic [5:0]   bank_rd_addr,
  output logic [207:0] bank_rd_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign bank_rd_data = '0;

  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

endmodule
