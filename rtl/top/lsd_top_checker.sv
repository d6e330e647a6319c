// ----------------------------------------------------------------------
// lsd_top_checker.sv
// Bank access and write-slot assertions of the top
// ----------------------------------------------------------------------

module lsd_top_checker
  import lsd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4:1]             stage_n,

  input  logic                   chan_valid,
  input  logic                   chan_ready,
  input  logic                   vec_valid,
  input  logic                   vec_ready,
  input  logic [WORD_BITS-1:0]   vec_data,
  input  logic                   llr_valid,
  input  logic [RESULT_BITS-1:0] llr_data,

  input  logic [7:0]             req_wr_en,
  input  logic [1:0]             req_wr_sel,
  input  logic [7:0]             req_rd_en,
  input  logic [7:0]             engine_wr_en,
  input  logic [7:0]             engine_rd_en,
  input  logic [RESULT_BITS-1:0] engine_rd_data [0:7],
  input  logic [RESULT_BITS-1:0] north_chain    [1:3],
  input  logic [RESULT_BITS-1:0] south_chain    [1:3]
);

  logic       reset_quiet;
  logic [7:0] quiet_history;
  logic       quiet_window;
  logic       chan_transfer;
  logic       vector_transfer;

  // ====================================================================
  // Reset window
  // ====================================================================

  // An access is checked only if no reset stage was active in any of its
  // seven cycles, because a reset discards it on the way.
  assign reset_quiet = rst_n & (&stage_n);

  always_ff @(posedge clk) begin
    quiet_history <= {quiet_history[6:0], reset_quiet};
  end

  assign quiet_window = reset_quiet & (&quiet_history);

  // ====================================================================
  // Bank access of every engine
  // ====================================================================

  for (genvar engine = 0; engine < 8; engine++) begin : g_engine
    localparam int COLUMN = engine % 4;

    // Read in the request register in cycle t, engine output in cycle
    // t + 3 + c, response register in cycle t + 7
    a_access_cycles: assert property (
      @(posedge clk) disable iff (!quiet_window)
      $past(req_rd_en[engine], 7) |->
        (llr_valid && (llr_data == $past(engine_rd_data[engine], 4 - COLUMN)))
    );

    if (COLUMN > 0) begin : g_hop
      a_read_at_column: assert property (
        @(posedge clk) disable iff (!quiet_window)
        engine_rd_en[engine] == $past(req_rd_en[engine], COLUMN)
      );

      a_write_at_column: assert property (
        @(posedge clk) disable iff (!quiet_window)
        engine_wr_en[engine] == $past(req_wr_en[engine], COLUMN)
      );
    end
  end

  a_valid_has_read: assert property (
    @(posedge clk) disable iff (!quiet_window)
    llr_valid |-> $past(|req_rd_en, 7)
  );

  // ====================================================================
  // Return words never meet
  // ====================================================================

  a_north_hop_2: assert property (
    @(posedge clk) disable iff (!quiet_window)
    !((|north_chain[1]) && (|engine_rd_data[1]))
  );

  a_north_hop_3: assert property (
    @(posedge clk) disable iff (!quiet_window)
    !((|north_chain[2]) && (|engine_rd_data[2]))
  );

  a_south_hop_2: assert property (
    @(posedge clk) disable iff (!quiet_window)
    !((|south_chain[1]) && (|engine_rd_data[5]))
  );

  a_south_hop_3: assert property (
    @(posedge clk) disable iff (!quiet_window)
    !((|south_chain[2]) && (|engine_rd_data[6]))
  );

  a_response_inputs: assert property (
    @(posedge clk) disable iff (!quiet_window)
    $onehot0({|north_chain[3], |engine_rd_data[3], |south_chain[3], |engine_rd_data[7]})
  );

  // ====================================================================
  // Writes never meet
  // ====================================================================

  assign chan_transfer   = chan_valid & chan_ready;
  assign vector_transfer = vec_valid & vec_ready & ~vec_data[WORD_BITS-1];

  a_ports_apart: assert property (
    @(posedge clk) disable iff (!reset_quiet)
    !(chan_transfer && vec_valid && vec_ready)
  );

  a_one_write_source: assert property (
    @(posedge clk) disable iff (!quiet_window)
    (|req_wr_en) |->
      $onehot({$past(chan_transfer, 2), $past(vector_transfer, 2),
               req_wr_sel == 2'(BANK_SEL_CONFIG)})
  );

  a_no_write_lost: assert property (
    @(posedge clk) disable iff (!quiet_window)
    ($past(chan_transfer, 2) || $past(vector_transfer, 2)) |-> (|req_wr_en)
  );

  a_vector_one_engine: assert property (
    @(posedge clk) disable iff (!quiet_window)
    ((|req_wr_en) && (req_wr_sel == 2'(BANK_SEL_VECTOR))) |-> $onehot(req_wr_en)
  );

  a_broadcast_all_engines: assert property (
    @(posedge clk) disable iff (!quiet_window)
    ((|req_wr_en) && (req_wr_sel != 2'(BANK_SEL_VECTOR))) |-> (&req_wr_en)
  );

endmodule

bind lsd_top lsd_top_checker u_checker (.*);
