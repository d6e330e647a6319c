// ----------------------------------------------------------------------
// lsd_top_unit_tb.sv
// Directed cycle test of the top level
// ----------------------------------------------------------------------

module lsd_top_unit_tb;
  import lsd_pkg::*;

  // ====================================================================
  // Types and constants
  // ====================================================================

  typedef struct {
    logic [1:0]           sel;
    logic [ADDR_BITS-1:0] addr;
    logic [WORD_BITS-1:0] data;
  } write_t;

  typedef struct {
    logic [RESULT_BITS-1:0] word;
    bit                     check_data;
    int                     engine;
    int                     latency;
  } llr_t;

  typedef struct {
    logic                   wr_en;
    logic [1:0]             wr_sel;
    logic [ADDR_BITS-1:0]   wr_addr;
    logic [WORD_BITS-1:0]   wr_data;
    logic                   rd_en;
    logic [ADDR_BITS-1:0]   rd_addr;
  } pins_t;

  // Cycles after a reset cycle in which stale traffic may still reach the
  // engine pins or the response register
  localparam int RESET_WINDOW = 8;
  localparam int TIMEOUT      = 40000;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   rst_n_previous;
  logic                   chan_valid;
  logic                   chan_ready;
  logic [WORD_BITS-1:0]   chan_data;
  logic                   vec_valid;
  logic                   vec_ready;
  logic [WORD_BITS-1:0]   vec_data;
  logic                   llr_valid;
  logic [RESULT_BITS-1:0] llr_data;
  logic                   scan_en;
  logic [35:0]            scan_in;
  logic [35:0]            scan_out;

  lsd_top u_dut (.*);

  always #5 clk = ~clk;

  // ====================================================================
  // Reference state
  // ====================================================================

  int                     cycle;
  int                     errors;
  int                     last_low;
  int                     hold_end;
  int                     model_budget;
  int                     model_scaling;
  int                     model_latency;
  int                     vector_number;
  int                     last_llr;
  logic [WORD_BITS-1:0]   channel_table [0:63];
  int                     channel_time  [0:63];
  bit                     channel_known [0:63];

  llr_t                   expected_llr   [int];
  write_t                 expected_write [8][int];
  logic [ADDR_BITS-1:0]   expected_read  [8][int];

  // Records for the stimulus
  int                     last_vector_cycle;
  int                     last_vector_latency;
  int                     last_vector_index;
  int                     last_config_cycle;
  int                     last_config_release;
  int                     vectors_accepted;
  int                     first_vector_after_reset;
  int                     first_chan_after_reset;

  // Coverage counters
  int                     llr_checked;
  int                     llr_per_engine [8];
  int                     llr_per_latency [int];
  int                     writes_checked;
  int                     config_writes_checked;
  int                     reads_checked;
  int                     discarded_words;
  int                     words_in_reset_cycle;
  int                     holds_checked;

  function automatic int column_of(int engine);
    return engine % 4;
  endfunction

  function automatic int phase_of(int at_cycle);
    return (at_cycle - last_low - 5) % 4;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] word;
    for (int part = 0; part < WORD_BITS / 32; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word;
  endfunction

  // Result word of the stand-in engine
  function automatic logic [RESULT_BITS-1:0] standin_result(logic [WORD_BITS-1:0] vector,
                                                            logic [WORD_BITS-1:0] channel,
                                                            int budget, int scaling);
    logic [11:0] config_bits;
    config_bits = {1'b0, 5'(scaling), 6'(budget)};
    return {vector[247:232], vector[191:0] ^ channel[191:0] ^ {16{config_bits}}};
  endfunction

  function automatic pins_t engine_pins(int engine);
    pins_t pins;
    case (engine)
      0: pins = '{u_dut.u_engine_0.bank_wr_en, u_dut.u_engine_0.bank_wr_sel,
                  u_dut.u_engine_0.bank_wr_addr, u_dut.u_engine_0.bank_wr_data,
                  u_dut.u_engine_0.bank_rd_en, u_dut.u_engine_0.bank_rd_addr};
      1: pins = '{u_dut.u_engine_1.bank_wr_en, u_dut.u_engine_1.bank_wr_sel,
                  u_dut.u_engine_1.bank_wr_addr, u_dut.u_engine_1.bank_wr_data,
                  u_dut.u_engine_1.bank_rd_en, u_dut.u_engine_1.bank_rd_addr};
      2: pins = '{u_dut.u_engine_2.bank_wr_en, u_dut.u_engine_2.bank_wr_sel,
                  u_dut.u_engine_2.bank_wr_addr, u_dut.u_engine_2.bank_wr_data,
                  u_dut.u_engine_2.bank_rd_en, u_dut.u_engine_2.bank_rd_addr};
      3: pins = '{u_dut.u_engine_3.bank_wr_en, u_dut.u_engine_3.bank_wr_sel,
                  u_dut.u_engine_3.bank_wr_addr, u_dut.u_engine_3.bank_wr_data,
                  u_dut.u_engine_3.bank_rd_en, u_dut.u_engine_3.bank_rd_addr};
      4: pins = '{u_dut.u_engine_4.bank_wr_en, u_dut.u_engine_4.bank_wr_sel,
                  u_dut.u_engine_4.bank_wr_addr, u_dut.u_engine_4.bank_wr_data,
                  u_dut.u_engine_4.bank_rd_en, u_dut.u_engine_4.bank_rd_addr};
      5: pins = '{u_dut.u_engine_5.bank_wr_en, u_dut.u_engine_5.bank_wr_sel,
                  u_dut.u_engine_5.bank_wr_addr, u_dut.u_engine_5.bank_wr_data,
                  u_dut.u_engine_5.bank_rd_en, u_dut.u_engine_5.bank_rd_addr};
      6: pins = '{u_dut.u_engine_6.bank_wr_en, u_dut.u_engine_6.bank_wr_sel,
                  u_dut.u_engine_6.bank_wr_addr, u_dut.u_engine_6.bank_wr_data,
                  u_dut.u_engine_6.bank_rd_en, u_dut.u_engine_6.bank_rd_addr};
      default: pins = '{u_dut.u_engine_7.bank_wr_en, u_dut.u_engine_7.bank_wr_sel,
                        u_dut.u_engine_7.bank_wr_addr, u_dut.u_engine_7.bank_wr_data,
                        u_dut.u_engine_7.bank_rd_en, u_dut.u_engine_7.bank_rd_addr};
    endcase
    return pins;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ====================================================================
  // Monitor
  // ====================================================================

  // Runs at every rising edge on the values of the cycle that ends there
  always @(posedge clk) begin
    check_outputs();
    check_ready();
    record_transfers();
    apply_reset();
    rst_n_previous = rst_n;
    cycle = cycle + 1;
  end

  task automatic check_outputs();
    bit in_window;
    in_window = (cycle <= last_low + RESET_WINDOW);

    // East port
    if (expected_llr.exists(cycle)) begin
      if (!llr_valid) begin
        fail($sformatf("llr_valid low, word of engine %0d due", expected_llr[cycle].engine));
      end else if (expected_llr[cycle].check_data && llr_data !== expected_llr[cycle].word) begin
        fail($sformatf("llr_data %h, expected %h", llr_data, expected_llr[cycle].word));
      end else begin
        llr_checked++;
        llr_per_engine[expected_llr[cycle].engine]++;
        if (llr_per_latency.exists(expected_llr[cycle].latency)) begin
          llr_per_latency[expected_llr[cycle].latency]++;
        end else begin
          llr_per_latency[expected_llr[cycle].latency] = 1;
        end
        if (!rst_n_previous) begin
          words_in_reset_cycle++;
        end
      end
      expected_llr.delete(cycle);
    end else begin
      if (llr_valid !== 1'b0) begin
        fail("llr_valid high with no word due");
      end
      if (!in_window && llr_data !== '0) begin
        fail("llr_data not zero while llr_valid is low");
      end
    end

    // Engine pins
    for (int engine = 0; engine < 8; engine++) begin
      pins_t pins;
      pins = engine_pins(engine);
      if (expected_write[engine].exists(cycle)) begin
        write_t expected;
        expected = expected_write[engine][cycle];
        if (pins.wr_en !== 1'b1) begin
          fail($sformatf("engine %0d: write (sel %0d) missing", engine, expected.sel));
        end else if (pins.wr_sel !== expected.sel) begin
          fail($sformatf("engine %0d: write select %0d, expected %0d", engine, pins.wr_sel,
                         expected.sel));
        end else if (expected.sel == 2'(BANK_SEL_CONFIG)) begin
          if (pins.wr_data[5:0] !== expected.data[5:0] || pins.wr_data[12:8] !== expected.data[12:8]) begin
            fail($sformatf("engine %0d: configuration %0d/%0d, expected %0d/%0d", engine,
                           pins.wr_data[5:0], pins.wr_data[12:8], expected.data[5:0],
                           expected.data[12:8]));
          end else begin
            config_writes_checked++;
          end
        end else if (pins.wr_addr !== expected.addr || pins.wr_data !== expected.data) begin
          fail($sformatf("engine %0d: write address %0d, expected %0d, or data differs", engine,
                         pins.wr_addr, expected.addr));
        end else begin
          writes_checked++;
        end
        expected_write[engine].delete(cycle);
      end else if (pins.wr_en !== 1'b0 && !in_window) begin
        fail($sformatf("engine %0d: unexpected write, select %0d", engine, pins.wr_sel));
      end

      if (expected_read[engine].exists(cycle)) begin
        if (pins.rd_en !== 1'b1) begin
          fail($sformatf("engine %0d: read missing", engine));
        end else if (pins.rd_addr !== expected_read[engine][cycle]) begin
          fail($sformatf("engine %0d: read address %0d, expected %0d", engine, pins.rd_addr,
                         expected_read[engine][cycle]));
        end else begin
          reads_checked++;
        end
        expected_read[engine].delete(cycle);
      end else if (pins.rd_en !== 1'b0 && !in_window) begin
        fail($sformatf("engine %0d: unexpected read", engine));
      end
    end
  endtask

  task automatic check_ready();
    bit allowed;
    bit vec_expected;
    bit chan_expected;
    allowed       = (cycle >= last_low + 5);
    vec_expected  = allowed && (phase_of(cycle) == 0) && (cycle > hold_end);
    chan_expected = allowed && (phase_of(cycle) == 1 || phase_of(cycle) == 2);
    if (vec_ready !== vec_expected) begin
      fail($sformatf("vec_ready %b, expected %b", vec_ready, vec_expected));
    end
    if (chan_ready !== chan_expected) begin
      fail($sformatf("chan_ready %b, expected %b", chan_ready, chan_expected));
    end
  endtask

  task automatic record_transfers();
    if (chan_valid && chan_ready) begin
      int index;
      index = int'(chan_data[197:192]);
      for (int engine = 0; engine < 8; engine++) begin
        expected_write[engine][cycle + 2 + column_of(engine)] =
          '{2'(BANK_SEL_CHANNEL), chan_data[197:192], chan_data};
      end
      channel_table[index] = chan_data;
      channel_time[index]  = cycle;
      channel_known[index] = 1'b1;
      if (cycle == last_low + 6) begin
        first_chan_after_reset = cycle;
      end
    end

    if (vec_valid && vec_ready && vec_data[WORD_BITS-1]) begin
      int v;
      int p;
      model_budget  = clamp(int'(vec_data[5:0]), BUDGET_MIN, BUDGET_MAX);
      model_scaling = clamp(int'(vec_data[12:8]), SCALE_MIN, SCALE_MAX);
      model_latency = clamp(int'(vec_data[24:16]), LATENCY_MIN, LATENCY_MAX);
      v = (last_llr > cycle) ? last_llr : cycle;
      p = v + 1 + ((4 - phase_of(v + 1)) % 4);
      hold_end = p + 3;
      for (int engine = 0; engine < 8; engine++) begin
        logic [WORD_BITS-1:0] fields;
        fields       = '0;
        fields[5:0]  = 6'(model_budget);
        fields[12:8] = 5'(model_scaling);
        expected_write[engine][p + 2 + column_of(engine)] = '{2'(BANK_SEL_CONFIG), '0, fields};
      end
      last_config_cycle   = cycle;
      last_config_release = p;
      holds_checked++;
    end

    if (vec_valid && vec_ready && !vec_data[WORD_BITS-1]) begin
      int engine;
      int address;
      int index;
      engine  = vector_number % 8;
      address = (vector_number / 8) % 64;
      index   = int'(vec_data[253:248]);
      expected_write[engine][cycle + 2 + column_of(engine)] =
        '{2'(BANK_SEL_VECTOR), 6'(address), vec_data};
      expected_read[engine][cycle + model_latency - 7 + column_of(engine)] = 6'(address);
      expected_llr[cycle + model_latency] =
        '{standin_result(vec_data, channel_table[index], model_budget, model_scaling),
          channel_known[index], engine, model_latency};
      last_llr            = cycle + model_latency;
      last_vector_cycle   = cycle;
      last_vector_latency = model_latency;
      last_vector_index   = index;
      if (cycle == last_low + 5) begin
        first_vector_after_reset = cycle;
        if (vector_number != 0) begin
          fail("first vector after reset not numbered 0");
        end
      end
      vector_number++;
      vectors_accepted++;
    end
  endtask

  // A vector is discarded if rst_n is low in any cycle from a to a + L - 2
  task automatic apply_reset();
    int late_keys [$];
    if (rst_n === 1'b1) begin
      return;
    end
    foreach (expected_llr[key]) begin
      if (key > cycle + 1) begin
        late_keys.push_back(key);
      end
    end
    foreach (late_keys[position]) begin
      expected_llr.delete(late_keys[position]);
      discarded_words++;
    end
    for (int engine = 0; engine < 8; engine++) begin
      late_keys.delete();
      foreach (expected_write[engine][key]) begin
        if (key > cycle) begin
          late_keys.push_back(key);
        end
      end
      foreach (late_keys[position]) begin
        expected_write[engine].delete(late_keys[position]);
      end
      late_keys.delete();
      foreach (expected_read[engine][key]) begin
        if (key > cycle) begin
          late_keys.push_back(key);
        end
      end
      foreach (late_keys[position]) begin
        expected_read[engine].delete(late_keys[position]);
      end
    end
    // Channel words near a reset may reach only some engines
    for (int index = 0; index < 64; index++) begin
      if (channel_time[index] >= cycle - RESET_WINDOW) begin
        channel_known[index] = 1'b0;
      end
    end
    last_low      = cycle;
    hold_end      = -1;
    model_budget  = BUDGET_DEFAULT;
    model_scaling = SCALE_DEFAULT;
    model_latency = LATENCY_DEFAULT;
    vector_number = 0;
    last_llr      = -1;
  endtask

  // ====================================================================
  // Driver
  // ====================================================================

  bit                   vector_traffic;
  bit                   chan_traffic;
  bit                   chan_fill;
  int                   chan_fill_index;
  bit                   config_pending;
  logic [WORD_BITS-1:0] config_packet;

  // Drives the inputs of the cycle that starts at the falling edge before
  always @(negedge clk) begin
    chan_valid = 1'b0;
    chan_data  = random_word();
    vec_valid  = 1'b0;
    vec_data   = random_word();
    vec_data[WORD_BITS-1] = 1'b0;

    if (chan_fill && chan_ready) begin
      chan_valid         = 1'b1;
      chan_data[197:192] = 6'(chan_fill_index);
      chan_fill_index++;
    end else if (chan_traffic) begin
      chan_valid = (cycle <= last_low + RESET_WINDOW) || ($urandom_range(3) != 0);
      // Rewrite the index of the last vector right behind it
      if ($urandom_range(1) == 1) begin
        chan_data[197:192] = 6'(last_vector_index);
      end
    end

    if (config_pending && vec_ready) begin
      vec_valid      = 1'b1;
      vec_data       = config_packet;
      config_pending = 1'b0;
    end else if (vector_traffic) begin
      vec_valid = 1'b1;
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_vectors(int count);
    int target;
    target = vectors_accepted + count;
    while (vectors_accepted < target) begin
      @(negedge clk);
    end
  endtask

  task automatic send_config(int budget, int scaling, int latency);
    logic [WORD_BITS-1:0] packet;
    int                   sent;
    packet               = random_word();
    packet[WORD_BITS-1]  = 1'b1;
    packet[5:0]          = 6'(budget);
    packet[12:8]         = 5'(scaling);
    packet[24:16]        = 9'(latency);
    sent                 = holds_checked;
    config_packet        = packet;
    config_pending       = 1'b1;
    while (holds_checked == sent) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_reset(int at_cycle, int length);
    wait_until(at_cycle);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  int configs [$][3];
  int target;
  int reset_cycle;
  int discarded_before;

  initial begin
    rst_n    = 1'b0;
    scan_en  = 1'b0;
    scan_in  = '0;
    cycle    = 0;
    errors   = 0;
    last_low = 0;
    hold_end = -1;
    last_llr = -1;
    model_budget  = BUDGET_DEFAULT;
    model_scaling = SCALE_DEFAULT;
    model_latency = LATENCY_DEFAULT;
    first_vector_after_reset = -1;
    first_chan_after_reset   = -1;
    for (int index = 0; index < 64; index++) begin
      channel_known[index] = 1'b0;
      channel_time[index]  = -1000;
    end

    // Power-on reset
    wait_cycles(12);
    rst_n = 1'b1;

    // Channel table
    chan_fill = 1'b1;
    while (chan_fill_index < 64) begin
      @(negedge clk);
    end
    chan_fill = 1'b0;
    wait_cycles(8);

    // Default latency, every slot used
    chan_traffic   = 1'b1;
    vector_traffic = 1'b1;
    wait_vectors(24);

    // Configuration with vectors in flight, then clamping of every field
    configs = '{'{20, 9, 170}, '{0, 0, 0}, '{40, 31, 511}, '{7, 17, 169},
                '{33, 1, 321}, '{8, 16, 171}, '{32, 1, 200}, '{63, 5, 255},
                '{12, 12, 319}, '{9, 2, 256}, '{31, 3, 320}};
    foreach (configs[entry]) begin
      send_config(configs[entry][0], configs[entry][1], configs[entry][2]);
      wait_vectors(17);
    end

    // Vector address wraps after 512 vectors since reset
    while (vector_number < 530) begin
      @(negedge clk);
    end

    // Packets back to back with no vector in flight
    vector_traffic = 1'b0;
    wait_until(last_llr + 4);
    send_config(25, 3, 173);
    target = last_config_release;
    if (last_config_release != last_config_cycle + 4) begin
      fail("release frame of an idle packet not in cycle a + 4");
    end
    send_config(31, 15, 318);
    if (last_config_cycle != target + 4) begin
      fail("second packet not accepted in cycle p + 4 of the first");
    end
    vector_traffic = 1'b1;
    wait_vectors(12);

    // Reset two cycles before a word is due: the word is discarded
    send_config(10, 3, 200);
    wait_vectors(20);
    reset_cycle      = last_vector_cycle + last_vector_latency - 2;
    discarded_before = discarded_words;
    pulse_reset(reset_cycle, 1);
    if (discarded_words == discarded_before) begin
      fail("no word discarded by the reset");
    end
    wait_cycles(8);
    if (first_vector_after_reset != reset_cycle + 5) begin
      fail($sformatf("first vector after reset in cycle %0d, expected %0d",
                     first_vector_after_reset, reset_cycle + 5));
    end
    if (first_chan_after_reset != reset_cycle + 6) begin
      fail("no channel transfer in the first chan_ready cycle after reset");
    end

    // Reset one cycle before a word is due: the word leaves
    wait_vectors(30);
    target = words_in_reset_cycle;
    reset_cycle = last_vector_cycle + last_vector_latency - 1;
    pulse_reset(reset_cycle, 1);
    wait_cycles(2);
    if (words_in_reset_cycle != target + 1) begin
      fail("word due in the cycle after the reset did not leave");
    end

    // Reset during a configuration hold, after non-default settings
    wait_vectors(10);
    send_config(14, 7, 250);
    wait_vectors(10);
    send_config(16, 8, 180);
    wait_cycles(20);
    pulse_reset(cycle + 1, 6);
    wait_vectors(20);

    // Drain and final checks
    vector_traffic = 1'b0;
    chan_traffic   = 1'b0;
    wait_cycles(LATENCY_MAX + 20);

    foreach (expected_llr[key]) begin
      fail($sformatf("word due in cycle %0d never checked", key));
    end
    for (int engine = 0; engine < 8; engine++) begin
      if (expected_write[engine].num() != 0 || expected_read[engine].num() != 0) begin
        fail($sformatf("engine %0d: accesses never seen", engine));
      end
      if (llr_per_engine[engine] < 25) begin
        fail($sformatf("engine %0d: only %0d words checked", engine, llr_per_engine[engine]));
      end
    end
    foreach (configs[entry]) begin
      int latency;
      latency = clamp(configs[entry][2], LATENCY_MIN, LATENCY_MAX);
      if (!llr_per_latency.exists(latency) || llr_per_latency[latency] < 8) begin
        fail($sformatf("latency %0d: fewer than 8 words checked", latency));
      end
    end

    $display("cycles %0d, vectors %0d, words %0d, discarded %0d", cycle, vectors_accepted,
             llr_checked, discarded_words);
    $display("pin writes %0d, configuration writes %0d, pin reads %0d, holds %0d",
             writes_checked, config_writes_checked, reads_checked, holds_checked);
    foreach (llr_per_latency[latency]) begin
      $display("latency %0d: %0d words", latency, llr_per_latency[latency]);
    end
    if (errors == 0) begin
      $display("RESULT: PASS");
    end else begin
      $display("RESULT: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(10 * TIMEOUT);
    $display("RESULT: FAIL (timeout)");
    $finish;
  end

endmodule
