// ----------------------------------------------------------------------
// lsd_loader.sv
// Problem loader and result context queue
// ----------------------------------------------------------------------

module lsd_loader
  import lsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Registered write request
  input  logic                 request_wr_en,
  input  logic [1:0]           request_wr_sel,
  input  logic [ADDR_BITS-1:0] request_wr_addr,
  input  logic [WORD_BITS-1:0] request_wr_data,

  // Channel bank read
  output logic                 channel_read,
  output logic [ADDR_BITS-1:0] channel_read_addr,
  input  logic [WORD_BITS-1:0] channel_rdata,

  // Vector bank read
  output logic                 vector_read,
  output logic [ADDR_BITS-1:0] vector_read_addr,
  input  logic                 vector_read_grant,
  input  logic [WORD_BITS-1:0] vector_rdata,

  // Search core load
  output logic                 load_valid,
  input  logic                 load_ready,
  output logic [191:0]         load_chan,
  output logic [111:0]         load_rx,
  output logic [119:0]         load_prior,

  // Result context
  output logic [15:0]          result_tag,
  output logic [ADDR_BITS-1:0] result_addr,
  input  logic                 result_done
);

  // A vector arrives at most every 32 cycles and its result is written
  // within 160 cycles, so five results can be outstanding.
  localparam int QUEUE_DEPTH  = 5;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // ====================================================================
  // Vector write
  // ====================================================================

  logic vector_write;

  assign vector_write = request_wr_en && (request_wr_sel == 2'(BANK_SEL_VECTOR));

  // The channel bank is read in the cycle of the vector write, which never
  // carries a channel write, so a channel word written after the vector
  // cannot reach it.
  assign channel_read      = vector_write;
  assign channel_read_addr = request_wr_data[253:248];

  // ====================================================================
  // Fetch control
  // ====================================================================

  logic                 fetch;
  logic                 vector_wait;
  logic [ADDR_BITS-1:0] fetch_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch       <= 1'b0;
      vector_wait <= 1'b0;
      load_valid  <= 1'b0;
    end else begin
      fetch       <= vector_write;
      vector_wait <= vector_read && !vector_read_grant;
      if (vector_read_grant) begin
        load_valid <= 1'b1;
      end else if (load_ready) begin
        load_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vector_write) begin
      fetch_addr <= request_wr_addr;
    end
  end

  // A crossbar write to the vector bank wins, and the read is repeated.
  assign vector_read      = fetch || vector_wait;
  assign vector_read_addr = fetch_addr;

  // ====================================================================
  // Channel register
  // ====================================================================

  logic         channel_clk;
  logic [191:0] channel_word;

  lsd_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel_word <= channel_rdata[191:0];
  end

  // ====================================================================
  // Problem
  // ====================================================================

  // The vector bank holds its read word until the next vector write, which
  // comes long after the load, so the received values and priors are taken
  // from the macro output without a register.
  assign load_chan  = channel_word;
  assign load_rx    = vector_rdata[111:0];
  assign load_prior = vector_rdata[231:112];

  // ====================================================================
  // Result context queue
  // ====================================================================

  logic [15:0]             queue_tag  [QUEUE_DEPTH];
  logic [ADDR_BITS-1:0]    queue_addr [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (vector_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (result_done) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vector_write) begin
      queue_tag[write_pointer]  <= request_wr_data[247:232];
      queue_addr[write_pointer] <= request_wr_addr;
    end
  end

  assign result_tag  = queue_tag[read_pointer];
  assign result_addr = queue_addr[read_pointer];

  // ====================================================================
  // Assertions
  // ====================================================================

`ifndef SYNTHESIS
  // Judged only after the first reset has reached this engine, because
  // until then its reset stages hold their power-up values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [POINTER_BITS:0] queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + (POINTER_BITS + 1)'(vector_write) - (POINTER_BITS + 1)'(result_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      queue_overflow : assert (!vector_write || result_done || queue_count < (POINTER_BITS + 1)'(QUEUE_DEPTH));
      queue_underflow : assert (!result_done || queue_count != '0);
      load_overrun : assert (!vector_write || !(fetch || vector_wait || load_valid));
    end
  end
`endif

endmodule
