// ----------------------------------------------------------------------
// bank_latency_tb.sv
// Bank access latency of every engine
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bank_latency_tb;

  localparam int ENGINES        = 8;
  localparam int ACCESS_CYCLES  = 7;
  localparam int LATENCY        = 320;
  localparam int CYCLE_LIMIT    = 1000;
  localparam logic [15:0] TAG   = 16'hA500;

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
  // Measurement
  // ====================================================================

  // Read in the request register of lsd_top in cycle t, word with the
  // engine's tag in the response register in cycle t + 7
  int request  [ENGINES];
  int response [ENGINES];
  int errors;

  always @(negedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (dut.req_rd_en[engine] === 1'b1) begin
        if (request[engine] >= 0) begin
          $display("ERROR cycle %0d: second read of engine %0d", cycle, engine);
          errors++;
        end
        request[engine] = cycle;
      end
    end
    // The word is found by its tag, so that a late word is measured too
    if (llr_data[207:196] === TAG[15:4] && llr_data[195:192] < ENGINES) begin
      response[llr_data[194:192]] = cycle;
      if (llr_valid !== 1'b1) begin
        $display("ERROR cycle %0d: word of engine %0d without llr_valid", cycle, llr_data[194:192]);
        errors++;
      end
    end else if (llr_valid === 1'b1) begin
      $display("ERROR cycle %0d: llr_valid with tag %h", cycle, llr_data[207:192]);
      errors++;
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      request[engine]  = -1;
      response[engine] = -1;
    end
    errors     = 0;
    rst_n      = 1'b0;
    chan_valid = 1'b0;
    chan_data  = '0;
    vec_valid  = 1'b0;
    vec_data   = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    @(posedge clk);
    #1;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(8);

    // Channel word at index 1
    chan_data          = '0;
    chan_data[11:0]    = 12'd120;
    chan_data[23:12]   = 12'd110;
    chan_data[35:24]   = 12'd100;
    chan_data[47:36]   = 12'd90;
    chan_data[197:192] = 6'd1;
    while (chan_ready !== 1'b1) wait_cycles(1);
    chan_valid = 1'b1;
    wait_cycles(1);
    chan_valid = 1'b0;

    // Vector n goes to engine n, tagged with its engine
    for (int engine = 0; engine < ENGINES; engine++) begin
      vec_data = '0;
      for (int dimension = 0; dimension < 8; dimension++) begin
        vec_data[14*dimension +: 14] = 14'(dimension * 61 + engine * 13 - 200);
      end
      vec_data[247:232] = TAG | 16'(engine);
      vec_data[253:248] = 6'd1;
      while (vec_ready !== 1'b1) wait_cycles(1);
      vec_valid = 1'b1;
      wait_cycles(1);
      vec_valid = 1'b0;
    end

    wait_cycles(LATENCY + 16);

    for (int engine = 0; engine < ENGINES; engine++) begin
      int measured;
      measured = response[engine] - request[engine];
      if (request[engine] < 0 || response[engine] < 0) begin
        $display("engine %0d  column %0d  request %4d  response %4d  no access seen  FAIL",
                 engine, engine % 4, request[engine], response[engine]);
        errors++;
      end else begin
        $display("engine %0d  column %0d  request %4d  response %4d  latency %0d  %s",
                 engine, engine % 4, request[engine], response[engine], measured,
                 measured == ACCESS_CYCLES ? "pass" : "FAIL");
        if (measured != ACCESS_CYCLES) errors++;
      end
    end
    if (errors == 0) $display("BANK_LATENCY PASS");
    else             $display("BANK_LATENCY FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(10 * CYCLE_LIMIT);
    $display("BANK_LATENCY FAIL watchdog after %0d cycles", CYCLE_LIMIT);
    $finish;
  end

endmodule
