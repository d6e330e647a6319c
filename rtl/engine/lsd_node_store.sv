// ----------------------------------------------------------------------
// lsd_node_store.sv
// Restricted node store of the four search slots
// ----------------------------------------------------------------------

module lsd_node_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Front entries inside the radius, slot at stage 2, one-hot, one copy
  // for levels 2 to 4 and one for levels 5 to 8
  input  logic [7:0]      compare_slot,
  input  logic [3:0]      compare_floor,
  input  logic [15:0]     compare_radius,
  output logic [8:2]      front_inside,

  // Front entry of one level, slot at stage 3, copies as above
  input  logic [7:0]      front_slot,
  input  logic [8:2]      front_select,
  output logic [14:0]     front_metric,
  output logic [2:0]      front_index,

  // Update of the slot at stage 4, one-hot
  input  logic [3:0]      slot,
  input  logic            pop,
  input  logic [8:2]      pop_select,
  input  logic            write,
  input  logic [8:2]      write_select,
  input  logic [7*15-1:0] write_metric,
  input  logic [7*3-1:0]  write_index,
  input  logic [6:0]      write_valid
);

  localparam int SLOTS       = 4;
  localparam int LEVEL_LOW   = 2;
  localparam int LEVEL_HIGH  = 8;
  localparam int ENTRIES_MAX = 7;

  function automatic int store_limit(input int level);
    case (level)
      8, 7:    return 7;
      6, 5:    return 3;
      default: return 2;
    endcase
  endfunction

  function automatic int copy(input int level);
    return (level >= 5) ? 1 : 0;
  endfunction

  logic [14:0] entry_metric [SLOTS][LEVEL_LOW:LEVEL_HIGH][ENTRIES_MAX];
  logic [2:0]  entry_index  [SLOTS][LEVEL_LOW:LEVEL_HIGH][ENTRIES_MAX];
  logic [6:0]  entry_valid  [SLOTS][LEVEL_LOW:LEVEL_HIGH];

  // ====================================================================
  // Entries
  // ====================================================================

  // Levels below the written one are emptied
  logic [8:2] below_write;

  always_comb begin
    below_write[LEVEL_HIGH] = 1'b0;
    for (int l = LEVEL_HIGH - 1; l >= LEVEL_LOW; l--) begin
      below_write[l] = below_write[l + 1] || write_select[l + 1];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar l = LEVEL_LOW; l <= LEVEL_HIGH; l++) begin : g_level
      localparam int LIMIT = store_limit(l);

      logic replace;
      logic shift;
      logic empty;
      logic entry_clk;

      assign replace = slot[s] && write && write_select[l];
      assign empty   = slot[s] && write && below_write[l];
      assign shift   = slot[s] && pop && pop_select[l];

      lsd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (replace || shift),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [14:0] metric [LIMIT];
      logic [2:0]  index  [LIMIT];

      // Written wholesale in rank order, popped from the front
      always_ff @(posedge entry_clk) begin
        for (int e = 0; e < LIMIT; e++) begin
          if (replace) begin
            metric[e] <= write_metric[15 * e +: 15];
            index[e]  <= write_index[3 * e +: 3];
          end else if (e < LIMIT - 1) begin
            metric[e] <= metric[e + 1];
            index[e]  <= index[e + 1];
          end
        end
      end

      for (genvar e = 0; e < ENTRIES_MAX; e++) begin : g_entry
        if (e < LIMIT) begin : g_used
          assign entry_metric[s][l][e] = metric[e];
          assign entry_index[s][l][e]  = index[e];
        end else begin : g_unused
          assign entry_metric[s][l][e] = '0;
          assign entry_index[s][l][e]  = '0;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[s][l] <= '0;
        end else if (replace) begin
          entry_valid[s][l] <= 7'(write_valid[LIMIT-1:0]);
        end else if (empty) begin
          entry_valid[s][l] <= '0;
        end else if (shift) begin
          entry_valid[s][l] <= 7'(entry_valid[s][l][LIMIT-1:1]);
        end
      end
    end
  end

  // ====================================================================
  // Front entries
  // ====================================================================

  // A level is a candidate when it is at or above the floor and its front
  // entry is inside the radius. The entries of a level are in ascending
  // order, so only the front is compared.
  always_comb begin
    for (int l = LEVEL_LOW; l <= LEVEL_HIGH; l++) begin
      logic [14:0] metric;
      logic        valid;
      metric = '0;
      valid  = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        logic select;
        select = compare_slot[SLOTS * copy(l) + s];
        metric = metric | (entry_metric[s][l][0] & {15{select}});
        valid  = valid | (entry_valid[s][l][0] & select);
      end
      front_inside[l] = 4'(l) >= compare_floor && valid && {1'b0, metric} < compare_radius;
    end
  end

  always_comb begin
    front_metric = '0;
    front_index  = '0;
    for (int l = LEVEL_LOW; l <= LEVEL_HIGH; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic select;
        select       = front_slot[SLOTS * copy(l) + s] && front_select[l];
        front_metric = front_metric | (entry_metric[s][l][0] & {15{select}});
        front_index  = front_index | (entry_index[s][l][0] & {3{select}});
      end
    end
  end

endmodule
