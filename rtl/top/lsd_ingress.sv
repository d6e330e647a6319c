// ----------------------------------------------------------------------
// lsd_ingress.sv
// West ports, frame, configuration and request register
// ----------------------------------------------------------------------

module lsd_ingress
  import lsd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:1]           stage_n,
  input  logic                 top_rst_n,
  input  logic                 scan_en,

  input  logic                 chan_valid,
  output logic                 chan_ready,
  input  logic [WORD_BITS-1:0] chan_data,
  input  logic                 vec_valid,
  output logic                 vec_ready,
  input  logic [WORD_BITS-1:0] vec_data,

  output logic                 vector_accept,
  output logic [8:0]           latency,
  input  logic                 drained,
  input  logic [7:0]           read_en,
  input  logic [ADDR_BITS-1:0] read_addr,

  output logic [7:0]           req_wr_en,
  output logic [1:0]           req_wr_sel,
  output logic [ADDR_BITS-1:0] req_wr_addr,
  output logic [WORD_BITS-1:0] req_wr_data,
  output logic [7:0]           req_rd_en,
  output logic [ADDR_BITS-1:0] req_rd_addr
);

  logic                 reset_clear;
  logic [1:0]           phase;
  logic [1:0]           phase_next;
  logic                 hold_wait;
  logic                 hold_wait_next;
  logic                 hold_write;
  logic                 hold_write_next;
  logic                 release_frame;
  logic                 config_write;

  logic                 chan_port_valid;
  logic [WORD_BITS-1:0] chan_port_data;
  logic                 vec_port_valid;
  logic [WORD_BITS-1:0] vec_port_data;
  logic                 config_accept;
  logic [8:0]           vector_count;

  logic [5:0]           budget_field;
  logic [4:0]           scaling_field;
  logic [8:0]           latency_field;
  logic [5:0]           budget_clamped;
  logic [4:0]           scaling_clamped;
  logic [8:0]           latency_clamped;
  logic                 config_enable;
  logic                 config_clk;
  logic [5:0]           budget;
  logic [4:0]           scaling;
  logic [WORD_BITS-1:0] config_word;

  logic [7:0]           write_en;
  logic [1:0]           write_sel;
  logic [ADDR_BITS-1:0] write_addr;
  logic [WORD_BITS-1:0] write_data;

  // ====================================================================
  // Frame counter and configuration hold
  // ====================================================================

  // The ready registers are set one cycle ahead, so the next state is
  // formed here with the reset folded in.
  assign release_frame   = hold_wait & (phase == 2'd0) & drained;
  assign phase_next      = top_rst_n ? phase + 2'd1 : 2'd0;
  assign hold_wait_next  = top_rst_n & (config_accept | (hold_wait & ~release_frame));
  assign hold_write_next = top_rst_n & (release_frame | (hold_write & (phase != 2'd3)));
  assign config_write    = hold_write & (phase == 2'd1);

  always_ff @(posedge clk) begin
    phase      <= phase_next;
    hold_wait  <= hold_wait_next;
    hold_write <= hold_write_next;
  end

  // ====================================================================
  // Ready registers
  // ====================================================================

  // rst_n and the first three stages enter directly, because both ready
  // outputs must fall in the cycle after rst_n does.
  assign reset_clear = rst_n & stage_n[1] & stage_n[2] & stage_n[3];

  always_ff @(posedge clk) begin
    vec_ready  <= reset_clear & (phase_next == 2'd0) & ~(hold_wait_next | hold_write_next);
    chan_ready <= reset_clear & ((phase_next == 2'd1) | (phase_next == 2'd2));
  end

  // ====================================================================
  // West port registers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      chan_port_valid <= 1'b0;
      vec_port_valid  <= 1'b0;
    end else begin
      chan_port_valid <= chan_valid & chan_ready;
      vec_port_valid  <= vec_valid & vec_ready;
    end
  end

  always_ff @(posedge clk) begin
    chan_port_data <= chan_data;
    vec_port_data  <= vec_data;
  end

  assign vector_accept = vec_port_valid & ~vec_port_data[WORD_BITS-1];
  assign config_accept = vec_port_valid & vec_port_data[WORD_BITS-1];

  // ====================================================================
  // Vector numbering
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      vector_count <= '0;
    end else if (vector_accept) begin
      vector_count <= vector_count + 9'd1;
    end
  end

  // ====================================================================
  // Configuration clamping
  // ====================================================================

  assign budget_field  = vec_port_data[5:0];
  assign scaling_field = vec_port_data[12:8];
  assign latency_field = vec_port_data[24:16];

  always_comb begin
    budget_clamped = budget_field;
    if (budget_field < 6'(BUDGET_MIN)) begin
      budget_clamped = 6'(BUDGET_MIN);
    end
    if (budget_field > 6'(BUDGET_MAX)) begin
      budget_clamped = 6'(BUDGET_MAX);
    end
  end

  always_comb begin
    scaling_clamped = scaling_field;
    if (scaling_field < 5'(SCALE_MIN)) begin
      scaling_clamped = 5'(SCALE_MIN);
    end
    if (scaling_field > 5'(SCALE_MAX)) begin
      scaling_clamped = 5'(SCALE_MAX);
    end
  end

  always_comb begin
    latency_clamped = latency_field;
    if (latency_field < 9'(LATENCY_MIN)) begin
      latency_clamped = 9'(LATENCY_MIN);
    end
    if (latency_field > 9'(LATENCY_MAX)) begin
      latency_clamped = 9'(LATENCY_MAX);
    end
  end

  // ====================================================================
  // Configuration registers
  // ====================================================================

  // The gate is also open during reset, because a synchronous reset
  // loads nothing through a closed gate.
  assign config_enable = config_accept | ~top_rst_n;

  lsd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // The latency loads with the packet, ahead of the release frame. No
  // vector is accepted during the hold and entries already in the release
  // line keep their positions, so the new value first acts on the vector
  // accepted in cycle p + 4.
  always_ff @(posedge config_clk) begin
    if (!top_rst_n) begin
      budget  <= 6'(BUDGET_DEFAULT);
      scaling <= 5'(SCALE_DEFAULT);
      latency <= 9'(LATENCY_DEFAULT);
    end else begin
      budget  <= budget_clamped;
      scaling <= scaling_clamped;
      latency <= latency_clamped;
    end
  end

  assign config_word = {{(WORD_BITS-13){1'b0}}, scaling, 2'b00, budget};

  // ====================================================================
  // Request register
  // ====================================================================

  // At most one source is active in a cycle. Vectors and configuration
  // use the vector slot, channel words the two channel slots.
  always_comb begin
    write_en   = '0;
    write_sel  = 2'(BANK_SEL_VECTOR);
    write_addr = vector_count[8:3];
    write_data = vec_port_data;
    if (vector_accept) begin
      write_en = 8'b1 << vector_count[2:0];
    end
    if (chan_port_valid) begin
      write_en   = '1;
      write_sel  = 2'(BANK_SEL_CHANNEL);
      write_addr = chan_port_data[197:192];
      write_data = chan_port_data;
    end
    if (config_write) begin
      write_en   = '1;
      write_sel  = 2'(BANK_SEL_CONFIG);
      write_addr = '0;
      write_data = config_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      req_wr_en <= '0;
      req_rd_en <= '0;
    end else begin
      req_wr_en <= write_en;
      req_rd_en <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    req_wr_sel  <= write_sel;
    req_wr_addr <= write_addr;
    req_wr_data <= write_data;
    req_rd_addr <= read_addr;
  end

endmodule
