// ----------------------------------------------------------------------
// lsd_search.sv
// Search core with four interleaved search slots
// ----------------------------------------------------------------------

module lsd_search #(
  parameter int LIST_SIZE = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [5:0]              budget,
  input  logic                    load_valid,
  output logic                    load_ready,
  input  logic [191:0]            load_chan,
  input  logic [111:0]            load_rx,
  input  logic [119:0]            load_prior,
  output logic                    list_valid,
  output logic [LIST_SIZE*15-1:0] list_dist,
  output logic [LIST_SIZE*24-1:0] list_bits,
  output logic [LIST_SIZE-1:0]    list_used,
  output logic [119:0]            list_prior
);

  localparam int SLOTS = 4;

  // ====================================================================
  // Slot phase
  // ====================================================================

  // One-hot slot at stage 1, which is also the slot at stage 5. The slot
  // at stage 4 is the one after it, then stage 3 and stage 2.
  logic [SLOTS-1:0] phase;
  logic [SLOTS-1:0] phase_next;

  assign phase_next = rst_n ? {phase[2:0], phase[3]} : 4'b0001;

  // Copies of the one-hot slot for the wide multiplexers. Each copy is a
  // register of its own, so that every select tree stays small and starts
  // near its loads. A copy loads the next phase rotated to the stage it
  // serves, so it needs no reset of its own. The phase and the copies are
  // kept, because synthesis would otherwise merge those of one stage.
  (* keep *)
  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  localparam int LIST_COPIES    = (LIST_SIZE + 1) / 2;
  localparam int COMPARE_COPIES = (LIST_SIZE + 3) / 4;
  localparam int CONTEXT_COPIES = 8;
  localparam int PATH_COPIES    = 7;

  logic [SLOTS-1:0] next_stage2;
  logic [SLOTS-1:0] next_stage3;
  logic [SLOTS-1:0] next_stage4;

  assign next_stage4 = {phase_next[2:0], phase_next[3]};
  assign next_stage3 = {phase_next[1:0], phase_next[3:2]};
  assign next_stage2 = {phase_next[0], phase_next[3:1]};

  // Stage 2: store front compare and list radius
  logic [SLOTS*2-1:0]              compare_slot;
  logic [SLOTS-1:0]                radius_slot;

  // Stage 3: store front read and path read for b
  logic [SLOTS*2-1:0]              front_slot;
  logic [SLOTS*PATH_COPIES-1:0]    b_slot;

  // Stage 4: store update, slot context, leaf path and leaf compare
  logic [SLOTS-1:0]                store_slot;
  logic [SLOTS*CONTEXT_COPIES-1:0] context_slot;
  logic [SLOTS-1:0]                index_slot;
  logic [SLOTS*COMPARE_COPIES-1:0] leaf_slot;

  // Stage 5: path update and list update
  logic [SLOTS*PATH_COPIES-1:0]    path_slot;
  logic [SLOTS*LIST_COPIES-1:0]    list_slot;

  for (genvar c = 0; c < 2; c++) begin : g_front_slot
    (* keep *)
    always_ff @(posedge clk) begin
      compare_slot[SLOTS * c +: SLOTS] <= next_stage2;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      front_slot[SLOTS * c +: SLOTS] <= next_stage3;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    radius_slot <= next_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    store_slot <= next_stage4;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    index_slot <= next_stage4;
  end

  for (genvar c = 0; c < PATH_COPIES; c++) begin : g_path_slot
    (* keep *)
    always_ff @(posedge clk) begin
      b_slot[SLOTS * c +: SLOTS] <= next_stage3;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      path_slot[SLOTS * c +: SLOTS] <= phase_next;
    end
  end

  for (genvar c = 0; c < CONTEXT_COPIES; c++) begin : g_context_slot
    (* keep *)
    always_ff @(posedge clk) begin
      context_slot[SLOTS * c +: SLOTS] <= next_stage4;
    end
  end

  for (genvar c = 0; c < COMPARE_COPIES; c++) begin : g_leaf_slot
    (* keep *)
    always_ff @(posedge clk) begin
      leaf_slot[SLOTS * c +: SLOTS] <= next_stage4;
    end
  end

  for (genvar c = 0; c < LIST_COPIES; c++) begin : g_list_slot
    (* keep *)
    always_ff @(posedge clk) begin
      list_slot[SLOTS * c +: SLOTS] <= phase_next;
    end
  end

  logic [SLOTS-1:0] slot_stage4;

  assign slot_stage4 = {phase[2:0], phase[3]};

  // ====================================================================
  // Spare context
  // ====================================================================

  logic         spare_valid;
  logic         spare_clk;
  logic [191:0] spare_chan;
  logic [111:0] spare_rx;
  logic [119:0] spare_prior;
  logic         start;

  lsd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_chan  <= load_chan;
    spare_rx    <= load_rx;
    spare_prior <= load_prior;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (load_valid) begin
      spare_valid <= 1'b1;
    end else if (start) begin
      spare_valid <= 1'b0;
    end
  end

  assign load_ready = !spare_valid;

  // ====================================================================
  // Slot assignment and budget count
  // ====================================================================

  logic [SLOTS-1:0] active;
  logic [SLOTS-1:0] drain;
  logic [4:0]       count [SLOTS];
  logic [4:0]       stage1_count;
  logic             stage1_run;
  logic             stage1_last;
  logic             stage5_last;

  always_comb begin
    stage1_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      stage1_count = stage1_count | (count[s] & {5{phase[s]}});
    end
  end

  // A slot takes the spare context while it is at stage 4, so that its
  // first expansion enters stage 1 in the next cycle
  assign start       = spare_valid && (active & slot_stage4) == '0;
  assign stage1_run  = (active & phase) != '0;
  assign stage1_last = stage1_count == 5'(budget - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (stage1_run && stage1_last && phase[s]) begin
          active[s] <= 1'b0;
        end
        if (start && slot_stage4[s]) begin
          active[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (start && slot_stage4[s]) begin
        count[s] <= '0;
      end else if (stage1_run && phase[s]) begin
        count[s] <= count[s] + 5'd1;
      end
    end
  end

  // ====================================================================
  // Slot contexts
  // ====================================================================

  logic [191:0] context_chan  [SLOTS];
  logic [111:0] context_rx    [SLOTS];
  logic [119:0] context_prior [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_context
    logic context_clk;

    lsd_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (start && slot_stage4[s]),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    logic [191:0] chan;
    logic [111:0] rx;
    logic [119:0] prior;

    always_ff @(posedge context_clk) begin
      chan  <= spare_chan;
      rx    <= spare_rx;
      prior <= spare_prior;
    end

    assign context_chan[s]  = chan;
    assign context_rx[s]    = rx;
    assign context_prior[s] = prior;
  end

  // Context of the slot at stage 4 and of the slot at stage 1
  logic [191:0] stage4_chan;
  logic [111:0] stage4_rx;
  logic [119:0] stage4_prior;
  logic [119:0] stage1_prior;

  always_comb begin
    stage4_chan  = '0;
    stage4_rx    = '0;
    stage4_prior = '0;
    stage1_prior = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < 4; c++) begin
        stage4_chan[48 * c +: 48] = stage4_chan[48 * c +: 48] | (context_chan[s][48 * c +: 48] & {48{context_slot[SLOTS * c + s]}});
      end
      for (int c = 0; c < 2; c++) begin
        stage4_rx[56 * c +: 56]    = stage4_rx[56 * c +: 56] | (context_rx[s][56 * c +: 56] & {56{context_slot[SLOTS * (4 + c) + s]}});
        stage4_prior[60 * c +: 60] = stage4_prior[60 * c +: 60] | (context_prior[s][60 * c +: 60] & {60{context_slot[SLOTS * (6 + c) + s]}});
      end
      stage1_prior = stage1_prior | (context_prior[s] & {120{phase[s]}});
    end
  end

  // ====================================================================
  // Expansion pipeline, path store, node store and candidate list
  // ====================================================================

  logic                   path_write;
  logic [8:2]             path_select;
  logic [8:2]             parent_select;
  logic [2:0]             path_index;
  logic [6*18-1:0]        path_sums;
  logic [6*18-1:0]        parent_sums;
  logic [6*18-1:0]        level_sum_b;
  logic [20:0]            path_indices;

  logic [3:0]             front_floor;
  logic [15:0]            front_radius;
  logic [8:2]             front_inside;
  logic [8:2]             front_select;
  logic [14:0]            front_metric;
  logic [2:0]             front_index;
  logic                   pop;
  logic [8:2]             pop_select;
  logic                   store_write;
  logic [8:2]             store_select;
  logic [7*15-1:0]        store_metric;
  logic [7*3-1:0]         store_index;
  logic [6:0]             store_valid;

  logic                   list_clear;
  logic                   list_merge;
  logic [4*15-1:0]        leaf_dist;
  logic [4*24-1:0]        leaf_bits;
  logic [15:0]            list_radius;
  logic [4*15-1:0]        compare_dist;

  lsd_expand u_expand (
    .clk           (clk),
    .rst_n         (rst_n),
    .stage1_run    (stage1_run),
    .stage1_last   (stage1_last),
    .stage4_start  (start),
    .stage4_chan   (stage4_chan),
    .stage4_rx     (stage4_rx),
    .stage4_prior  (stage4_prior),
    .root_received (spare_rx[14 * 7 +: 14]),
    .root_diagonal (spare_chan[12 * 3 +: 12]),
    .root_prior    (spare_prior[15 * 7 +: 15]),
    .level_sum_b   (level_sum_b),
    .path_indices  (path_indices),
    .path_write    (path_write),
    .path_select   (path_select),
    .parent_select (parent_select),
    .path_index    (path_index),
    .path_sums     (path_sums),
    .parent_sums   (parent_sums),
    .front_floor   (front_floor),
    .front_radius  (front_radius),
    .front_inside  (front_inside),
    .front_select  (front_select),
    .front_metric  (front_metric),
    .front_index   (front_index),
    .pop           (pop),
    .pop_select    (pop_select),
    .store_write   (store_write),
    .store_select  (store_select),
    .store_metric  (store_metric),
    .store_index   (store_index),
    .store_valid   (store_valid),
    .list_radius   (list_radius),
    .compare_dist  (compare_dist),
    .list_clear    (list_clear),
    .list_merge    (list_merge),
    .leaf_dist     (leaf_dist),
    .leaf_bits     (leaf_bits),
    .stage5_last   (stage5_last)
  );

  lsd_path_store u_path_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .slot          (path_slot),
    .write         (path_write),
    .write_select  (path_select),
    .write_index   (path_index),
    .write_sums    (path_sums),
    .parent_select (parent_select),
    .parent_sums   (parent_sums),
    .b_slot        (b_slot),
    .level_sum_b   (level_sum_b),
    .index_slot    (index_slot),
    .path_indices  (path_indices)
  );

  lsd_node_store u_node_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .compare_slot   (compare_slot),
    .compare_floor  (front_floor),
    .compare_radius (front_radius),
    .front_inside   (front_inside),
    .front_slot     (front_slot),
    .front_select   (front_select),
    .front_metric   (front_metric),
    .front_index    (front_index),
    .slot           (store_slot),
    .pop            (pop),
    .pop_select     (pop_select),
    .write          (store_write),
    .write_select   (store_select),
    .write_metric   (store_metric),
    .write_index    (store_index),
    .write_valid    (store_valid)
  );

  // The list of a slot is updated when the slot is at stage 5, which is
  // also the slot at stage 1
  lsd_cand_list #(
    .LIST_SIZE (LIST_SIZE)
  ) u_cand_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .compare_slot (leaf_slot),
    .compare_dist (compare_dist),
    .slot         (list_slot),
    .clear        (list_clear),
    .merge        (list_merge),
    .leaf_dist    (leaf_dist),
    .leaf_bits    (leaf_bits),
    .read_dist    (list_dist),
    .read_bits    (list_bits),
    .read_used    (list_used),
    .radius_slot  (radius_slot),
    .radius       (list_radius)
  );

  // ====================================================================
  // List output
  // ====================================================================

  // The final list is read when its slot is next at stage 5. A new search
  // in that slot empties the list only at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (list_valid && phase[s]) begin
          drain[s] <= 1'b0;
        end
        if (stage5_last && phase[s]) begin
          drain[s] <= 1'b1;
        end
      end
    end
  end

  assign list_valid = (drain & phase) != '0;

  // The slot context may be replaced before the list is read, so the
  // priors are kept from the last expansion
  logic prior_clk;

  lsd_clock_gate u_prior_gate (
    .clk         (clk),
    .enable      (stage1_run && stage1_last),
    .test_enable (scan_en),
    .gated_clk   (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    list_prior <= stage1_prior;
  end

endmodule
