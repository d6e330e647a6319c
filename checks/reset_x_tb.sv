// ----------------------------------------------------------------------
// reset_x_tb.sv
// Four-state reset testbench of the top level
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam int LATENCY_DEFAULT = 320;
  localparam int LATENCY_CONFIG  = 170;
  localparam int RESET_CYCLES    = 6;
  localparam int ERROR_LIMIT     = 20;
  localparam int CYCLE_LIMIT     = 4000;

  logic         clk;
  logic         rst_n;
  logic         chan_valid;
  logic         chan_ready;
  logic [255:0] chan_data;
  logic         vec_valid;
  logic         vec_ready;
  logic [255:0] vec_data;
  logic         llr_valid;
  logic [207:0] llr_data;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  lsd_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .chan_valid (chan_valid),
    .chan_ready (chan_ready),
    .chan_data  (chan_data),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Clock and cycle count
  // ====================================================================

  // Cycle n begins with rising edge n. Inputs change 1 ns after the edge
  // and outputs are sampled at the falling edge.
  int cycle;

  initial begin
    clk   = 1'b0;
    cycle = -1;
    forever begin
      #5 clk = 1'b1;
      cycle++;
      #5 clk = 1'b0;
    end
  end

  // ====================================================================
  // Expected behaviour
  // ====================================================================

  int first_low;       // first cycle of the latest reset
  int release_cycle;   // r: first cycle with rst_n high after it
  int hold_begin;      // first and last cycle of a configuration hold
  int hold_end;
  int errors;
  int checked;
  int words;
  int due [$];         // cycles in which an LLR word must appear
  int accepted [$];    // acceptance cycles of those words

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("RESET_X FAIL %0d errors, stopped", errors);
      $finish;
    end
  endtask

  function automatic logic known(input logic value);
    return (value === 1'b0) || (value === 1'b1);
  endfunction

  always @(negedge clk) begin
    int  since;
    int  phase;
    logic in_reset;
    logic word_due;

    in_reset = (first_low >= 0) && (release_cycle < first_low);
    since    = cycle - release_cycle;
    phase    = since - 4;

    // Ready outputs: low from e + 1 through r + 3, then by frame phase
    if (first_low >= 0 && cycle >= first_low + 1) begin
      checked++;
      if (!known(chan_ready) || !known(vec_ready)) begin
        error($sformatf("ready outputs not 0 or 1: chan_ready %b vec_ready %b", chan_ready, vec_ready));
      end else if (in_reset || since < 4) begin
        if (chan_ready || vec_ready) begin
          error($sformatf("ready high within reset: chan_ready %b vec_ready %b", chan_ready, vec_ready));
        end
      end else begin
        if (vec_ready !== ((phase % 4 == 0) && !(cycle >= hold_begin && cycle <= hold_end))) begin
          error($sformatf("vec_ready %b in frame phase %0d", vec_ready, phase % 4));
        end
        if (chan_ready !== ((phase % 4 == 1) || (phase % 4 == 2))) begin
          error($sformatf("chan_ready %b in frame phase %0d", chan_ready, phase % 4));
        end
      end
    end

    // LLR valid: low from e + 2, high exactly in the cycles due
    word_due = (due.size() > 0) && (due[0] == cycle);
    if (first_low >= 0 && cycle >= first_low + 2) begin
      if (!known(llr_valid)) begin
        error($sformatf("llr_valid is %b", llr_valid));
      end else if (llr_valid !== word_due) begin
        error($sformatf("llr_valid %b, word due %b", llr_valid, word_due));
      end
    end

    // LLR word: zero while not valid from the ninth cycle after reset,
    // free of X and Z while valid
    if (!in_reset && since >= 9) begin
      if (llr_valid === 1'b1) begin
        if ($isunknown(llr_data)) begin
          error($sformatf("llr_data holds X or Z while valid: %h", llr_data));
        end
      end else if (llr_data !== '0) begin
        error($sformatf("llr_data not zero while not valid: %h", llr_data));
      end
    end

    if (word_due) begin
      if (llr_valid === 1'b1) begin
        words++;
        $display("cycle %0d: LLR word of the vector accepted in cycle %0d, latency %0d, tag %h",
                 cycle, accepted[0], cycle - accepted[0], llr_data[207:192]);
      end
      void'(due.pop_front());
      void'(accepted.pop_front());
    end

    // A reset in cycle e discards every vector whose word is due in cycle
    // e + 2 or later (Interface, section 6.1)
    if (rst_n === 1'b0) begin
      for (int index = due.size() - 1; index >= 0; index--) begin
        if (due[index] >= cycle + 2) begin
          due.delete(index);
          accepted.delete(index);
        end
      end
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic reset_for(input int count);
    rst_n     = 1'b0;
    first_low = cycle;
    wait_cycles(count);
    rst_n         = 1'b1;
    release_cycle = cycle;
    hold_begin    = -1;
    hold_end      = -1;
  endtask

  // One channel word at index 5, taken in the first channel cycle
  task automatic send_channel();
    chan_data          = '0;
    chan_data[11:0]    = 12'd120;
    chan_data[23:12]   = 12'd110;
    chan_data[35:24]   = 12'd100;
    chan_data[47:36]   = 12'd90;
    chan_data[59:48]   = 12'd17;
    chan_data[71:60]   = -12'sd9;
    chan_data[131:120] = 12'd23;
    chan_data[179:168] = -12'sd31;
    chan_data[197:192] = 6'd5;
    while (chan_ready !== 1'b1) wait_cycles(1);
    chan_valid = 1'b1;
    wait_cycles(1);
    chan_valid = 1'b0;
  endtask

  // One vector on channel 5, expected after the given latency
  task automatic send_vector(input logic [15:0] tag, input int latency);
    vec_data = '0;
    for (int dimension = 0; dimension < 8; dimension++) begin
      vec_data[14*dimension +: 14] = 14'(dimension * 97 - 300);
    end
    vec_data[116:112] = 5'd3;
    vec_data[131:127] = -5'sd4;
    vec_data[247:232] = tag;
    vec_data[253:248] = 6'd5;
    while (vec_ready !== 1'b1) wait_cycles(1);
    vec_valid = 1'b1;
    due.push_back(cycle + latency);
    accepted.push_back(cycle);
    wait_cycles(1);
    vec_valid = 1'b0;
  endtask

  // Budget 8, scaling 16, latency 170. With no vector in flight the hold
  // ends in cycle a + 7 (Interface, section 5.3).
  task automatic send_config();
    vec_data         = '0;
    vec_data[255]    = 1'b1;
    vec_data[5:0]    = 6'd8;
    vec_data[12:8]   = 5'd16;
    vec_data[24:16]  = 9'(LATENCY_CONFIG);
    while (vec_ready !== 1'b1) wait_cycles(1);
    vec_valid  = 1'b1;
    hold_begin = cycle + 1;
    hold_end   = cycle + 7;
    wait_cycles(1);
    vec_valid = 1'b0;
  endtask

  task automatic drain();
    while (due.size() > 0) wait_cycles(1);
    wait_cycles(8);
  endtask

  initial begin
    string run;

    rst_n         = 1'b0;
    chan_valid    = 1'b0;
    chan_data     = '0;
    vec_valid     = 1'b0;
    vec_data      = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    first_low     = -1;
    release_cycle = -1;
    hold_begin    = -1;
    hold_end      = -1;
    errors        = 0;
    checked       = 0;
    words         = 0;
    if (!$value$plusargs("run=%s", run)) run = "traffic";

    // Reset from an unknown state, then idle
    @(posedge clk);
    #1;
    reset_for(RESET_CYCLES);
    $display("cycle %0d: reset released after %0d cycles low", release_cycle, RESET_CYCLES);
    wait_cycles(40);

    // One vector at the default latency
    if (run != "idle") begin
      send_channel();
      send_vector(16'hBEEF, LATENCY_DEFAULT);
      drain();
    end

    // Configuration, a vector at the new latency, a reset in mid-traffic,
    // then a vector at the restored default
    if (run == "config") begin
      send_config();
      send_vector(16'hC0DE, LATENCY_CONFIG);
      drain();
      send_vector(16'hDEAD, LATENCY_CONFIG);
      wait_cycles(60);
      reset_for(2);
      $display("cycle %0d: reset released in mid-traffic", release_cycle);
      wait_cycles(20);
      send_channel();
      send_vector(16'hF00D, LATENCY_DEFAULT);
      drain();
    end

    wait_cycles(12);
    if (errors == 0) begin
      $display("RESET_X PASS run %s, %0d cycles checked, %0d LLR words", run, checked, words);
    end else begin
      $display("RESET_X FAIL run %s, %0d errors", run, errors);
    end
    $finish;
  end

  initial begin
    #(10 * CYCLE_LIMIT);
    $display("RESET_X FAIL watchdog after %0d cycles", CYCLE_LIMIT);
    $finish;
  end

endmodule
