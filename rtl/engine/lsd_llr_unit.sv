// ----------------------------------------------------------------------
// lsd_llr_unit.sv
// Max-log extrinsic LLRs of a finished candidate list
// ----------------------------------------------------------------------

module lsd_llr_unit
  import lsd_pkg::*;
#(
  parameter int LIST_SIZE = lsd_pkg::LIST_SIZE
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [4:0]                       scale,

  // Finished list
  input  logic                             list_valid,
  input  logic [LIST_SIZE*METRIC_BITS-1:0] list_dist,
  input  logic [LIST_SIZE*24-1:0]          list_bits,
  input  logic [LIST_SIZE-1:0]             list_used,
  input  logic [119:0]                     list_prior,

  // LLRs
  output logic                             llr_valid,
  output logic [191:0]                     llr
);

  // Three bits per cycle, bit k = 3 * group + lane
  localparam int LANES        = 3;
  localparam int GROUPS       = 8;
  localparam int DIFF_BITS    = METRIC_BITS + 3;
  localparam int T_BITS       = 12;
  localparam int T_HIGH       = 2 ** (T_BITS - 1) - 1;
  localparam int T_LOW        = -(2 ** (T_BITS - 1));
  localparam int PRODUCT_BITS = T_BITS + 6;
  localparam int LLR_LIMIT    = 127;

  // ====================================================================
  // Control
  // ====================================================================

  logic       capture_valid;
  logic       select_active;
  logic [2:0] select_group;
  logic       difference_valid;
  logic [2:0] difference_group;
  logic       scaling_valid;
  logic [2:0] scaling_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid    <= 1'b0;
      select_active    <= 1'b0;
      select_group     <= '0;
      difference_valid <= 1'b0;
      difference_group <= '0;
      scaling_valid    <= 1'b0;
      scaling_group    <= '0;
      llr_valid        <= 1'b0;
    end else begin
      capture_valid <= list_valid;

      if (capture_valid) begin
        select_active <= 1'b1;
        select_group  <= '0;
      end else if (select_active) begin
        select_active <= (select_group != 3'(GROUPS - 1));
        select_group  <= select_group + 1'b1;
      end

      difference_valid <= select_active;
      difference_group <= select_group;
      scaling_valid    <= difference_valid;
      scaling_group    <= difference_group;
      llr_valid        <= scaling_valid && (scaling_group == 3'(GROUPS - 1));
    end
  end

  // ====================================================================
  // List capture
  // ====================================================================

  // The list fields are valid only in the cycle of list_valid
  logic                   capture_clk;
  logic [METRIC_BITS-1:0] entry_dist [LIST_SIZE];
  logic [23:0]            entry_bits [LIST_SIZE];
  logic [LIST_SIZE-1:0]   entry_used;
  logic [119:0]           prior;

  lsd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (list_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      entry_dist[i] <= list_dist[i*METRIC_BITS +: METRIC_BITS];
      entry_bits[i] <= list_bits[i*24 +: 24];
    end
    entry_used <= list_used;
    prior      <= list_prior;
  end

  // ====================================================================
  // First used entry
  // ====================================================================

  // The list is in ascending order, so for every bit the first used entry
  // gives one of D1 and D0, and the first used entry with the other bit
  // value gives the second.
  logic                   first_clk;
  logic                   first_found;
  logic [METRIC_BITS-1:0] first_dist;
  logic [23:0]            first_bits;
  logic                   next_first_found;
  logic [METRIC_BITS-1:0] next_first_dist;
  logic [23:0]            next_first_bits;

  always_comb begin
    next_first_found = 1'b0;
    next_first_dist  = '0;
    next_first_bits  = '0;
    for (int i = 0; i < LIST_SIZE; i++) begin
      if (entry_used[i] && !next_first_found) begin
        next_first_dist = entry_dist[i];
        next_first_bits = entry_bits[i];
      end
      next_first_found = next_first_found || entry_used[i];
    end
  end

  lsd_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_found <= next_first_found;
    first_dist  <= next_first_dist;
    first_bits  <= next_first_bits;
  end

  // ====================================================================
  // Lanes
  // ====================================================================

  logic                   select_clk;
  logic                   difference_clk;
  logic [LLR_BITS-1:0]    next_llr [LANES];

  lsd_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_active),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  lsd_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Bit k = LANES * group + lane of every entry, grouped for the select
    logic [LIST_SIZE-1:0]  column     [GROUPS];
    logic                  first_of   [GROUPS];
    logic [PRIOR_BITS-1:0] prior_of   [GROUPS];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      for (genvar i = 0; i < LIST_SIZE; i++) begin : g_entry
        assign column[group][i] = entry_bits[i][group*LANES+lane];
      end
      assign first_of[group] = first_bits[group*LANES+lane];
      assign prior_of[group] = prior[(group*LANES+lane)*PRIOR_BITS +: PRIOR_BITS];
    end

    // ------------------------------------------------------------------
    // Select stage
    // ------------------------------------------------------------------

    logic                   next_other_found;
    logic [METRIC_BITS-1:0] next_other_dist;
    logic                   next_first_bit;
    logic [PRIOR_BITS-1:0]  next_prior;
    logic [LIST_SIZE-1:0]   other;

    assign next_first_bit = first_of[select_group];
    assign next_prior     = prior_of[select_group];
    assign other          = entry_used & (column[select_group] ^ {LIST_SIZE{next_first_bit}});

    // Priority select of the first entry with the other bit value
    always_comb begin
      next_other_found = 1'b0;
      next_other_dist  = '0;
      for (int i = 0; i < LIST_SIZE; i++) begin
        if (other[i] && !next_other_found) begin
          next_other_dist = entry_dist[i];
        end
        next_other_found = next_other_found || other[i];
      end
    end

    logic                   other_found;
    logic [METRIC_BITS-1:0] other_dist;
    logic                   first_bit;
    logic [PRIOR_BITS-1:0]  lane_prior;

    always_ff @(posedge select_clk) begin
      other_found <= next_other_found;
      other_dist  <= next_other_dist;
      first_bit   <= next_first_bit;
      lane_prior  <= next_prior;
    end

    // ------------------------------------------------------------------
    // Difference stage
    // ------------------------------------------------------------------

    logic                        next_force_high;
    logic                        next_force_low;
    logic [T_BITS-1:0]           next_t;
    logic signed [DIFF_BITS-1:0] distance_one;
    logic signed [DIFF_BITS-1:0] distance_zero;
    logic signed [DIFF_BITS-1:0] prior_value;
    logic signed [DIFF_BITS-1:0] t_full;

    // No entry with the bit at 1 gives +127, none at 0 gives -127
    assign next_force_high = !first_found || (!other_found && !first_bit);
    assign next_force_low  = first_found && !other_found && first_bit;

    assign distance_one  = DIFF_BITS'(first_bit ? first_dist : other_dist);
    assign distance_zero = DIFF_BITS'(first_bit ? other_dist : first_dist);
    assign prior_value   = DIFF_BITS'($signed(lane_prior));
    assign t_full        = distance_one - distance_zero - prior_value;

    // Saturation to 12 bits leaves every clamped LLR unchanged for a
    // scaling of 1 and above.
    always_comb begin
      if (t_full > DIFF_BITS'(T_HIGH)) begin
        next_t = T_BITS'(T_HIGH);
      end else if (t_full < DIFF_BITS'(T_LOW)) begin
        next_t = T_BITS'(T_LOW);
      end else begin
        next_t = t_full[T_BITS-1:0];
      end
    end

    logic              force_high;
    logic              force_low;
    logic [T_BITS-1:0] t_value;

    always_ff @(posedge difference_clk) begin
      force_high <= next_force_high;
      force_low  <= next_force_low;
      t_value    <= next_t;
    end

    // ------------------------------------------------------------------
    // Scaling stage
    // ------------------------------------------------------------------

    logic signed [PRODUCT_BITS-1:0] product;
    logic signed [PRODUCT_BITS-1:0] quotient;

    assign product  = PRODUCT_BITS'($signed(t_value)) * PRODUCT_BITS'($signed({1'b0, scale}));
    assign quotient = product >>> 4;

    always_comb begin
      if (force_high) begin
        next_llr[lane] = LLR_BITS'(LLR_LIMIT);
      end else if (force_low) begin
        next_llr[lane] = LLR_BITS'(-LLR_LIMIT);
      end else if (quotient > PRODUCT_BITS'(LLR_LIMIT)) begin
        next_llr[lane] = LLR_BITS'(LLR_LIMIT);
      end else if (quotient < PRODUCT_BITS'(-LLR_LIMIT)) begin
        next_llr[lane] = LLR_BITS'(-LLR_LIMIT);
      end else begin
        next_llr[lane] = quotient[LLR_BITS-1:0];
      end
    end

  end

  // ====================================================================
  // LLR register
  // ====================================================================

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                group_clk;
    logic [LLR_BITS-1:0] group_llr [LANES];

    lsd_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (scaling_valid && (scaling_group == 3'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_llr[lane] <= next_llr[lane];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign llr[(group*LANES+lane)*LLR_BITS +: LLR_BITS] = group_llr[lane];
    end
  end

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      list_overrun : assert (!list_valid || !(capture_valid || select_active || difference_valid || scaling_valid));
    end
  end
`endif

endmodule
