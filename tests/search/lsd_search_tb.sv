// ----------------------------------------------------------------------
// lsd_search_tb.sv
// Unit testbench of the search core
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module lsd_search_tb;

  parameter int LIST_SIZE = 12;

  localparam int RECORD_BITS = 16 + 8 + 192 + 112 + 120 + 16 + LIST_SIZE * 39;
  localparam int CASES_MAX   = 4096;
  localparam int DRAIN_LIMIT = 400;
  localparam int SPACING_MIN = 16;

  // ====================================================================
  // Record fields
  // ====================================================================

  localparam int BITS_LSB   = 0;
  localparam int DIST_LSB   = BITS_LSB + 24 * LIST_SIZE;
  localparam int USED_LSB   = DIST_LSB + 15 * LIST_SIZE;
  localparam int PRIOR_LSB  = USED_LSB + 16;
  localparam int RX_LSB     = PRIOR_LSB + 120;
  localparam int CHAN_LSB   = RX_LSB + 112;
  localparam int BUDGET_LSB = CHAN_LSB + 192;
  localparam int GAP_LSB    = BUDGET_LSB + 8;

  logic [RECORD_BITS-1:0] cases [CASES_MAX];

  function automatic logic [15:0] case_gap(input int n);
    return cases[n][GAP_LSB +: 16];
  endfunction

  function automatic logic [5:0] case_budget(input int n);
    return cases[n][BUDGET_LSB +: 6];
  endfunction

  // ====================================================================
  // Device under test
  // ====================================================================

  logic                    clk;
  logic                    rst_n;
  logic                    scan_en;
  logic [5:0]              budget;
  logic                    load_valid;
  logic                    load_ready;
  logic [191:0]            load_chan;
  logic [111:0]            load_rx;
  logic [119:0]            load_prior;
  logic                    list_valid;
  logic [LIST_SIZE*15-1:0] list_dist;
  logic [LIST_SIZE*24-1:0] list_bits;
  logic [LIST_SIZE-1:0]    list_used;
  logic [119:0]            list_prior;

  lsd_search #(
    .LIST_SIZE (LIST_SIZE)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .budget     (budget),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_chan  (load_chan),
    .load_rx    (load_rx),
    .load_prior (load_prior),
    .list_valid (list_valid),
    .list_dist  (list_dist),
    .list_bits  (list_bits),
    .list_used  (list_used),
    .list_prior (list_prior)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = !clk;
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  int case_count;
  int load_case;
  int loads_done;
  bit stimulus_done;

  int cycle;
  int queue_case [$];
  int queue_cycle [$];
  int outstanding;
  int checked;
  int errors;
  int latency_max;
  int last_list_cycle;

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no case file given (+cases=PATH)");
    end
    for (int n = 0; n < CASES_MAX; n++) begin
      cases[n] = '1;
    end
    $readmemh(path, cases);
    case_count = 0;
    while (case_count < CASES_MAX && case_gap(case_count) != 16'hFFFF) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "no cases in %s", path);
    end
  end

  initial begin
    scan_en       = 1'b0;
    rst_n         = 1'b0;
    load_valid    = 1'b0;
    load_chan     = '0;
    load_rx       = '0;
    load_prior    = '0;
    budget        = 6'd32;
    stimulus_done = 1'b0;
    loads_done    = 0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int n = 0; n < case_count; n++) begin
      // The budget changes only while no search runs
      if (case_budget(n) != budget) begin
        wait (outstanding == 0);
        repeat (4) @(posedge clk);
        @(negedge clk);
        budget = case_budget(n);
        repeat (4) @(posedge clk);
      end else if (n > 0) begin
        repeat (int'(case_gap(n)) - 1) @(posedge clk);
      end
      // Inputs change at the falling edge, clear of the gated clocks
      @(negedge clk);
      load_valid = 1'b1;
      load_case  = n;
      load_chan  = cases[n][CHAN_LSB +: 192];
      load_rx    = cases[n][RX_LSB +: 112];
      load_prior = cases[n][PRIOR_LSB +: 120];
      @(posedge clk);
      @(negedge clk);
      load_valid = 1'b0;
      load_chan  = 'x;
      load_rx    = 'x;
      load_prior = 'x;
      loads_done++;
    end
    stimulus_done = 1'b1;
  end

  // ====================================================================
  // Checks
  // ====================================================================

  initial begin
    cycle           = 0;
    outstanding     = 0;
    checked         = 0;
    errors          = 0;
    latency_max     = 0;
    last_list_cycle = -1000;
  end

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && load_valid) begin
      if (!load_ready) begin
        report_error($sformatf("case %0d loaded while load_ready is low", load_case));
      end
      queue_case.push_back(load_case);
      queue_cycle.push_back(cycle);
      outstanding++;
    end

    if (rst_n && list_valid) begin
      if (queue_case.size() == 0) begin
        report_error("list_valid without a load");
      end else begin
        int n;
        int latency;
        int budget_case;
        logic [LIST_SIZE-1:0] used;
        n           = queue_case.pop_front();
        latency     = cycle - queue_cycle.pop_front();
        budget_case = int'(case_budget(n));
        used        = LIST_SIZE'(cases[n][USED_LSB +: 16]);
        outstanding--;
        checked++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > 4 * budget_case + 10) begin
          report_error($sformatf("case %0d: latency %0d above %0d", n, latency, 4 * budget_case + 10));
        end
        if (cycle - last_list_cycle < SPACING_MIN) begin
          report_error($sformatf("case %0d: list_valid %0d cycles after the previous one",
                                 n, cycle - last_list_cycle));
        end
        last_list_cycle = cycle;
        if (list_used !== used) begin
          report_error($sformatf("case %0d: used %h, expected %h", n, list_used, used));
        end
        for (int i = 0; i < LIST_SIZE; i++) begin
          logic [14:0] distance;
          logic [23:0] bits;
          distance = cases[n][DIST_LSB + 15 * i +: 15];
          bits = cases[n][BITS_LSB + 24 * i +: 24];
          if (used[i] && (list_dist[15 * i +: 15] !== distance || list_bits[24 * i +: 24] !== bits)) begin
            report_error($sformatf("case %0d entry %0d: %0d:%06h, expected %0d:%06h", n, i,
                                   list_dist[15 * i +: 15], list_bits[24 * i +: 24], distance, bits));
          end
        end
        if (list_prior !== cases[n][PRIOR_LSB +: 120]) begin
          report_error($sformatf("case %0d: list_prior differs", n));
        end
      end
    end

    cycle <= cycle + 1;
  end

  // ====================================================================
  // End of test
  // ====================================================================

  initial begin
    wait (stimulus_done);
    fork
      wait (outstanding == 0);
      repeat (DRAIN_LIMIT) @(posedge clk);
    join_any
    disable fork;
    repeat (40) @(posedge clk);
    if (outstanding != 0) begin
      report_error($sformatf("%0d searches never finished", outstanding));
    end
    if (checked != case_count) begin
      report_error($sformatf("%0d lists for %0d cases", checked, case_count));
    end
    $display("cases %0d, lists checked %0d, largest latency %0d cycles, errors %0d",
             case_count, checked, latency_max, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
