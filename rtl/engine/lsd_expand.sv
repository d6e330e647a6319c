// ----------------------------------------------------------------------
// lsd_expand.sv
// Node expansion pipeline of the four search slots
// ----------------------------------------------------------------------

module lsd_expand
  import lsd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Slot at stage 1
  input  logic            stage1_run,
  input  logic            stage1_last,

  // Slot at stage 4, with the context of its next expansion
  input  logic            stage4_start,
  input  logic [191:0]    stage4_chan,
  input  logic [111:0]    stage4_rx,
  input  logic [119:0]    stage4_prior,

  // Root of a search that starts at stage 4
  input  logic [13:0]     root_received,
  input  logic [11:0]     root_diagonal,
  input  logic [14:0]     root_prior,

  // Path store, read for b at stage 3 and for the leaf path at stage 4,
  // and written with the partial sums at stage 5
  input  logic [6*18-1:0] level_sum_b,
  input  logic [20:0]     path_indices,
  output logic            path_write,
  output logic [8:2]      path_select,
  output logic [8:2]      parent_select,
  output logic [2:0]      path_index,
  output logic [6*18-1:0] path_sums,
  input  logic [6*18-1:0] parent_sums,

  // Node store front, compared at stage 2 and read at stage 3
  output logic [3:0]      front_floor,
  output logic [15:0]     front_radius,
  input  logic [8:2]      front_inside,
  output logic [8:2]      front_select,
  input  logic [14:0]     front_metric,
  input  logic [2:0]      front_index,

  // Node store update, slot at stage 4
  output logic            pop,
  output logic [8:2]      pop_select,
  output logic            store_write,
  output logic [8:2]      store_select,
  output logic [7*15-1:0] store_metric,
  output logic [7*3-1:0]  store_index,
  output logic [6:0]      store_valid,

  // Candidate list, radius at stage 2, leaf comparison at stage 4 and
  // update at stage 5
  input  logic [15:0]     list_radius,
  output logic [4*15-1:0] compare_dist,
  output logic            list_clear,
  output logic            list_merge,
  output logic [4*15-1:0] leaf_dist,
  output logic [4*24-1:0] leaf_bits,

  // Last expansion of a search leaves stage 5
  output logic            stage5_last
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

  // d, 3d, 5d and 7d
  function automatic logic [4*15-1:0] multiples(input logic signed [11:0] diagonal);
    logic signed [14:0] single;
    single = 15'(diagonal);
    return {(single <<< 3) - single, (single <<< 2) + single, (single <<< 1) + single, single};
  endfunction

  // ====================================================================
  // Stage 1: cancel
  // ====================================================================

  // Node from stage 4 of the previous expansion of this slot, with the
  // value b and the context row of its children already selected
  logic               next_done;
  logic               next_first;
  logic [3:0]         next_level;
  logic [14:0]        next_metric;
  logic [15:0]        next_radius;
  logic signed [17:0] next_base;
  logic [4*15-1:0]    next_multiple;
  logic [14:0]        next_prior;

  logic stage1_work;

  assign stage1_work = stage1_run && !next_done;

  // Cancelled values e = b + (7 - 2x) * d of the children
  logic signed [17:0] error [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [14:0] multiple;
      multiple     = next_multiple[15 * k +: 15];
      error[3 - k] = next_base + 18'(multiple);
      error[4 + k] = next_base - 18'(multiple);
    end
  end

  // |e| clamped to 2047
  logic [10:0] magnitude [8];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic negative;
      logic saturate;
      negative = error[x][17];
      saturate = (error[x][17:11] != {7{negative}}) || (negative && error[x][10:0] == 11'd0);
      if (saturate) begin
        magnitude[x] = 11'd2047;
      end else if (negative) begin
        magnitude[x] = 11'd0 - error[x][10:0];
      end else begin
        magnitude[x] = error[x][10:0];
      end
    end
  end

  // Parent metric plus the a-priori penalty of each child
  logic [15:0] partial [8];

  always_comb begin
    logic [4:0] penalty_one  [3];
    logic [4:0] penalty_zero [3];
    for (int j = 0; j < 3; j++) begin
      logic signed [4:0] prior;
      prior           = next_prior[5 * j +: 5];
      penalty_one[j]  = prior[4] ? 5'd0 : prior;
      penalty_zero[j] = prior[4] ? 5'(-prior) : 5'd0;
    end
    for (int x = 0; x < 8; x++) begin
      logic [2:0] code;
      code       = gray(3'(x));
      partial[x] = 16'(next_metric)
                 + 16'(code[0] ? penalty_one[0] : penalty_zero[0])
                 + 16'(code[1] ? penalty_one[1] : penalty_zero[1])
                 + 16'(code[2] ? penalty_one[2] : penalty_zero[2]);
    end
  end

  // Stage 2 registers
  logic        stage2_work;
  logic        stage2_first;
  logic        stage2_last;
  logic [3:0]  stage2_level;
  logic [15:0] stage2_radius;
  logic [10:0] stage2_magnitude [8];
  logic [15:0] stage2_partial [8];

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
    stage2_level  <= next_level;
    stage2_radius <= next_radius;
    for (int x = 0; x < 8; x++) begin
      stage2_magnitude[x] <= magnitude[x];
      stage2_partial[x]   <= partial[x];
    end
  end

  // ====================================================================
  // Stage 2: child distances and store front
  // ====================================================================

  // (m * m) >> 8 plus the partial sum added above bit 8, so that one
  // carry chain gives the metric. The metric saturates at the start of
  // stage 3.
  logic [15:0] child_total [8];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [23:0] total;
      total          = 24'(square(stage2_magnitude[x])) + {stage2_partial[x], 8'd0};
      child_total[x] = total[23:8];
    end
  end

  // The list of this slot was last updated in the previous cycle and its
  // store one cycle before, so the node taken from the store when there is
  // no descent can be found from here on, with the radius of the next
  // expansion. Only levels at or above the expanded node are searched,
  // because the store that stage 4 replaces holds nothing inside the
  // radius when there is no descent, and the levels below it are emptied.
  assign front_floor  = stage2_level;
  assign front_radius = stage2_first ? RADIUS_INFINITE : list_radius;

  // Stage 3 registers
  logic        stage3_work;
  logic        stage3_first;
  logic        stage3_last;
  logic [3:0]  stage3_level;
  logic [15:0] stage3_radius;
  logic [15:0] stage3_total [8];
  logic [8:2]  stage3_front_inside;
  logic [15:0] stage3_front_radius;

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
    stage3_level        <= stage2_level;
    stage3_radius       <= stage2_radius;
    stage3_front_inside <= front_inside;
    stage3_front_radius <= front_radius;
    for (int x = 0; x < 8; x++) begin
      stage3_total[x] <= child_total[x];
    end
  end

  // ====================================================================
  // Stage 3: ranks, descent and store front
  // ====================================================================

  logic [14:0] stage3_metric [8];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      stage3_metric[x] = stage3_total[x][15] ? 15'(METRIC_MAX) : stage3_total[x][14:0];
    end
  end

  // Rank by counting. Child j is ahead of child i on a smaller metric, or
  // on an equal metric with a smaller index.
  logic [2:0] rank [8];
  logic [7:0] best;
  logic [7:0] in_radius;

  always_comb begin
    logic ahead [8][8];
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        ahead[i][j] = stage3_metric[i] <= stage3_metric[j];
        ahead[j][i] = !ahead[i][j];
      end
    end
    for (int i = 0; i < 8; i++) begin
      rank[i] = '0;
      best[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          rank[i] = rank[i] + 3'(ahead[j][i]);
          best[i] = best[i] && ahead[i][j];
        end
      end
      in_radius[i] = {1'b0, stage3_metric[i]} < stage3_radius;
    end
  end

  // Rank-0 child, expanded next when it is inside the radius. It has the
  // smallest metric, so it is inside exactly when any child is.
  logic        descend;
  logic [14:0] best_metric;
  logic [2:0]  best_index;
  logic [8:2]  child_select;

  always_comb begin
    best_metric = '0;
    best_index  = '0;
    for (int i = 0; i < 8; i++) begin
      best_metric = best_metric | (stage3_metric[i] & {15{best[i]}});
      best_index  = best_index | (3'(i) & {3{best[i]}});
    end
    for (int l = 2; l <= 8; l++) begin
      child_select[l] = stage3_level == 4'(l + 1);
    end
  end

  assign descend = stage3_work && stage3_level >= 4'd3 && in_radius != '0;

  // Deepest candidate level of the store
  logic front_found;

  always_comb begin
    for (int l = 2; l <= 8; l++) begin
      front_select[l] = stage3_front_inside[l];
      for (int m = 2; m < l; m++) begin
        front_select[l] = front_select[l] && !stage3_front_inside[m];
      end
    end
  end

  assign front_found = stage3_front_inside != '0;

  // Next node of this slot, and the sum of its parent's path in the row
  // of its children for both choices. The parent is the node at this
  // stage on a descent and one level above the store front otherwise.
  logic [8:2]  node_select;
  logic [2:0]  node_index;
  logic [17:0] child_sum_b;
  logic [17:0] front_sum_b;

  always_comb begin
    child_sum_b = '0;
    front_sum_b = '0;
    for (int l = 3; l <= 8; l++) begin
      child_sum_b = child_sum_b | (level_sum_b[18 * (l - 3) +: 18] & {18{stage3_level == 4'(l)}});
      front_sum_b = front_sum_b | (level_sum_b[18 * (l - 3) +: 18] & {18{front_select[l - 1]}});
    end
  end

  assign node_select = descend ? child_select : front_select;
  assign node_index  = descend ? best_index : front_index;

  // Stage 4 registers
  logic        stage4_work;
  logic        stage4_first;
  logic        stage4_final;
  logic        stage4_descend;
  logic [3:0]  stage4_level;
  logic [14:0] stage4_metric [8];
  logic [2:0]  stage4_rank [8];
  logic [7:0]  stage4_in_radius;
  logic [8:2]  stage4_child_select;
  logic        stage4_front_found;
  logic [8:2]  stage4_front_select;
  logic [8:2]  stage4_node_select;
  logic [8:2]  stage4_row_select;
  logic [2:0]  stage4_node_index;
  logic [17:0] stage4_child_sum_b;
  logic [17:0] stage4_front_sum_b;
  logic [14:0] stage4_best_metric;
  logic [14:0] stage4_front_metric;
  logic [15:0] stage4_radius;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_work    <= 1'b0;
      stage4_first   <= 1'b0;
      stage4_final   <= 1'b0;
      stage4_descend <= 1'b0;
    end else begin
      stage4_work    <= stage3_work;
      stage4_first   <= stage3_first;
      stage4_final   <= stage3_last;
      stage4_descend <= descend;
    end
  end

  always_ff @(posedge clk) begin
    stage4_level        <= stage3_level;
    stage4_in_radius    <= in_radius;
    stage4_child_select <= child_select;
    stage4_front_found  <= front_found;
    stage4_front_select <= front_select;
    stage4_node_select  <= node_select;
    stage4_node_index   <= node_index;
    stage4_child_sum_b  <= child_sum_b;
    stage4_front_sum_b  <= front_sum_b;
    stage4_best_metric  <= best_metric;
    stage4_front_metric <= front_metric;
    stage4_radius       <= stage3_front_radius;
    for (int x = 0; x < 8; x++) begin
      stage4_metric[x] <= stage3_metric[x];
      stage4_rank[x]   <= rank[x];
    end
  end

  // A second copy of the level select for the context row of b, kept as
  // a register of its own, because synthesis would otherwise merge it with
  // the first copy and one select tree would drive every multiplexer
  (* keep *)
  always_ff @(posedge clk) begin
    stage4_row_select <= node_select;
  end

  // ====================================================================
  // Stage 4: store update and next node
  // ====================================================================

  // Children in rank order
  logic [14:0] sorted_metric [8];
  logic [2:0]  sorted_index [8];
  logic [7:0]  sorted_in_radius;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      sorted_metric[p]    = '0;
      sorted_index[p]     = '0;
      sorted_in_radius[p] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (stage4_rank[i] == 3'(p)) begin
          sorted_metric[p]    = sorted_metric[p] | stage4_metric[i];
          sorted_index[p]     = sorted_index[p] | 3'(i);
          sorted_in_radius[p] = sorted_in_radius[p] | stage4_in_radius[i];
        end
      end
    end
  end

  logic leaves;

  assign leaves = stage4_level == 4'd2;

  // Ranks 1 to 7 replace the store of the children's level
  assign store_write  = stage4_work && !leaves;
  assign store_select = stage4_child_select;

  for (genvar e = 0; e < 7; e++) begin : g_store_entry
    assign store_metric[15 * e +: 15] = sorted_metric[e + 1];
    assign store_index[3 * e +: 3]    = sorted_index[e + 1];
    assign store_valid[e]             = sorted_in_radius[e + 1];
  end

  assign pop        = stage4_work && !stage4_descend && stage4_front_found;
  assign pop_select = stage4_front_select;

  logic [3:0] node_level;

  always_comb begin
    node_level = '0;
    for (int l = 2; l <= 8; l++) begin
      node_level = node_level | (4'(l) & {4{stage4_node_select[l]}});
    end
  end

  logic signed [3:0] symbol_negated;

  assign symbol_negated = 4'sd7 - 4'(2 * stage4_node_index);

  // Channel entries of the node's own column, for its partial sums
  logic [12:0] entry [6];

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      entry[r] = '0;
      for (int level = r + 3; level <= 8; level++) begin
        entry[r] = entry[r] | (matrix_entry(stage4_chan, r, level - 1) & {13{stage4_node_select[level]}});
      end
    end
  end

  // b = y - S - T[rc][rc+1] * v of the children, and their context row
  logic signed [13:0] received;
  logic signed [11:0] coupling;
  logic signed [11:0] diagonal;
  logic [14:0]        prior_row;
  logic signed [17:0] sum_b;
  logic signed [17:0] base;

  always_comb begin
    received  = '0;
    diagonal  = '0;
    prior_row = '0;
    for (int l = 2; l <= 8; l++) begin
      received  = received | (stage4_rx[14 * (l - 2) +: 14] & {14{stage4_row_select[l]}});
      diagonal  = diagonal | (stage4_chan[12 * ((l - 2) / 2) +: 12] & {12{stage4_row_select[l]}});
      prior_row = prior_row | (stage4_prior[15 * (l - 2) +: 15] & {15{stage4_row_select[l]}});
    end
    coupling = (stage4_chan[12 * 5 +: 12] & {12{stage4_row_select[3]}})
             | (stage4_chan[12 * 11 +: 12] & {12{stage4_row_select[5]}})
             | (stage4_chan[12 * 15 +: 12] & {12{stage4_row_select[7]}});
  end

  assign sum_b = stage4_descend ? stage4_child_sum_b : stage4_front_sum_b;
  assign base  = 18'(received) - sum_b + coupling * symbol_negated;

  // Next node of this slot, read by stage 1 in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_done  <= 1'b1;
      next_first <= 1'b0;
    end else begin
      next_done  <= !stage4_start && !(stage4_descend || pop);
      next_first <= stage4_start;
    end
  end

  // A new search takes its root from the spare context, because the slot
  // context is written in this cycle
  always_ff @(posedge clk) begin
    if (stage4_start) begin
      next_level    <= 4'd9;
      next_metric   <= '0;
      next_radius   <= RADIUS_INFINITE;
      next_base     <= 18'($signed(root_received));
      next_multiple <= multiples(root_diagonal);
      next_prior    <= root_prior;
    end else begin
      next_level    <= node_level;
      next_metric   <= stage4_descend ? stage4_best_metric : stage4_front_metric;
      next_radius   <= stage4_radius;
      next_base     <= base;
      next_multiple <= multiples(diagonal);
      next_prior    <= prior_row;
    end
  end

  // Stage 5 registers
  logic        stage5_merge;
  logic        stage5_first;
  logic        stage5_final;
  logic        stage5_write;
  logic [8:2]  stage5_select;
  logic [8:2]  stage5_parent_select;
  logic [2:0]  stage5_index;
  logic [12:0] stage5_entry [6];
  logic [14:0] stage5_dist [4];
  logic [2:0]  stage5_leaf_index [4];
  logic [20:0] stage5_path;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_merge <= 1'b0;
      stage5_first <= 1'b0;
      stage5_final <= 1'b0;
      stage5_write <= 1'b0;
    end else begin
      stage5_merge <= stage4_work && leaves;
      stage5_first <= stage4_first;
      stage5_final <= stage4_final;
      stage5_write <= (stage4_descend || pop) && !stage4_start;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_compare
    assign compare_dist[15 * j +: 15] = sorted_metric[j];
  end

  always_ff @(posedge clk) begin
    stage5_select        <= stage4_node_select;
    stage5_index         <= stage4_node_index;
    stage5_path          <= path_indices;
    for (int r = 0; r < 6; r++) begin
      stage5_entry[r] <= entry[r];
    end
    for (int j = 0; j < 4; j++) begin
      stage5_dist[j]       <= sorted_metric[j];
      stage5_leaf_index[j] <= sorted_index[j];
    end
  end

  // A kept copy of the level select for the read of the parent sums, for
  // the same reason
  (* keep *)
  always_ff @(posedge clk) begin
    stage5_parent_select <= stage4_node_select;
  end

  // ====================================================================
  // Stage 5: list and path update
  // ====================================================================

  // Partial sums of the node expanded next, written to the path store.
  // They are first read when that node is at stage 4, three cycles later.
  logic signed [3:0]  stage5_symbol;
  logic signed [3:0]  stage5_symbol_negated;
  logic signed [17:0] row_sum [6];

  assign stage5_symbol         = 4'(2 * stage5_index) - 4'sd7;
  assign stage5_symbol_negated = 4'sd7 - 4'(2 * stage5_index);

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      logic signed [11:0] value;
      logic signed [3:0]  factor;
      value      = stage5_entry[r][11:0];
      factor     = stage5_entry[r][12] ? stage5_symbol_negated : stage5_symbol;
      row_sum[r] = $signed(parent_sums[18 * r +: 18]) + value * factor;
    end
  end

  assign path_write    = stage5_write;
  assign path_select   = stage5_select;
  assign path_index    = stage5_index;
  assign parent_select = stage5_parent_select;

  for (genvar r = 0; r < 6; r++) begin : g_path_sums
    assign path_sums[18 * r +: 18] = row_sum[r];
  end

  // Ranks 0 to 3 of a level-2 node go to the list
  assign list_clear = stage5_first;
  assign list_merge = stage5_merge;

  for (genvar j = 0; j < 4; j++) begin : g_leaf
    assign leaf_dist[15 * j +: 15] = stage5_dist[j];
    for (genvar l = 2; l <= 8; l++) begin : g_level
      assign leaf_bits[24 * j + 3 * (l - 1) +: 3] = gray(stage5_path[3 * (l - 2) +: 3]);
    end
    assign leaf_bits[24 * j +: 3] = gray(stage5_leaf_index[j]);
  end

  assign stage5_last = stage5_final;

endmodule
