// ----------------------------------------------------------------------
// lsd_cand_list.sv
// Candidate lists of the four search slots
// ----------------------------------------------------------------------

module lsd_cand_list #(
  parameter int LIST_SIZE = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              slot,

  // Update
  input  logic                    clear,
  input  logic                    merge,
  input  logic [4*15-1:0]         leaf_dist,
  input  logic [4*24-1:0]         leaf_bits,

  // List of the slot before the update
  output logic [15:0]             radius,
  output logic [LIST_SIZE*15-1:0] read_dist,
  output logic [LIST_SIZE*24-1:0] read_bits,
  output logic [LIST_SIZE-1:0]    read_used
);

  localparam int SLOTS  = 4;
  localparam int LEAVES = 4;

  logic [14:0]          entry_dist [SLOTS][LIST_SIZE];
  logic [23:0]          entry_bits [SLOTS][LIST_SIZE];
  logic [LIST_SIZE-1:0] entry_used [SLOTS];

  // ====================================================================
  // Read
  // ====================================================================

  logic [14:0] old_dist [LIST_SIZE];
  logic [23:0] old_bits [LIST_SIZE];
  logic [LIST_SIZE-1:0] old_used;

  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      old_dist[i] = entry_dist[slot][i];
      old_bits[i] = entry_bits[slot][i];
    end
    old_used = entry_used[slot];
  end

  for (genvar i = 0; i < LIST_SIZE; i++) begin : g_read
    assign read_dist[15 * i +: 15] = old_dist[i];
    assign read_bits[24 * i +: 24] = old_bits[i];
  end

  assign read_used = old_used;
  assign radius    = old_used[LIST_SIZE-1] ? {1'b0, old_dist[LIST_SIZE-1]} : 16'h8000;

  // ====================================================================
  // Four-leaf merge
  // ====================================================================

  // Leaf j goes ahead of old entry i only on a smaller distance, so old
  // entries stay ahead on ties. Both sequences are sorted, so the counts
  // are thermometer codes and each output takes one of nine sources.
  logic [14:0] new_dist [LIST_SIZE];
  logic [23:0] new_bits [LIST_SIZE];
  logic [LIST_SIZE-1:0] new_used;

  always_comb begin
    logic [14:0] leaf_value [LEAVES];
    logic        ahead [LIST_SIZE][LEAVES];
    for (int j = 0; j < LEAVES; j++) begin
      leaf_value[j] = leaf_dist[15 * j +: 15];
    end
    for (int i = 0; i < LIST_SIZE; i++) begin
      for (int j = 0; j < LEAVES; j++) begin
        ahead[i][j] = !old_used[i] || leaf_value[j] < old_dist[i];
      end
    end

    for (int p = 0; p < LIST_SIZE; p++) begin
      new_dist[p] = '0;
      new_bits[p] = '0;
      new_used[p] = 1'b0;

      // Old entry i = p - c with exactly c leaves ahead of it
      for (int c = 0; c <= LEAVES; c++) begin
        if (p - c >= 0) begin
          logic take;
          take = (c == 0 || ahead[p-c][c-1]) && (c == LEAVES || !ahead[p-c][c]);
          if (take) begin
            new_dist[p] = new_dist[p] | old_dist[p-c];
            new_bits[p] = new_bits[p] | old_bits[p-c];
            new_used[p] = new_used[p] | old_used[p-c];
          end
        end
      end

      // Leaf j with exactly p - j old entries ahead of it
      for (int j = 0; j < LEAVES; j++) begin
        if (p - j >= 0) begin
          logic take;
          take = (p - j == 0 || !ahead[p-j-1][j]) && (p - j >= LIST_SIZE || ahead[p-j][j]);
          if (take) begin
            new_dist[p] = new_dist[p] | leaf_value[j];
            new_bits[p] = new_bits[p] | leaf_bits[24 * j +: 24];
            new_used[p] = 1'b1;
          end
        end
      end
    end
  end

  // ====================================================================
  // Registers
  // ====================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic list_clk;

    lsd_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (merge && slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    logic [14:0] distance [LIST_SIZE];
    logic [23:0] bits [LIST_SIZE];

    always_ff @(posedge list_clk) begin
      for (int i = 0; i < LIST_SIZE; i++) begin
        distance[i] <= new_dist[i];
        bits[i]     <= new_bits[i];
      end
    end

    for (genvar i = 0; i < LIST_SIZE; i++) begin : g_entry
      assign entry_dist[s][i] = distance[i];
      assign entry_bits[s][i] = bits[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_used[s] <= '0;
      end else if (slot == 2'(s)) begin
        if (clear) begin
          entry_used[s] <= '0;
        end else if (merge) begin
          entry_used[s] <= new_used;
        end
      end
    end
  end

endmodule
