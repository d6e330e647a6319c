// ----------------------------------------------------------------------
// lsd_scheduler.sv
// Result read release and LLR valid pipeline
// ----------------------------------------------------------------------

module lsd_scheduler
  import lsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 vector_accept,
  input  logic [8:0]           latency,

  output logic                 drained,
  output logic [7:0]           read_en,
  output logic [ADDR_BITS-1:0] read_addr,
  output logic                 read_valid
);

  // A vector seen in the west port register in cycle a + 1 enters the
  // release line at position L - 10. It reaches position 0 in cycle
  // a + L - 8, so its read is in the request register in cycle a + L - 7.
  localparam int ENTRY_OFFSET = 10;
  localparam int LINE_LENGTH  = LATENCY_MAX - ENTRY_OFFSET + 1;
  localparam int FIRST_ENTRY  = LATENCY_MIN - ENTRY_OFFSET;
  localparam int VALID_STAGES = 7;

  logic [LINE_LENGTH-1:0]  release_line;
  logic [LINE_LENGTH-1:0]  line_next;
  logic                    read_issue;
  logic [8:0]              read_count;
  logic [VALID_STAGES-1:0] valid_pipe;
  logic [8:0]              drain_count;

  // ====================================================================
  // Release line
  // ====================================================================

  // One bit per cycle up to the release. The latency never changes while
  // a vector is in flight, so the entry point is a static decode.
  always_comb begin
    line_next = {1'b0, release_line[LINE_LENGTH-1:1]};
    for (int position = FIRST_ENTRY; position < LINE_LENGTH; position++) begin
      if (vector_accept && (latency == 9'(position + ENTRY_OFFSET))) begin
        line_next[position] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_line <= '0;
    end else begin
      release_line <= line_next;
    end
  end

  // ====================================================================
  // Read numbering
  // ====================================================================

  // Reads leave in acceptance order, so a counter of its own gives
  // vector n's engine and address.
  assign read_issue = release_line[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (read_issue) begin
      read_count <= read_count + 9'd1;
    end
  end

  assign read_en   = read_issue ? (8'b1 << read_count[2:0]) : 8'b0;
  assign read_addr = read_count[8:3];

  // ====================================================================
  // LLR valid pipeline
  // ====================================================================

  // Stage 0 runs beside the request register, stage 6 feeds the
  // response register's valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[VALID_STAGES-2:0], read_issue};
    end
  end

  assign read_valid = valid_pipe[VALID_STAGES-1];

  // ====================================================================
  // Drain counter
  // ====================================================================

  // Loaded with L - 1 by each vector, so it is zero from the cycle after
  // the last vector's LLR word on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (vector_accept) begin
      drain_count <= latency - 9'd1;
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 9'd1;
    end
  end

  assign drained = (drain_count == '0);

endmodule
