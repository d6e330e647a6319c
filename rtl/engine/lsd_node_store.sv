// ----------------------------------------------------------------------
// lsd_node_store.sv
// Restricted node store of the four search slots
// ----------------------------------------------------------------------

module lsd_node_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      slot,

  // Pop selection
  input  logic [3:0]      pop_floor,
  input  logic [15:0]     pop_radius,
  output logic            pop_found,
  output logic [3:0]      pop_level,
  output logic [14:0]     pop_metric,
  output logic [2:0]      pop_index,
  input  logic            pop,

  // Replacement of one level
  input  logic            write,
  input  logic [3:0]      write_level,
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

  logic [14:0] entry_metric [SLOTS][LEVEL_LOW:LEVEL_HIGH][ENTRIES_MAX];
  logic [2:0]  entry_index  [SLOTS][LEVEL_LOW:LEVEL_HIGH][ENTRIES_MAX];
  logic [6:0]  entry_valid  [SLOTS][LEVEL_LOW:LEVEL_HIGH];

  // ====================================================================
  // Entries
  // ====================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar l = LEVEL_LOW; l <= LEVEL_HIGH; l++) begin : g_level
      localparam int LIMIT = store_limit(l);

      logic replace;
      logic shift;
      logic empty;
      logic entry_clk;

      assign replace = slot == 2'(s) && write && write_level == 4'(l);
      assign empty   = slot == 2'(s) && write && write_level > 4'(l);
      assign shift   = slot == 2'(s) && pop && pop_level == 4'(l);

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
  // Pop selection
  // ====================================================================

  // The deepest level whose front entry is inside the radius. The entries
  // of a level are in ascending order, so only the front is compared.
  always_comb begin
    pop_found  = 1'b0;
    pop_level  = '0;
    pop_metric = '0;
    pop_index  = '0;
    for (int l = LEVEL_HIGH; l >= LEVEL_LOW; l--) begin
      if (4'(l) >= pop_floor
          && entry_valid[slot][l][0]
          && {1'b0, entry_metric[slot][l][0]} < pop_radius) begin
        pop_found  = 1'b1;
        pop_level  = 4'(l);
        pop_metric = entry_metric[slot][l][0];
        pop_index  = entry_index[slot][l][0];
      end
    end
  end

endmodule
