// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Scan chain flush testbench for placed netlists
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // DUT and SCAN_WIDTH are given on the compiler's command line
  localparam int WIDTH     = `SCAN_WIDTH;
  localparam int MAX_SHIFT = 8192;

  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;

  `DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic [WIDTH-1:0] in_bits  [MAX_SHIFT];
  logic [WIDTH-1:0] out_bits [MAX_SHIFT];
  int               expected [WIDTH];
  int               inverting[WIDTH];
  int               shift_cycles;
  int               longest;
  int               failures;
  logic [31:0]      lfsr;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Expected length of chain k as +length_k=N, polarity as +invert_k=1
  initial begin
    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      string name;
      int    value;
      value = -1;
      name = $sformatf("length_%0d=%%d", chain);
      void'($value$plusargs(name, value));
      expected[chain] = value;
      value = 0;
      name = $sformatf("invert_%0d=%%d", chain);
      void'($value$plusargs(name, value));
      inverting[chain] = value;
      if (expected[chain] > longest) longest = expected[chain];
    end
    shift_cycles = longest + 256;
    if (shift_cycles > MAX_SHIFT) begin
      $display("SCAN FAIL chain length %0d exceeds the testbench's %0d cycles", longest, MAX_SHIFT);
      $finish;
    end

    // Each chain gets its own pattern of runs of 16 to 143 equal bits.
    // Few edges keep the netlist's activity and the run time low, and the
    // irregular run lengths leave one lag at which the output fits.
    lfsr = 32'hACE1_2357;
    for (int chain = 0; chain < WIDTH; chain++) begin
      logic level;
      int   run;
      level = 1'b0;
      run   = 0;
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        if (run == 0) begin
          for (int step = 0; step < 8; step++) begin
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          end
          run   = 16 + lfsr[6:0];
          level = ~level;
        end
        in_bits[cycle][chain] = level;
        run--;
      end
    end

    // Shift
    rst_n   = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      out_bits[cycle] = scan_out;
      scan_in = in_bits[cycle];
    end

    // Compare
    failures = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      int measured;
      int polarity;
      if (expected[chain] < 0) continue;
      find_lag(chain, measured, polarity);
      if (measured == expected[chain] && polarity == inverting[chain]) begin
        $display("chain %2d  expected %5d  measured %5d  %s  pass", chain, expected[chain],
                 measured, polarity ? "inverting    " : "non-inverting");
      end else begin
        failures++;
        if (measured < 0) begin
          $display("chain %2d  expected %5d  measured  none  pattern not found at scan_out  FAIL",
                   chain, expected[chain]);
        end else begin
          $display("chain %2d  expected %5d  measured %5d  %s  FAIL", chain, expected[chain],
                   measured, polarity ? "inverting    " : "non-inverting");
        end
      end
    end
    if (failures == 0) $display("SCAN PASS");
    else               $display("SCAN FAIL %0d chains", failures);
    $finish;
  end

  // Lag and polarity at which the whole output stream repeats the input,
  // or -1 when no lag fits
  task automatic find_lag(input int chain, output int lag, output int polarity);
    lag = -1;
    polarity = 0;
    for (int candidate = 1; candidate <= longest + 64; candidate++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit fits;
        fits = 1;
        for (int cycle = candidate; cycle < shift_cycles; cycle++) begin
          if (out_bits[cycle][chain] !== (in_bits[cycle - candidate][chain] ^ invert[0])) begin
            fits = 0;
            break;
          end
        end
        if (fits) begin
          lag = candidate;
          polarity = invert;
          return;
        end
      end
    end
  endtask

endmodule
