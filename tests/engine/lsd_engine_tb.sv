// ----------------------------------------------------------------------
// lsd_engine_tb.sv
// Engine testbench driving the bank port like the crossbar
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module lsd_engine_tb
  import lsd_pkg::*;
#(
  parameter int LIST = lsd_pkg::LIST_SIZE
);

  localparam realtime HALF_PERIOD    = 0.625ns;
  localparam realtime DRIVE_DELAY    = 0.1ns;
  localparam int      PIN_TO_PIN     = 3;
  localparam int      WRITE_DEADLINE = 160;
  localparam int      RESET_QUIET    = 6;
  localparam longint  TIMEOUT        = 200000;

  // ====================================================================
  // Clock and cycle count
  // ====================================================================

  // Cycle now runs from one rising edge to the next. Inputs change shortly
  // after the rising edge and outputs are sampled at the falling edge, so
  // no check depends on the order of events at an edge.
  logic   clk;
  longint now;

  initial begin
    clk = 1'b0;
    now = -1;
    forever begin
      #(HALF_PERIOD);
      now = now + 1;
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // ====================================================================
  // Engine
  // ====================================================================

  logic                   rst_n;
  logic                   bank_wr_en;
  logic [1:0]             bank_wr_sel;
  logic [ADDR_BITS-1:0]   bank_wr_addr;
  logic [WORD_BITS-1:0]   bank_wr_data;
  logic                   bank_rd_en;
  logic [ADDR_BITS-1:0]   bank_rd_addr;
  logic [RESULT_BITS-1:0] bank_rd_data;
  logic                   scan_en;
  logic [3:0]             scan_in;
  logic [3:0]             scan_out;

  lsd_engine #(
    .LIST_SIZE (LIST)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_sel  (bank_wr_sel),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ====================================================================
  // Bookkeeping
  // ====================================================================

  typedef struct {
    longint                 write_cycle;
    logic [ADDR_BITS-1:0]   addr;
    logic [255:0]           vector;
    logic [191:0]           channel;
    logic [RESULT_BITS-1:0] expected;
  } vector_t;

  typedef struct {
    logic [ADDR_BITS-1:0]   addr;
    logic [RESULT_BITS-1:0] expected;
  } read_t;

  int errors;
  int checks_read;
  int checks_zero;
  int checks_load;
  int checks_llr;
  int checks_write;
  int checks_config;
  int write_delays;
  int worst_write;
  int worst_load;
  int worst_search;
  int worst_finish;
  int vectors_sent;
  int vectors_discarded;

  logic [WORD_BITS-1:0]   channel_shadow [64];
  vector_t                load_queue[$];
  vector_t                write_queue[$];
  logic [191:0]           llr_queue[$];
  longint                 load_cycles[$];
  longint                 list_cycles[$];
  read_t                  read_schedule [longint];
  logic [RESULT_BITS-1:0] return_schedule [longint];
  longint                 last_return;
  longint                 quiet_until;
  int                     read_delay;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endtask

  // ====================================================================
  // Reference LLRs from an observed list
  // ====================================================================

  function automatic logic [191:0] list_llrs(
    input logic [LIST*15-1:0] distances,
    input logic [LIST*24-1:0] bits,
    input logic [LIST-1:0]    used,
    input logic [119:0]       priors,
    input int                 scale
  );
    logic [191:0] result;
    for (int k = 0; k < 24; k++) begin
      int  d1, d0, t, value, prior;
      bit  have1, have0;
      have1 = 0;
      have0 = 0;
      d1    = 0;
      d0    = 0;
      for (int i = 0; i < LIST; i++) begin
        int d;
        if (!used[i]) continue;
        d = int'(distances[15*i +: 15]);
        if (bits[24*i + k]) begin
          if (!have1 || d < d1) d1 = d;
          have1 = 1;
        end else begin
          if (!have0 || d < d0) d0 = d;
          have0 = 1;
        end
      end
      prior = int'($signed(priors[5*k +: 5]));
      if (!have1) begin
        value = 127;
      end else if (!have0) begin
        value = -127;
      end else begin
        int product;
        t       = (d1 - d0) - prior;
        product = scale * t;
        // Floor division by 16
        value = (product >= 0) ? product / 16 : -((-product + 15) / 16);
        if (value > 127)  value = 127;
        if (value < -127) value = -127;
      end
      result[8*k +: 8] = 8'(value);
    end
    return result;
  endfunction

  // ====================================================================
  // Read driver
  // ====================================================================

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (read_schedule.exists(now)) begin
      bank_rd_en   = 1'b1;
      bank_rd_addr = read_schedule[now].addr;
      return_schedule[now + PIN_TO_PIN] = read_schedule[now].expected;
      if (now + PIN_TO_PIN > last_return) last_return = now + PIN_TO_PIN;
      read_schedule.delete(now);
    end else begin
      bank_rd_en   = 1'b0;
      bank_rd_addr = ADDR_BITS'($urandom);
    end
  end

  // ====================================================================
  // Monitors
  // ====================================================================

  always @(negedge clk) begin
    longint observed;
    observed = now;

    // Read data on the pins
    if (return_schedule.exists(observed)) begin
      checks_read++;
      if (bank_rd_data !== return_schedule[observed]) begin
        fail($sformatf("read data %052h, expected %052h", bank_rd_data, return_schedule[observed]));
      end
      return_schedule.delete(observed);
    end else if (observed >= quiet_until) begin
      checks_zero++;
      if (bank_rd_data !== '0) begin
        fail($sformatf("bank_rd_data %052h without a returning read", bank_rd_data));
      end
    end

    // Load into the search core against the channel state at the vector write
    if (dut.u_search.load_valid && dut.u_search.load_ready && observed >= quiet_until) begin
      if (load_queue.size() == 0) begin
        fail("load without a vector write");
      end else begin
        vector_t v;
        v = load_queue.pop_front();
        checks_load++;
        load_cycles.push_back(observed);
        if (dut.u_search.load_chan !== v.channel) begin
          fail($sformatf("load of vector at %0d: channel word differs from the one written before it",
                         v.write_cycle));
        end
        if (dut.u_search.load_rx !== v.vector[111:0] || dut.u_search.load_prior !== v.vector[231:112]) begin
          fail($sformatf("load of vector at %0d: received values or priors differ", v.write_cycle));
        end
        if (observed > v.write_cycle + 6) begin
          fail($sformatf("load of vector at %0d in cycle %0d", v.write_cycle, observed));
        end
      end
    end

    // Finished list, reference LLRs
    if (dut.u_search.list_valid && observed >= quiet_until) begin
      list_cycles.push_back(observed);
      llr_queue.push_back(list_llrs(dut.u_search.list_dist, dut.u_search.list_bits,
                                    dut.u_search.list_used, dut.u_search.list_prior,
                                    int'(dut.u_sequencer.scale)));
    end

    // Result bank writes
    if (dut.u_sequencer.result_write && !dut.u_sequencer.result_write_grant) begin
      write_delays++;
    end
    if (dut.u_result_bank.chip_enable && dut.u_result_bank.write_enable && observed >= quiet_until) begin
      if (write_queue.size() == 0) begin
        fail("result write without a vector");
      end else begin
        vector_t v;
        int      latency;
        v       = write_queue.pop_front();
        latency = int'(observed - v.write_cycle);
        checks_write++;
        if (latency > worst_write) worst_write = latency;
        if (load_cycles.size() != 0 && list_cycles.size() != 0) begin
          longint load_cycle, list_cycle;
          load_cycle = load_cycles.pop_front();
          list_cycle = list_cycles.pop_front();
          if (int'(load_cycle - v.write_cycle) > worst_load) worst_load = int'(load_cycle - v.write_cycle);
          if (int'(list_cycle - load_cycle) > worst_search) worst_search = int'(list_cycle - load_cycle);
          if (int'(observed - list_cycle) > worst_finish) worst_finish = int'(observed - list_cycle);
        end
        if (latency > WRITE_DEADLINE) begin
          fail($sformatf("result of vector at %0d written in cycle %0d, %0d cycles", v.write_cycle,
                         observed, latency));
        end
        if (dut.u_result_bank.address !== v.addr) begin
          fail($sformatf("result written at address %0d, expected %0d", dut.u_result_bank.address, v.addr));
        end
        if (dut.u_result_bank.write_data[255:RESULT_BITS] !== '0) begin
          fail("result word has bits set above bit 207");
        end
        if (dut.u_result_bank.write_data[207:192] !== v.vector[247:232]) begin
          fail($sformatf("result tag %04h, expected %04h", dut.u_result_bank.write_data[207:192],
                         v.vector[247:232]));
        end
        if (llr_queue.size() == 0) begin
          fail("result write without a finished list");
        end else begin
          logic [191:0] reference;
          reference = llr_queue.pop_front();
          checks_llr++;
          if (dut.u_result_bank.write_data[191:0] !== reference) begin
            fail($sformatf("LLRs %048h differ from the list's %048h", dut.u_result_bank.write_data[191:0],
                           reference));
          end
        end
      end
    end
  end

  // ====================================================================
  // Crossbar frames
  // ====================================================================

  // One request slot on the write pins in cycle now
  task automatic drive_write(input int kind, input logic [1:0] sel, input logic [ADDR_BITS-1:0] addr,
                             input logic [255:0] data);
    bank_wr_en   = (kind != 0);
    bank_wr_sel  = (kind != 0) ? sel : 2'($urandom);
    bank_wr_addr = (kind != 0) ? addr : ADDR_BITS'($urandom);
    bank_wr_data = (kind != 0) ? data : {8{$urandom}};
  endtask

  task automatic play_frame(input int kind0, input logic [ADDR_BITS-1:0] addr0, input logic [255:0] data0,
                            input int kind1, input logic [255:0] data1,
                            input int kind2, input logic [255:0] data2,
                            input logic [RESULT_BITS-1:0] expected);
    // Phase 0, vector or configuration
    next_cycle();
    if (kind0 == 1) begin
      vector_t v;
      read_t   r;
      v.write_cycle = now + 1;
      v.addr        = addr0;
      v.vector      = data0;
      v.channel     = channel_shadow[data0[253:248]][191:0];
      v.expected    = expected;
      load_queue.push_back(v);
      write_queue.push_back(v);
      r.addr     = addr0;
      r.expected = expected;
      read_schedule[now + longint'(read_delay)] = r;
      vectors_sent++;
      drive_write(1, 2'(BANK_SEL_VECTOR), addr0, data0);
    end else if (kind0 == 2) begin
      drive_write(1, 2'(BANK_SEL_CONFIG), addr0, data0);
    end else if (kind0 == 3) begin
      drive_write(1, 2'd3, addr0, data0);
    end else begin
      drive_write(0, 2'b0, '0, '0);
    end

    // Phases 1 and 2, channel words
    next_cycle();
    drive_write(kind1, 2'(BANK_SEL_CHANNEL), data1[197:192], data1);
    if (kind1 != 0) channel_shadow[data1[197:192]] = data1;
    next_cycle();
    drive_write(kind2, 2'(BANK_SEL_CHANNEL), data2[197:192], data2);
    if (kind2 != 0) channel_shadow[data2[197:192]] = data2;

    // Phase 3, no write
    next_cycle();
    drive_write(0, 2'b0, '0, '0);
  endtask

  task automatic idle_frame();
    play_frame(0, '0, '0, 0, '0, 0, '0, '0);
  endtask

  // Wait for every scheduled read to return and every result to be written
  task automatic drain();
    while (read_schedule.size() != 0 || now <= last_return + 1 || write_queue.size() != 0) begin
      if (now > TIMEOUT) return;
      idle_frame();
    end
  endtask

  task automatic apply_reset(input int cycles);
    next_cycle();
    rst_n = 1'b0;
    drive_write(0, 2'b0, '0, '0);
    quiet_until = 1 << 30;
    vectors_discarded += read_schedule.size() + return_schedule.size();
    read_schedule.delete();
    return_schedule.delete();
    load_queue.delete();
    write_queue.delete();
    llr_queue.delete();
    load_cycles.delete();
    list_cycles.delete();
    repeat (cycles - 1) next_cycle();
    next_cycle();
    rst_n = 1'b1;
    quiet_until = now + RESET_QUIET;
    // Traffic starts again with a new frame, as after the top's reset stages
    repeat (RESET_QUIET) next_cycle();
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================

  string cases_file;
  int    file;
  string command;

  initial begin
    errors            = 0;
    checks_read       = 0;
    checks_zero       = 0;
    checks_load       = 0;
    checks_llr        = 0;
    checks_write      = 0;
    checks_config     = 0;
    write_delays      = 0;
    worst_write       = 0;
    worst_load        = 0;
    worst_search      = 0;
    worst_finish      = 0;
    vectors_sent      = 0;
    vectors_discarded = 0;
    last_return       = 0;
    read_delay        = 161;
    quiet_until       = 1 << 30;

    rst_n        = 1'b0;
    bank_wr_en   = 1'b0;
    bank_wr_sel  = '0;
    bank_wr_addr = '0;
    bank_wr_data = '0;
    bank_rd_en   = 1'b0;
    bank_rd_addr = '0;
    scan_en      = 1'b0;
    scan_in      = 4'($urandom);

    if (!$value$plusargs("cases=%s", cases_file)) begin
      $display("ENGINE FAIL: no +cases= file given");
      $finish;
    end
    file = $fopen(cases_file, "r");
    if (file == 0) begin
      $display("ENGINE FAIL: cannot open %s", cases_file);
      $finish;
    end

    // Assertions in the design wait for the first reset
    $assertoff;
    apply_reset(4);
    $asserton;

    while (!$feof(file)) begin
      int code;
      code = $fscanf(file, "%s", command);
      if (code != 1) break;
      if (command == "#") begin
        void'($fgets(command, file));
      end else if (command == "F") begin
        int                     kind0, kind1, kind2;
        logic [ADDR_BITS-1:0]   addr0;
        logic [255:0]           data0, data1, data2;
        logic [RESULT_BITS-1:0] expected;
        code = $fscanf(file, "%d %h %h %d %h %d %h %h", kind0, addr0, data0, kind1, data1, kind2, data2,
                       expected);
        if (code != 8) begin
          fail("malformed frame line");
          break;
        end
        play_frame(kind0, addr0, data0, kind1, data1, kind2, data2, expected);
      end else if (command == "D") begin
        code = $fscanf(file, "%h", read_delay);
      end else if (command == "W") begin
        drain();
      end else if (command == "R") begin
        int cycles;
        code = $fscanf(file, "%h", cycles);
        apply_reset(cycles);
      end else if (command == "K") begin
        int budget, scale;
        code = $fscanf(file, "%h %h", budget, scale);
        // The configuration write of the last frame is in the engine by now
        repeat (2) next_cycle();
        checks_config++;
        if (int'(dut.u_sequencer.budget) != budget || int'(dut.u_sequencer.scale) != scale) begin
          fail($sformatf("configuration %0d/%0d, expected %0d/%0d", dut.u_sequencer.budget,
                         dut.u_sequencer.scale, budget, scale));
        end
      end else if (command == "E") begin
        break;
      end else begin
        fail($sformatf("unknown command %s", command));
        break;
      end
      if (now > TIMEOUT) begin
        fail("timeout");
        break;
      end
    end
    drain();
    $fclose(file);

    // ------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------

    if (read_schedule.size() != 0 || return_schedule.size() != 0 || write_queue.size() != 0) begin
      fail($sformatf("%0d reads and %0d result writes still outstanding",
                     read_schedule.size() + return_schedule.size(), write_queue.size()));
    end
    if (checks_read == 0 || checks_load == 0 || checks_llr == 0 || checks_config == 0) begin
      fail("a check class never ran");
    end
    if (write_delays == 0) begin
      fail("no result write met a crossbar read");
    end

    $display("vectors %0d (%0d discarded by reset), reads %0d, idle cycles checked for a zero word %0d",
             vectors_sent, vectors_discarded, checks_read, checks_zero);
    $display("loads %0d, LLR words %0d, result writes %0d, delayed writes %0d, configuration checks %0d",
             checks_load, checks_llr, checks_write, write_delays, checks_config);
    $display("worst result write %0d cycles after the vector write (limit %0d)", worst_write,
             WRITE_DEADLINE);
    $display("worst intervals: vector write to load %0d, load to list %0d, list to result write %0d",
             worst_load, worst_search, worst_finish);
    if (errors == 0) begin
      $display("ENGINE PASS");
    end else begin
      $display("ENGINE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
