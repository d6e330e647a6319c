// ----------------------------------------------------------------------
// lsd_engine_model.sv
// Behavioural engine model for the top unit test
// ----------------------------------------------------------------------

module lsd_engine
  import lsd_pkg::*;
#(
  parameter int LIST_SIZE = lsd_pkg::LIST_SIZE
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bank_wr_en,
  input  logic [1:0]             bank_wr_sel,
  input  logic [ADDR_BITS-1:0]   bank_wr_addr,
  input  logic [WORD_BITS-1:0]   bank_wr_data,
  input  logic                   bank_rd_en,
  input  logic [ADDR_BITS-1:0]   bank_rd_addr,
  output logic [RESULT_BITS-1:0] bank_rd_data,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // Result write this many cycles after the vector is in the input register
  localparam int RESULT_DELAY = 160;

  logic [1:0]             reset_stage;
  logic                   engine_rst_n;
  logic                   in_wr_en;
  logic [1:0]             in_wr_sel;
  logic [ADDR_BITS-1:0]   in_wr_addr;
  logic [WORD_BITS-1:0]   in_wr_data;
  logic                   in_rd_en;
  logic [ADDR_BITS-1:0]   in_rd_addr;
  logic [WORD_BITS-1:0]   channel_bank [0:63];
  logic [RESULT_BITS-1:0] result_bank  [0:63];
  logic [5:0]             budget;
  logic [4:0]             scaling;
  logic                   sram_valid;
  logic [RESULT_BITS-1:0] sram_q;
  logic [7:0]             now;
  logic                   pending_valid [0:255];
  logic [ADDR_BITS-1:0]   pending_addr  [0:255];
  logic [RESULT_BITS-1:0] pending_word  [0:255];
  logic [WORD_BITS-1:0]   channel_word;
  logic [RESULT_BITS-1:0] result_word;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], rst_n};
  end

  assign engine_rst_n = reset_stage[1];

  // Input register
  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      in_wr_en <= 1'b0;
      in_rd_en <= 1'b0;
    end else begin
      in_wr_en <= bank_wr_en;
      in_rd_en <= bank_rd_en;
    end
    in_wr_sel  <= bank_wr_sel;
    in_wr_addr <= bank_wr_addr;
    in_wr_data <= bank_wr_data;
    in_rd_addr <= bank_rd_addr;
  end

  // The channel bank is read in the vector-write cycle itself
  assign channel_word = channel_bank[in_wr_data[253:248]];
  assign result_word  = {in_wr_data[247:232],
                         in_wr_data[191:0] ^ channel_word[191:0] ^ {16{1'b0, scaling, budget}}};

  always_ff @(posedge clk) begin
    now <= now + 8'd1;
    if (!engine_rst_n) begin
      budget  <= 6'd32;
      scaling <= 5'd16;
      for (int slot = 0; slot < 256; slot++) begin
        pending_valid[slot] <= 1'b0;
      end
    end else begin
      if (in_wr_en && in_wr_sel == 2'd0) begin
        channel_bank[in_wr_addr] <= in_wr_data;
      end
      if (in_wr_en && in_wr_sel == 2'd2) begin
        budget  <= in_wr_data[5:0];
        scaling <= in_wr_data[12:8];
      end
      if (in_wr_en && in_wr_sel == 2'd1) begin
        pending_valid[8'(now + RESULT_DELAY)] <= 1'b1;
        pending_addr[8'(now + RESULT_DELAY)]  <= in_wr_addr;
        pending_word[8'(now + RESULT_DELAY)]  <= result_word;
      end
      if (pending_valid[now]) begin
        result_bank[pending_addr[now]] <= pending_word[now];
        pending_valid[now]             <= 1'b0;
      end
    end
  end

  // Result bank read, then output register
  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      sram_valid   <= 1'b0;
      bank_rd_data <= '0;
    end else begin
      sram_valid   <= in_rd_en;
      bank_rd_data <= sram_valid ? sram_q : '0;
    end
    sram_q <= result_bank[in_rd_addr];
  end

endmodule
