// ----------------------------------------------------------------------
// lsd_path_store.sv
// Path indices and partial interference sums per slot
// ----------------------------------------------------------------------

module lsd_path_store (
  input  logic            clk,
  input  logic            scan_en,

  // Node at stage 1
  input  logic            write,
  input  logic [1:0]      write_slot,
  input  logic [3:0]      write_level,
  input  logic [2:0]      write_index,
  input  logic [6*18-1:0] write_sums,

  // Parent of the node at stage 1
  input  logic [1:0]      read_slot,
  input  logic [3:0]      read_level,
  output logic [6*18-1:0] parent_sums,
  output logic [17:0]     parent_sum_b,

  // Path of the node at stage 4
  input  logic [1:0]      path_slot,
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
        .enable      (write && write_slot == 2'(s) && write_level == 4'(l)),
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

  always_comb begin
    parent_sums  = '0;
    parent_sum_b = '0;
    for (int l = 3; l <= 8; l++) begin
      if (read_level == 4'(l)) begin
        for (int r = 0; r <= l - 3; r++) begin
          parent_sums[18 * r +: 18] = sums[read_slot][l][r];
        end
        parent_sum_b = sums[read_slot][l][l - 3];
      end
    end
  end

  for (genvar l = 2; l <= 8; l++) begin : g_path
    assign path_indices[3 * (l - 2) +: 3] = indices[path_slot][l];
  end

endmodule
