// ----------------------------------------------------------------------
// lsd_path_store.sv
// Path indices and partial interference sums per slot
// ----------------------------------------------------------------------

module lsd_path_store (
  input  logic            clk,
  input  logic            scan_en,

  // Slot at stage 5, one-hot, one copy per level from 2 to 8
  input  logic [27:0]     slot,

  // Node expanded next by the slot, level one-hot
  input  logic            write,
  input  logic [8:2]      write_select,
  input  logic [2:0]      write_index,
  input  logic [6*18-1:0] write_sums,

  // Parent of that node, one level above the selected level
  input  logic [8:2]      parent_select,
  output logic [6*18-1:0] parent_sums,

  // Row l - 3 of the sums of every level l from 3 to 8, the interference
  // of the path above a node at level l - 1 in the row of its children.
  // Slot at stage 3, copies as above.
  input  logic [27:0]     b_slot,
  output logic [6*18-1:0] level_sum_b,

  // Path of the node at stage 4, slot at stage 4
  input  logic [3:0]      index_slot,
  output logic [20:0]     path_indices
);

  localparam int SLOTS = 4;

  // A sum at level l holds 9 - l products of at most 14336 in magnitude
  function automatic int sum_width(input int level);
    case (level)
      8:       return 15;
      7:       return 16;
      6, 5:    return 17;
      default: return 18;
    endcase
  endfunction

  // Level l keeps rows 0 to l - 3, because row l - 2 is used only by the node itself
  logic signed [17:0] sums    [SLOTS][3:8][6];
  logic [2:0]         indices [SLOTS][2:8];

  // ====================================================================
  // Registers
  // ====================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar l = 2; l <= 8; l++) begin : g_level
      localparam int WIDTH = sum_width(l);

      logic level_clk;

      lsd_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (write && slot[SLOTS * (l - 2) + s] && write_select[l]),
        .test_enable (scan_en),
        .gated_clk   (level_clk)
      );

      logic [2:0] index;

      always_ff @(posedge level_clk) begin
        index <= write_index;
      end

      assign indices[s][l] = index;

      if (l >= 3) begin : g_sums
        for (genvar r = 0; r <= l - 3; r++) begin : g_row
          logic [WIDTH-1:0] value;

          always_ff @(posedge level_clk) begin
            value <= write_sums[18 * r +: WIDTH];
          end

          assign sums[s][l][r] = 18'($signed(value));
        end
        for (genvar r = l - 2; r < 6; r++) begin : g_unused
          assign sums[s][l][r] = '0;
        end
      end
    end
  end

  // ====================================================================
  // Reads
  // ====================================================================

  logic signed [17:0] slot_sums    [3:8][6];
  logic [2:0]         slot_indices [2:8];

  always_comb begin
    for (int l = 2; l <= 8; l++) begin
      slot_indices[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_indices[l] = slot_indices[l] | (indices[s][l] & {3{index_slot[s]}});
      end
    end
    for (int l = 3; l <= 8; l++) begin
      level_sum_b[18 * (l - 3) +: 18] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        level_sum_b[18 * (l - 3) +: 18] = level_sum_b[18 * (l - 3) +: 18] | (sums[s][l][l - 3] & {18{b_slot[SLOTS * (l - 2) + s]}});
      end
      for (int r = 0; r < 6; r++) begin
        slot_sums[l][r] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          slot_sums[l][r] = slot_sums[l][r] | (sums[s][l][r] & {18{slot[SLOTS * (l - 2) + s]}});
        end
      end
    end
  end

  // A node at level 8 has the root as parent, whose sums are zero
  always_comb begin
    parent_sums = '0;
    for (int l = 3; l <= 8; l++) begin
      for (int r = 0; r <= l - 3; r++) begin
        parent_sums[18 * r +: 18] = parent_sums[18 * r +: 18] | (slot_sums[l][r] & {18{parent_select[l - 1]}});
      end
    end
  end

  for (genvar l = 2; l <= 8; l++) begin : g_path
    assign path_indices[3 * (l - 2) +: 3] = slot_indices[l];
  end

endmodule
