// ----------------------------------------------------------------------
// lsd_expand.sv
// Four-stage node expansion pipeline
// ----------------------------------------------------------------------

module lsd_expand
  import lsd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Slot at stage 1
  input  logic            stage1_run,
  input  logic            stage1_last,
  input  logic [191:0]    stage1_chan,
  input  logic [111:0]    stage1_rx,
  input  logic [119:0]    stage1_prior,

  // Slot at stage 4 takes a new search
  input  logic            stage4_start,

  // Path store
  output logic            path_write,
  output logic [3:0]      path_level,
  output logic [2:0]      path_index,
  output logic [6*18-1:0] path_sums,
  output logic [3:0]      parent_level,
  input  logic [6*18-1:0] parent_sums,
  input  logic [17:0]     parent_sum_b,
  input  logic [20:0]     path_indices,

  // Node store
  output logic [3:0]      pop_floor,
  output logic [15:0]     pop_radius,
  input  logic            pop_found,
  input  logic [3:0]      pop_level,
  input  logic [14:0]     pop_metric,
  input  logic [2:0]      pop_index,
  output logic            pop,
  output logic            store_write,
  output logic [3:0]      store_level,
  output logic [7*15-1:0] store_metric,
  output logic [7*3-1:0]  store_index,
  output logic [6:0]      store_valid,

  // Candidate list
  input  logic [15:0]     list_radius,
  output logic            list_clear,
  output logic            list_merge,
  output logic [4*15-1:0] leaf_dist,
  output logic [4*24-1:0] leaf_bits,

  // Last expansion of a search leaves stage 4
  output logic            stage4_last
);

  // Radius with bit 15 set is infinite
  localparam logic [15:0] RADIUS_INFINITE = 16'h8000;

  // ====================================================================
  // Channel matrix entries
  // ====================================================================

  // Entry T[r][c] above the diagonal as {negate, value}. A -Im entry
  // returns Im with the negate flag set, and the product negates the symbol.
  function automatic logic [12:0] matrix_entry(input logic [191:0] chan, input int r, input int c);
    int i;
    int j;
    int pair;
    logic [11:0] re;
    logic [11:0] im;
    i = r / 2;
    j = c / 2;
    if (j == i) begin
      return 13'd0;
    end
    pair = (i == 0) ? j - 1 : (i == 1) ? j + 1 : 5;
    re   = chan[12 * (4 + 2 * pair) +: 12];
    im   = chan[12 * (5 + 2 * pair) +: 12];
    if (r % 2 == c % 2) begin
      return {1'b0, re};
    end
    if (r % 2 == 0) begin
      return {1'b1, im};
    end
    return {1'b0, im};
  endfunction

  function automatic logic [2:0] gray(input logic [2:0] x);
    return x ^ (x >> 1);
  endfunction

  // a * a with each cross product counted once
  function automatic logic [21:0] square(input logic [10:0] a);
    logic [21:0] total;
    logic [21:0] row;
    total = '0;
    for (int i = 0; i < 11; i++) begin
      row = '0;
      row[2 * i] = 1'b1;
      for (int j = i + 1; j < 11; j++) begin
        row[i + j + 1] = a[j];
      end
      total = total + (a[i] ? row : 22'd0);
    end
    return total;
  endfunction

  // ====================================================================
  // Stage 1: select and cancel
  // ====================================================================

  // Node from stage 4 of the previous expansion of this slot
  logic        next_done;
  logic        next_first;
  logic [3:0]  next_level;
  logic [2:0]  next_index;
  logic [14:0] next_metric;
  logic [15:0] next_radius;

  logic        stage1_work;
  logic [2:0]  child_row;
  logic signed [3:0] symbol;
  logic signed [3:0] symbol_negated;

  assign stage1_work    = stage1_run && !next_done;
  assign child_row      = 3'(next_level - 4'd2);
  assign symbol         = 4'(2 * next_index) - 4'sd7;
  assign symbol_negated = 4'sd7 - 4'(2 * next_index);

  // Partial sums of the node's own level
  logic signed [17:0] row_sum [6];

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      logic [12:0]        entry;
      logic signed [11:0] value;
      logic signed [3:0]  factor;
      entry = '0;
      for (int level = r + 3; level <= 8; level++) begin
        if (next_level == 4'(level)) begin
          entry = matrix_entry(stage1_chan, r, level - 1);
        end
      end
      value      = entry[11:0];
      factor     = entry[12] ? symbol_negated : symbol;
      row_sum[r] = $signed(parent_sums[18 * r +: 18]) + value * factor;
    end
  end

  assign path_write   = stage1_work && next_level <= 4'd8;
  assign path_level   = next_level;
  assign path_index   = next_index;
  assign parent_level = next_level + 4'd1;

  for (genvar r = 0; r < 6; r++) begin : g_path_sums
    assign path_sums[18 * r +: 18] = row_sum[r];
  end

  // Cancelled values e = y - S - T[rc][rc+1] * v + (7 - 2x) * d of the children
  logic signed [13:0] received;
  logic signed [11:0] coupling;
  logic signed [11:0] diagonal;
  logic signed [15:0] coupling_term;
  logic signed [14:0] diagonal_1;
  logic signed [14:0] diagonal_3;
  logic signed [14:0] diagonal_5;
  logic signed [14:0] diagonal_7;
  logic signed [17:0] error [8];

  always_comb begin
    received = stage1_rx[14 * child_row +: 14];
    diagonal = stage1_chan[12 * child_row[2:1] +: 12];
    case (next_level)
      4'd3:    coupling = stage1_chan[12 * 5 +: 12];
      4'd5:    coupling = stage1_chan[12 * 11 +: 12];
      4'd7:    coupling = stage1_chan[12 * 15 +: 12];
      default: coupling = '0;
    endcase
  end

  assign coupling_term = coupling * symbol_negated;
  assign diagonal_1    = 15'(diagonal);
  assign diagonal_3    = (diagonal_1 <<< 1) + diagonal_1;
  assign diagonal_5    = (diagonal_1 <<< 2) + diagonal_1;
  assign diagonal_7    = (diagonal_1 <<< 3) - diagonal_1;

  always_comb begin
    logic signed [17:0] base;
    base     = 18'(received) - $signed(parent_sum_b) + 18'(coupling_term);
    error[0] = base + 18'(diagonal_7);
    error[1] = base + 18'(diagonal_5);
    error[2] = base + 18'(diagonal_3);
    error[3] = base + 18'(diagonal_1);
    error[4] = base - 18'(diagonal_1);
    error[5] = base - 18'(diagonal_3);
    error[6] = base - 18'(diagonal_5);
    error[7] = base - 18'(diagonal_7);
  end

  // |e| clamped to 2047, as the ones' complement and a carry for stage 2
  logic [10:0] magnitude [8];
  logic [7:0]  magnitude_carry;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic negative;
      logic saturate;
      negative = error[x][17];
      saturate = (error[x][17:11] != {7{negative}}) || (negative && error[x][10:0] == 11'd0);
      if (saturate) begin
        magnitude[x]       = 11'd2047;
        magnitude_carry[x] = 1'b0;
      end else begin
        magnitude[x]       = error[x][10:0] ^ {11{negative}};
        magnitude_carry[x] = negative;
      end
    end
  end

  // A-priori penalties of the children
  logic [5:0] penalty [8];

  always_comb begin
    logic [4:0] penalty_one  [3];
    logic [4:0] penalty_zero [3];
    for (int j = 0; j < 3; j++) begin
      logic signed [4:0] prior;
      prior           = stage1_prior[5 * (3 * child_row + j) +: 5];
      penalty_one[j]  = prior[4] ? 5'd0 : prior;
      penalty_zero[j] = prior[4] ? 5'(-prior) : 5'd0;
    end
    for (int x = 0; x < 8; x++) begin
      logic [2:0] code;
      code       = gray(3'(x));
      penalty[x] = 6'(code[0] ? penalty_one[0] : penalty_zero[0])
                 + 6'(code[1] ? penalty_one[1] : penalty_zero[1])
                 + 6'(code[2] ? penalty_one[2] : penalty_zero[2]);
    end
  end

  // Stage 2 registers
  logic        stage2_work;
  logic        stage2_first;
  logic        stage2_last;
  logic [3:0]  stage2_level;
  logic [14:0] stage2_metric;
  logic [15:0] stage2_radius;
  logic [10:0] stage2_magnitude [8];
  logic [7:0]  stage2_carry;
  logic [5:0]  stage2_penalty [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_work  <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last  <= 1'b0;
    end else begin
      stage2_work  <= stage1_work;
      stage2_first <= stage1_run && next_first;
      stage2_last  <= stage1_run && stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    stage2_level     <= next_level;
    stage2_metric    <= next_metric;
    stage2_radius    <= next_radius;
    stage2_carry     <= magnitude_carry;
    for (int x = 0; x < 8; x++) begin
      stage2_magnitude[x] <= magnitude[x];
      stage2_penalty[x]   <= penalty[x];
    end
  end

  // ====================================================================
  // Stage 2: child distances
  // ====================================================================

  // (m * m) >> 8 with m = magnitude + carry, plus parent metric and
  // penalty added above bit 8 so that one carry chain gives the sum
  logic [14:0] child_metric [8];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [23:0] total;
      logic [10:0] carry_row;
      carry_row = stage2_carry[x] ? stage2_magnitude[x] : 11'd0;
      total     = 24'(square(stage2_magnitude[x]))
                + 24'({carry_row, 1'b0})
                + 24'(stage2_carry[x])
                + {1'b0, stage2_metric, 8'd0}
                + {10'd0, stage2_penalty[x], 8'd0};
      child_metric[x] = total[23] ? 15'(METRIC_MAX) : total[22:8];
    end
  end

  // Stage 3 registers
  logic        stage3_work;
  logic        stage3_first;
  logic        stage3_last;
  logic [3:0]  stage3_level;
  logic [15:0] stage3_radius;
  logic [14:0] stage3_metric [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_work  <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last  <= 1'b0;
    end else begin
      stage3_work  <= stage2_work;
      stage3_first <= stage2_first;
      stage3_last  <= stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    stage3_level  <= stage2_level;
    stage3_radius <= stage2_radius;
    for (int x = 0; x < 8; x++) begin
      stage3_metric[x] <= child_metric[x];
    end
  end

  // ====================================================================
  // Stage 3: ordering
  // ====================================================================

  // Rank by counting. Child j is ahead of child i on a smaller metric, or
  // on an equal metric with a smaller index.
  logic [2:0]  rank [8];
  logic [7:0]  in_radius;
  logic [14:0] sorted_metric [8];
  logic [2:0]  sorted_index [8];
  logic [7:0]  sorted_in_radius;

  always_comb begin
    logic not_greater [8][8];
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        not_greater[i][j] = stage3_metric[i] <= stage3_metric[j];
      end
    end
    for (int i = 0; i < 8; i++) begin
      rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        rank[i] = rank[i] + 3'(not_greater[j][i]);
      end
      for (int j = i + 1; j < 8; j++) begin
        rank[i] = rank[i] + 3'(!not_greater[i][j]);
      end
      in_radius[i] = {1'b0, stage3_metric[i]} < stage3_radius;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      sorted_metric[p] = '0;
      sorted_index[p]  = '0;
      sorted_in_radius[p] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (rank[i] == 3'(p)) begin
          sorted_metric[p] = sorted_metric[p] | stage3_metric[i];
          sorted_index[p]  = sorted_index[p] | 3'(i);
          sorted_in_radius[p] = sorted_in_radius[p] | in_radius[i];
        end
      end
    end
  end

  // Stage 4 registers
  logic        stage4_work;
  logic        stage4_first;
  logic        stage4_final;
  logic [3:0]  stage4_level;
  logic [14:0] stage4_metric [8];
  logic [2:0]  stage4_index [8];
  logic [7:0]  stage4_in_radius;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_work  <= 1'b0;
      stage4_first <= 1'b0;
      stage4_final <= 1'b0;
    end else begin
      stage4_work  <= stage3_work;
      stage4_first <= stage3_first;
      stage4_final <= stage3_last;
    end
  end

  always_ff @(posedge clk) begin
    stage4_level  <= stage3_level;
    stage4_in_radius <= sorted_in_radius;
    for (int p = 0; p < 8; p++) begin
      stage4_metric[p] <= sorted_metric[p];
      stage4_index[p]  <= sorted_index[p];
    end
  end

  // ====================================================================
  // Stage 4: store and path update
  // ====================================================================

  logic descend;
  logic leaves;

  assign descend = stage4_work && stage4_level >= 4'd3 && stage4_in_radius[0];
  assign leaves  = stage4_level == 4'd2;

  // Ranks 1 to 7 replace the store of the children's level
  assign store_write = stage4_work && !leaves;
  assign store_level = stage4_level - 4'd1;

  for (genvar e = 0; e < 7; e++) begin : g_store_entry
    assign store_metric[15 * e +: 15] = stage4_metric[e + 1];
    assign store_index[3 * e +: 3]    = stage4_index[e + 1];
    assign store_valid[e]             = stage4_in_radius[e + 1];
  end

  // Only levels at or above the expanded node are searched, because the
  // store just replaced holds nothing inside the radius when there is no
  // descent, and the levels below it are emptied
  assign pop_floor  = stage4_level;
  assign pop_radius = stage4_first ? RADIUS_INFINITE : list_radius;
  assign pop        = stage4_work && !descend && pop_found;

  // Ranks 0 to 3 of a level-2 node go to the list
  assign list_clear = stage4_first;
  assign list_merge = stage4_work && leaves;

  for (genvar j = 0; j < 4; j++) begin : g_leaf
    assign leaf_dist[15 * j +: 15] = stage4_metric[j];
    for (genvar l = 2; l <= 8; l++) begin : g_level
      assign leaf_bits[24 * j + 3 * (l - 1) +: 3] = gray(path_indices[3 * (l - 2) +: 3]);
    end
    assign leaf_bits[24 * j +: 3] = gray(stage4_index[j]);
  end

  assign stage4_last = stage4_final;

  // Next node of this slot, read by stage 1 in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_done  <= 1'b1;
      next_first <= 1'b0;
    end else begin
      next_done  <= !stage4_start && !(descend || pop);
      next_first <= stage4_start;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_start) begin
      next_level  <= 4'd9;
      next_index  <= '0;
      next_metric <= '0;
      next_radius <= RADIUS_INFINITE;
    end else begin
      next_level  <= descend ? stage4_level - 4'd1 : pop_level;
      next_index  <= descend ? stage4_index[0] : pop_index;
      next_metric <= descend ? stage4_metric[0] : pop_metric;
      next_radius <= pop_radius;
    end
  end

endmodule
