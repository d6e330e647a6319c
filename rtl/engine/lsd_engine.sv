// ----------------------------------------------------------------------
// lsd_engine.sv
// Engine partition of the list sphere detector
// ----------------------------------------------------------------------

module lsd_engine
  import lsd_pkg::*;
#(
  parameter int LIST_SIZE = lsd_pkg::LIST_SIZE
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Bank port
  input  logic                   bank_wr_en,
  input  logic [1:0]             bank_wr_sel,
  input  logic [ADDR_BITS-1:0]   bank_wr_addr,
  input  logic [WORD_BITS-1:0]   bank_wr_data,
  input  logic                   bank_rd_en,
  input  logic [ADDR_BITS-1:0]   bank_rd_addr,
  output logic [RESULT_BITS-1:0] bank_rd_data,

  // Scan
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // Chains are stitched in the flow
  assign scan_out = '0;

  // ====================================================================
  // Reset stages
  // ====================================================================

  logic [1:0] reset_stage;
  logic       engine_rst_n;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], rst_n};
  end

  assign engine_rst_n = reset_stage[1];

  // ====================================================================
  // Bank port
  // ====================================================================

  logic                   request_wr_en;
  logic [1:0]             request_wr_sel;
  logic [ADDR_BITS-1:0]   request_wr_addr;
  logic [WORD_BITS-1:0]   request_wr_data;

  logic                   channel_read;
  logic [ADDR_BITS-1:0]   channel_read_addr;
  logic                   vector_read;
  logic [ADDR_BITS-1:0]   vector_read_addr;
  logic                   vector_read_grant;
  logic                   result_write;
  logic [ADDR_BITS-1:0]   result_write_addr;
  logic [RESULT_BITS-1:0] result_write_data;
  logic                   result_write_grant;

  logic                   channel_ce;
  logic                   channel_we;
  logic [ADDR_BITS-1:0]   channel_addr;
  logic [WORD_BITS-1:0]   channel_wdata;
  logic [WORD_BITS-1:0]   channel_rdata;
  logic                   vector_ce;
  logic                   vector_we;
  logic [ADDR_BITS-1:0]   vector_addr;
  logic [WORD_BITS-1:0]   vector_wdata;
  logic [WORD_BITS-1:0]   vector_rdata;
  logic                   result_ce;
  logic                   result_we;
  logic [ADDR_BITS-1:0]   result_addr;
  logic [WORD_BITS-1:0]   result_wdata;
  logic [WORD_BITS-1:0]   result_rdata;

  lsd_bank_port u_bank_port (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .bank_wr_en         (bank_wr_en),
    .bank_wr_sel        (bank_wr_sel),
    .bank_wr_addr       (bank_wr_addr),
    .bank_wr_data       (bank_wr_data),
    .bank_rd_en         (bank_rd_en),
    .bank_rd_addr       (bank_rd_addr),
    .bank_rd_data       (bank_rd_data),
    .request_wr_en      (request_wr_en),
    .request_wr_sel     (request_wr_sel),
    .request_wr_addr    (request_wr_addr),
    .request_wr_data    (request_wr_data),
    .channel_read       (channel_read),
    .channel_read_addr  (channel_read_addr),
    .vector_read        (vector_read),
    .vector_read_addr   (vector_read_addr),
    .vector_read_grant  (vector_read_grant),
    .result_write       (result_write),
    .result_write_addr  (result_write_addr),
    .result_write_data  (result_write_data),
    .result_write_grant (result_write_grant),
    .channel_ce         (channel_ce),
    .channel_we         (channel_we),
    .channel_addr       (channel_addr),
    .channel_wdata      (channel_wdata),
    .vector_ce          (vector_ce),
    .vector_we          (vector_we),
    .vector_addr        (vector_addr),
    .vector_wdata       (vector_wdata),
    .result_ce          (result_ce),
    .result_we          (result_we),
    .result_addr        (result_addr),
    .result_wdata       (result_wdata),
    .result_rdata       (result_rdata)
  );

  // ====================================================================
  // SRAM banks
  // ====================================================================

  lsd_sram_bank u_channel_bank (
    .clk          (clk),
    .chip_enable  (channel_ce),
    .write_enable (channel_we),
    .address      (channel_addr),
    .write_data   (channel_wdata),
    .read_data    (channel_rdata)
  );

  lsd_sram_bank u_vector_bank (
    .clk          (clk),
    .chip_enable  (vector_ce),
    .write_enable (vector_we),
    .address      (vector_addr),
    .write_data   (vector_wdata),
    .read_data    (vector_rdata)
  );

  lsd_sram_bank u_result_bank (
    .clk          (clk),
    .chip_enable  (result_ce),
    .write_enable (result_we),
    .address      (result_addr),
    .write_data   (result_wdata),
    .read_data    (result_rdata)
  );

  // ====================================================================
  // Loader
  // ====================================================================

  logic                 load_valid;
  logic                 load_ready;
  logic [191:0]         load_chan;
  logic [111:0]         load_rx;
  logic [119:0]         load_prior;
  logic [15:0]          result_tag;
  logic [ADDR_BITS-1:0] result_context_addr;
  logic                 result_done;

  lsd_loader u_loader (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .scan_en           (scan_en),
    .request_wr_en     (request_wr_en),
    .request_wr_sel    (request_wr_sel),
    .request_wr_addr   (request_wr_addr),
    .request_wr_data   (request_wr_data),
    .channel_read      (channel_read),
    .channel_read_addr (channel_read_addr),
    .channel_rdata     (channel_rdata),
    .vector_read       (vector_read),
    .vector_read_addr  (vector_read_addr),
    .vector_read_grant (vector_read_grant),
    .vector_rdata      (vector_rdata),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_chan         (load_chan),
    .load_rx           (load_rx),
    .load_prior        (load_prior),
    .result_tag        (result_tag),
    .result_addr       (result_context_addr),
    .result_done       (result_done)
  );

  // ====================================================================
  // Search core
  // ====================================================================

  logic [5:0]                       budget;
  logic [4:0]                       scale;
  logic                             list_valid;
  logic [LIST_SIZE*METRIC_BITS-1:0] list_dist;
  logic [LIST_SIZE*24-1:0]          list_bits;
  logic [LIST_SIZE-1:0]             list_used;
  logic [119:0]                     list_prior;

  lsd_search #(
    .LIST_SIZE (LIST_SIZE)
  ) u_search (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .scan_en    (scan_en),
    .budget     (budget),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_chan  (load_chan),
    .load_rx    (load_rx),
    .load_prior (load_prior),
    .list_valid (list_valid),
    .list_dist  (list_dist),
    .list_bits  (list_bits),
    .list_used  (list_used),
    .list_prior (list_prior)
  );

  // ====================================================================
  // LLR unit
  // ====================================================================

  logic         llr_valid;
  logic [191:0] llr;

  lsd_llr_unit #(
    .LIST_SIZE (LIST_SIZE)
  ) u_llr_unit (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .scan_en    (scan_en),
    .scale      (scale),
    .list_valid (list_valid),
    .list_dist  (list_dist),
    .list_bits  (list_bits),
    .list_used  (list_used),
    .list_prior (list_prior),
    .llr_valid  (llr_valid),
    .llr        (llr)
  );

  // ====================================================================
  // Sequencer
  // ====================================================================

  lsd_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .scan_en            (scan_en),
    .request_wr_en      (request_wr_en),
    .request_wr_sel     (request_wr_sel),
    .request_wr_data    (request_wr_data),
    .budget             (budget),
    .scale              (scale),
    .llr_valid          (llr_valid),
    .llr                (llr),
    .result_tag         (result_tag),
    .result_addr        (result_context_addr),
    .result_done        (result_done),
    .result_write       (result_write),
    .result_write_addr  (result_write_addr),
    .result_write_data  (result_write_data),
    .result_write_grant (result_write_grant)
  );

endmodule
