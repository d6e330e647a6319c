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

  // The phase is the slot at stage 1, and the slot at stage 4 is the one after it
  logic [1:0] phase;
  logic [1:0] slot_stage4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign slot_stage4 = phase + 2'd1;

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
  logic             stage1_run;
  logic             stage1_last;
  logic             stage4_last;

  // A slot takes the spare context while it is at stage 4, so that its
  // first expansion enters stage 1 in the next cycle
  assign start        = spare_valid && !active[slot_stage4];
  assign stage1_run   = active[phase];
  assign stage1_last  = count[phase] == 5'(budget - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      if (stage1_run && stage1_last) begin
        active[phase] <= 1'b0;
      end
      if (start) begin
        active[slot_stage4] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (start && slot_stage4 == 2'(s)) begin
        count[s] <= '0;
      end else if (stage1_run && phase == 2'(s)) begin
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
      .enable      (start && slot_stage4 == 2'(s)),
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

  // ====================================================================
  // Expansion pipeline, path store, node store and candidate list
  // ====================================================================

  logic                   path_write;
  logic [3:0]             path_level;
  logic [2:0]             path_index;
  logic [6*18-1:0]        path_sums;
  logic [3:0]             parent_level;
  logic [6*18-1:0]        parent_sums;
  logic [17:0]            parent_sum_b;
  logic [20:0]            path_indices;

  logic [3:0]             pop_floor;
  logic [15:0]            pop_radius;
  logic                   pop_found;
  logic [3:0]             pop_level;
  logic [14:0]            pop_metric;
  logic [2:0]             pop_index;
  logic                   pop;
  logic                   store_write;
  logic [3:0]             store_level;
  logic [7*15-1:0]        store_metric;
  logic [7*3-1:0]         store_index;
  logic [6:0]             store_valid;

  logic                   list_clear;
  logic                   list_merge;
  logic [4*15-1:0]        leaf_dist;
  logic [4*24-1:0]        leaf_bits;
  logic [15:0]            list_radius;

  lsd_expand u_expand (
    .clk          (clk),
    .rst_n        (rst_n),
    .stage1_run   (stage1_run),
    .stage1_last  (stage1_last),
    .stage1_chan  (context_chan[phase]),
    .stage1_rx    (context_rx[phase]),
    .stage1_prior (context_prior[phase]),
    .stage4_start (start),
    .path_write   (path_write),
    .path_level   (path_level),
    .path_index   (path_index),
    .path_sums    (path_sums),
    .parent_level (parent_level),
    .parent_sums  (parent_sums),
    .parent_sum_b (parent_sum_b),
    .path_indices (path_indices),
    .pop_floor    (pop_floor),
    .pop_radius   (pop_radius),
    .pop_found    (pop_found),
    .pop_level    (pop_level),
    .pop_metric   (pop_metric),
    .pop_index    (pop_index),
    .pop          (pop),
    .store_write  (store_write),
    .store_level  (store_level),
    .store_metric (store_metric),
    .store_index  (store_index),
    .store_valid  (store_valid),
    .list_radius  (list_radius),
    .list_clear   (list_clear),
    .list_merge   (list_merge),
    .leaf_dist    (leaf_dist),
    .leaf_bits    (leaf_bits),
    .stage4_last  (stage4_last)
  );

  lsd_path_store u_path_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (path_write),
    .write_slot   (phase),
    .write_level  (path_level),
    .write_index  (path_index),
    .write_sums   (path_sums),
    .read_slot    (phase),
    .read_level   (parent_level),
    .parent_sums  (parent_sums),
    .parent_sum_b (parent_sum_b),
    .path_slot    (slot_stage4),
    .path_indices (path_indices)
  );

  lsd_node_store u_node_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot         (slot_stage4),
    .pop_floor    (pop_floor),
    .pop_radius   (pop_radius),
    .pop_found    (pop_found),
    .pop_level    (pop_level),
    .pop_metric   (pop_metric),
    .pop_index    (pop_index),
    .pop          (pop),
    .write        (store_write),
    .write_level  (store_level),
    .write_metric (store_metric),
    .write_index  (store_index),
    .write_valid  (store_valid)
  );

  lsd_cand_list #(
    .LIST_SIZE (LIST_SIZE)
  ) u_cand_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slot       (slot_stage4),
    .clear      (list_clear),
    .merge      (list_merge),
    .leaf_dist  (leaf_dist),
    .leaf_bits  (leaf_bits),
    .radius     (list_radius),
    .read_dist  (list_dist),
    .read_bits  (list_bits),
    .read_used  (list_used)
  );

  // ====================================================================
  // List output
  // ====================================================================

  // The final list is read when its slot is next at stage 4. A new search
  // in that slot empties the list only at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      if (list_valid) begin
        drain[slot_stage4] <= 1'b0;
      end
      if (stage4_last) begin
        drain[slot_stage4] <= 1'b1;
      end
    end
  end

  assign list_valid = drain[slot_stage4];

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
    list_prior <= context_prior[phase];
  end

endmodule
