// ----------------------------------------------------------------------
// lsd_top.sv
// Top level of the list sphere detector
// ----------------------------------------------------------------------

module lsd_top
  import lsd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   chan_valid,
  output logic                   chan_ready,
  input  logic [WORD_BITS-1:0]   chan_data,

  input  logic                   vec_valid,
  output logic                   vec_ready,
  input  logic [WORD_BITS-1:0]   vec_data,

  output logic                   llr_valid,
  output logic [RESULT_BITS-1:0] llr_data,

  input  logic                   scan_en,
  input  logic [35:0]            scan_in,
  output logic [35:0]            scan_out
);

  logic [4:1]             stage_n;
  logic                   engine_rst_n;
  logic                   top_rst_n;

  logic                   vector_accept;
  logic [8:0]             latency;
  logic                   drained;
  logic [7:0]             read_en;
  logic [ADDR_BITS-1:0]   read_addr;
  logic                   read_valid;

  logic [7:0]             req_wr_en;
  logic [1:0]             req_wr_sel;
  logic [ADDR_BITS-1:0]   req_wr_addr;
  logic [WORD_BITS-1:0]   req_wr_data;
  logic [7:0]             req_rd_en;
  logic [ADDR_BITS-1:0]   req_rd_addr;

  logic [1:0]             wr_sel_1;
  logic [ADDR_BITS-1:0]   wr_addr_1;
  logic [WORD_BITS-1:0]   wr_data_1;
  logic [ADDR_BITS-1:0]   rd_addr_1;
  logic [3:1]             north_wr_en_1;
  logic [3:1]             south_wr_en_1;
  logic [3:1]             north_rd_en_1;
  logic [3:1]             south_rd_en_1;

  logic [1:0]             wr_sel_2;
  logic [ADDR_BITS-1:0]   wr_addr_2;
  logic [WORD_BITS-1:0]   wr_data_2;
  logic [ADDR_BITS-1:0]   rd_addr_2;
  logic [3:2]             north_wr_en_2;
  logic [3:2]             south_wr_en_2;
  logic [3:2]             north_rd_en_2;
  logic [3:2]             south_rd_en_2;

  logic [1:0]             wr_sel_3;
  logic [ADDR_BITS-1:0]   wr_addr_3;
  logic [WORD_BITS-1:0]   wr_data_3;
  logic [ADDR_BITS-1:0]   rd_addr_3;
  logic [3:3]             north_wr_en_3;
  logic [3:3]             south_wr_en_3;
  logic [3:3]             north_rd_en_3;
  logic [3:3]             south_rd_en_3;

  logic [7:0]             engine_wr_en;
  logic [7:0]             engine_rd_en;
  logic [RESULT_BITS-1:0] engine_rd_data [0:7];
  logic [RESULT_BITS-1:0] north_chain    [1:3];
  logic [RESULT_BITS-1:0] south_chain    [1:3];

  // ====================================================================
  // Reset stages
  // ====================================================================

  lsd_reset_pipe u_reset_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .stage_n      (stage_n),
    .engine_rst_n (engine_rst_n),
    .top_rst_n    (top_rst_n)
  );

  // ====================================================================
  // Ingress and scheduler
  // ====================================================================

  lsd_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .stage_n       (stage_n[3:1]),
    .top_rst_n     (top_rst_n),
    .scan_en       (scan_en),
    .chan_valid    (chan_valid),
    .chan_ready    (chan_ready),
    .chan_data     (chan_data),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .vector_accept (vector_accept),
    .latency       (latency),
    .drained       (drained),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .req_wr_en     (req_wr_en),
    .req_wr_sel    (req_wr_sel),
    .req_wr_addr   (req_wr_addr),
    .req_wr_data   (req_wr_data),
    .req_rd_en     (req_rd_en),
    .req_rd_addr   (req_rd_addr)
  );

  lsd_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .vector_accept (vector_accept),
    .latency       (latency),
    .drained       (drained),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_valid    (read_valid)
  );

  // ====================================================================
  // Crossbar spine
  // ====================================================================

  // Column 0 takes the request register itself. Each hop serves its own
  // column and passes the request one column east.
  lsd_xbar_hop #(
    .COLUMN (1)
  ) u_xbar_hop_1 (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .wr_sel_in       (req_wr_sel),
    .wr_addr_in      (req_wr_addr),
    .wr_data_in      (req_wr_data),
    .rd_addr_in      (req_rd_addr),
    .north_wr_en_in  (req_wr_en[3:1]),
    .south_wr_en_in  (req_wr_en[7:5]),
    .north_rd_en_in  (req_rd_en[3:1]),
    .south_rd_en_in  (req_rd_en[7:5]),
    .wr_sel_out      (wr_sel_1),
    .wr_addr_out     (wr_addr_1),
    .wr_data_out     (wr_data_1),
    .rd_addr_out     (rd_addr_1),
    .north_wr_en_out (north_wr_en_1),
    .south_wr_en_out (south_wr_en_1),
    .north_rd_en_out (north_rd_en_1),
    .south_rd_en_out (south_rd_en_1)
  );

  lsd_xbar_hop #(
    .COLUMN (2)
  ) u_xbar_hop_2 (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .wr_sel_in       (wr_sel_1),
    .wr_addr_in      (wr_addr_1),
    .wr_data_in      (wr_data_1),
    .rd_addr_in      (rd_addr_1),
    .north_wr_en_in  (north_wr_en_1[3:2]),
    .south_wr_en_in  (south_wr_en_1[3:2]),
    .north_rd_en_in  (north_rd_en_1[3:2]),
    .south_rd_en_in  (south_rd_en_1[3:2]),
    .wr_sel_out      (wr_sel_2),
    .wr_addr_out     (wr_addr_2),
    .wr_data_out     (wr_data_2),
    .rd_addr_out     (rd_addr_2),
    .north_wr_en_out (north_wr_en_2),
    .south_wr_en_out (south_wr_en_2),
    .north_rd_en_out (north_rd_en_2),
    .south_rd_en_out (south_rd_en_2)
  );

  lsd_xbar_hop #(
    .COLUMN (3)
  ) u_xbar_hop_3 (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .wr_sel_in       (wr_sel_2),
    .wr_addr_in      (wr_addr_2),
    .wr_data_in      (wr_data_2),
    .rd_addr_in      (rd_addr_2),
    .north_wr_en_in  (north_wr_en_2[3:3]),
    .south_wr_en_in  (south_wr_en_2[3:3]),
    .north_rd_en_in  (north_rd_en_2[3:3]),
    .south_rd_en_in  (south_rd_en_2[3:3]),
    .wr_sel_out      (wr_sel_3),
    .wr_addr_out     (wr_addr_3),
    .wr_data_out     (wr_data_3),
    .rd_addr_out     (rd_addr_3),
    .north_wr_en_out (north_wr_en_3),
    .south_wr_en_out (south_wr_en_3),
    .north_rd_en_out (north_rd_en_3),
    .south_rd_en_out (south_rd_en_3)
  );

  // Engine enables
  assign engine_wr_en = {south_wr_en_3[3], south_wr_en_2[2], south_wr_en_1[1], req_wr_en[4],
                         north_wr_en_3[3], north_wr_en_2[2], north_wr_en_1[1], req_wr_en[0]};
  assign engine_rd_en = {south_rd_en_3[3], south_rd_en_2[2], south_rd_en_1[1], req_rd_en[4],
                         north_rd_en_3[3], north_rd_en_2[2], north_rd_en_1[1], req_rd_en[0]};

  // ====================================================================
  // North row
  // ====================================================================

  lsd_engine u_engine_0 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bank_wr_en   (engine_wr_en[0]),
    .bank_wr_sel  (req_wr_sel),
    .bank_wr_addr (req_wr_addr),
    .bank_wr_data (req_wr_data),
    .bank_rd_en   (engine_rd_en[0]),
    .bank_rd_addr (req_rd_addr),
    .bank_rd_data (engine_rd_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  lsd_engine u_engine_1 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bank_wr_en   (engine_wr_en[1]),
    .bank_wr_sel  (wr_sel_1),
    .bank_wr_addr (wr_addr_1),
    .bank_wr_data (wr_data_1),
    .bank_rd_en   (engine_rd_en[1]),
    .bank_rd_addr (rd_addr_1),
    .bank_rd_data (engine_rd_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  lsd_engine u_engine_2 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bank_wr_en   (engine_wr_en[2]),
    .bank_wr_sel  (wr_sel_2),
    .bank_wr_addr (wr_addr_2),
    .bank_wr_data (wr_data_2),
    .bank_rd_en   (engine_rd_en[2]),
    .bank_rd_addr (rd_addr_2),
    .bank_rd_data (engine_rd_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  lsd_engine u_engine_3 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bank_wr_en   (engine_wr_en[3]),
    .bank_wr_sel  (wr_sel_3),
    .bank_wr_addr (wr_addr_3),
    .bank_wr_data (wr_data_3),
    .bank_rd_en   (engine_rd_en[3]),
    .bank_rd_addr (rd_addr_3),
    .bank_rd_data (engine_rd_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // ====================================================================
  // South row
  // ====================================================================

  lsd_engine u_engine_4 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bank_wr_en   (engine_wr_en[4]),
    .bank_wr_sel  (req_wr_sel),
    .bank_wr_addr (req_wr_addr),
    .bank_wr_data (req_wr_data),
    .bank_rd_en   (engine_rd_en[4]),
    .bank_rd_addr (req_rd_addr),
    .bank_rd_data (engine_rd_data[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  lsd_engine u_engine_5 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bank_wr_en   (engine_wr_en[5]),
    .bank_wr_sel  (wr_sel_1),
    .bank_wr_addr (wr_addr_1),
    .bank_wr_data (wr_data_1),
    .bank_rd_en   (engine_rd_en[5]),
    .bank_rd_addr (rd_addr_1),
    .bank_rd_data (engine_rd_data[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  lsd_engine u_engine_6 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bank_wr_en   (engine_wr_en[6]),
    .bank_wr_sel  (wr_sel_2),
    .bank_wr_addr (wr_addr_2),
    .bank_wr_data (wr_data_2),
    .bank_rd_en   (engine_rd_en[6]),
    .bank_rd_addr (rd_addr_2),
    .bank_rd_data (engine_rd_data[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  lsd_engine u_engine_7 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bank_wr_en   (engine_wr_en[7]),
    .bank_wr_sel  (wr_sel_3),
    .bank_wr_addr (wr_addr_3),
    .bank_wr_data (wr_data_3),
    .bank_rd_en   (engine_rd_en[7]),
    .bank_rd_addr (rd_addr_3),
    .bank_rd_data (engine_rd_data[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  // ====================================================================
  // Return chains
  // ====================================================================

  // North strip
  lsd_return_hop u_return_north_1 (
    .clk       (clk),
    .chain_in  ('0),
    .word_in   (engine_rd_data[0]),
    .chain_out (north_chain[1])
  );

  lsd_return_hop u_return_north_2 (
    .clk       (clk),
    .chain_in  (north_chain[1]),
    .word_in   (engine_rd_data[1]),
    .chain_out (north_chain[2])
  );

  lsd_return_hop u_return_north_3 (
    .clk       (clk),
    .chain_in  (north_chain[2]),
    .word_in   (engine_rd_data[2]),
    .chain_out (north_chain[3])
  );

  // South strip
  lsd_return_hop u_return_south_1 (
    .clk       (clk),
    .chain_in  ('0),
    .word_in   (engine_rd_data[4]),
    .chain_out (south_chain[1])
  );

  lsd_return_hop u_return_south_2 (
    .clk       (clk),
    .chain_in  (south_chain[1]),
    .word_in   (engine_rd_data[5]),
    .chain_out (south_chain[2])
  );

  lsd_return_hop u_return_south_3 (
    .clk       (clk),
    .chain_in  (south_chain[2]),
    .word_in   (engine_rd_data[6]),
    .chain_out (south_chain[3])
  );

  // ====================================================================
  // Response register
  // ====================================================================

  lsd_response u_response (
    .clk         (clk),
    .stage_n     (stage_n[3:1]),
    .top_rst_n   (top_rst_n),
    .read_valid  (read_valid),
    .north_chain (north_chain[3]),
    .north_word  (engine_rd_data[3]),
    .south_chain (south_chain[3]),
    .south_word  (engine_rd_data[7]),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data)
  );

  // ====================================================================
  // Scan
  // ====================================================================

  // The top's own chains are stitched in the flow
  assign scan_out[35:32] = '0;

endmodule
