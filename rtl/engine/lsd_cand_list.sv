// ----------------------------------------------------------------------
// lsd_cand_list.sv
// Candidate lists of the four search slots
// ----------------------------------------------------------------------

module lsd_cand_list #(
  parameter int LIST_SIZE = 12
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Leaf comparison of the slot at stage 4, one-hot, one copy for every
  // four entries
  input  logic [4*((LIST_SIZE+3)/4)-1:0] compare_slot,
  input  logic [4*15-1:0]                compare_dist,

  // Update and read of the slot at stage 5, one-hot, one copy for every
  // two entries
  input  logic [4*((LIST_SIZE+1)/2)-1:0] slot,
  input  logic                           clear,
  input  logic                           merge,
  input  logic [4*15-1:0]                leaf_dist,
  input  logic [4*24-1:0]                leaf_bits,
  output logic [LIST_SIZE*15-1:0]        read_dist,
  output logic [LIST_SIZE*24-1:0]        read_bits,
  output logic [LIST_SIZE-1:0]           read_used,

  // Radius of the slot at stage 2, one-hot
  input  logic [3:0]                     radius_slot,
  output logic [15:0]                    radius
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
      old_dist[i] = '0;
      old_bits[i] = '0;
      old_used[i] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        old_dist[i] = old_dist[i] | (entry_dist[s][i] & {15{slot[SLOTS * (i / 2) + s]}});
        old_bits[i] = old_bits[i] | (entry_bits[s][i] & {24{slot[SLOTS * (i / 2) + s]}});
        old_used[i] = old_used[i] | (entry_used[s][i] & slot[SLOTS * (i / 2) + s]);
      end
    end
  end

  for (genvar i = 0; i < LIST_SIZE; i++) begin : g_read
    assign read_dist[15 * i +: 15] = old_dist[i];
    assign read_bits[24 * i +: 24] = old_bits[i];
  end

  assign read_used = old_used;

  // Radius
  logic [14:0] last_dist;
  logic        last_used;

  always_comb begin
    last_dist = '0;
    last_used = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      last_dist = last_dist | (entry_dist[s][LIST_SIZE-1] & {15{radius_slot[s]}});
      last_used = last_used | (entry_used[s][LIST_SIZE-1] & radius_slot[s]);
    end
  end

  assign radius = last_used ? {1'b0, last_dist} : 16'h8000;

  // ====================================================================
  // Four-leaf merge
  // ====================================================================

  // The leaves are compared with the list one cycle ahead of the update,
  // while the slot is at stage 4, because the list does not change
  // between the two cycles. Leaf j goes ahead of old entry i only on a
  // smaller distance, so old entries stay ahead on ties.
  logic compare_ahead [LIST_SIZE][LEAVES];
  logic ahead         [LIST_SIZE][LEAVES];

  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      logic [14:0] distance;
      logic        used;
      distance = '0;
      used     = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        distance = distance | (entry_dist[s][i] & {15{compare_slot[SLOTS * (i / 4) + s]}});
        used     = used | (entry_used[s][i] & compare_slot[SLOTS * (i / 4) + s]);
      end
      for (int j = 0; j < LEAVES; j++) begin
        compare_ahead[i][j] = !used || compare_dist[15 * j +: 15] < distance;
      end
    end
  end

  always_ff @(posedge clk) begin
    ahead <= compare_ahead;
  end

  // Both sequences are sorted, so the counts are thermometer codes and
  // each output takes one of nine sources
  logic [14:0] new_dist [LIST_SIZE];
  logic [23:0] new_bits [LIST_SIZE];
  logic [LIST_SIZE-1:0] new_used;

  always_comb begin
    logic [14:0] leaf_value [LEAVES];
    for (int j = 0; j < LEAVES; j++) begin
      leaf_value[j] = leaf_dist[15 * j +: 15];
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
      .enable      (merge && slot[s]),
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
      end else if (slot[s]) begin
        if (clear) begin
          entry_used[s] <= '0;
        end else if (merge) begin
          entry_used[s] <= new_used;
        end
      end
    end
  end

endmodule
