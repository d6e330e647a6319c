// ----------------------------------------------------------------------
// lsd_top_tb.sv
// Self-checking top-level testbench of Vasteras-LSD
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lsd_top_tb;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int STREAM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 8192;
  localparam int STALL_LIMIT  = 2000;
  localparam int CYCLE_LIMIT  = 60000;
  localparam int DRAIN_LIMIT  = 400;
  localparam int DRAIN_MARGIN = 24;
  localparam int FIGURE_SKIP  = 16;
  localparam int LATENCY_LOW  = 170;
  localparam int LATENCY_HIGH = 320;

  // stream item: [287:280] operation, [279:256] argument, [255:0] data
  localparam logic [7:0] OP_END     = 8'h00;
  localparam logic [7:0] OP_CHANNEL = 8'h01;
  localparam logic [7:0] OP_VECTOR  = 8'h02;
  localparam logic [7:0] OP_IDLE    = 8'h03;
  localparam logic [7:0] OP_RESET   = 8'h04;
  localparam logic [7:0] OP_PAIR    = 8'h05;

  // expected entry: [223:220] flags, [219:208] latency, [207:0] LLR word
  localparam int FLAG_TAG_ONLY = 0;

  // END data field: what the run must have reached
  localparam int GOAL_FIGURES       = 0;
  localparam int GOAL_RACE          = 1;
  localparam int GOAL_FIRST_CYCLE   = 2;
  localparam int GOAL_DISCARD       = 3;
  localparam int GOAL_HOLD_FLIGHT   = 4;
  localparam int GOAL_HOLD_EMPTY    = 5;
  localparam int GOAL_HOLD_RESET    = 6;
  localparam int GOAL_BACKPRESSURE  = 7;
  localparam int GOAL_BACK_TO_BACK  = 8;
  localparam int GOAL_WORD_IN_RESET = 9;
  localparam int GOAL_LATENCIES     = 10;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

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

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  typedef struct {
    int           due;
    int           accepted;
    int           index;
    int           engine;
    logic         tag_only;
    logic [207:0] word;
  } flight_t;

  logic [287:0] stream_mem [STREAM_DEPTH];
  logic [223:0] expect_mem [EXPECT_DEPTH];

  flight_t      flight [$];
  event         halt;

  real          period_ns;
  string        test_name;
  string        stream_file;
  string        expect_file;
  logic         random_idle;
  int           error_limit;
  logic         verbose;

  int           cycle;
  int           errors;
  logic         seen_low;
  int           last_low;
  logic         hold_active;
  int           hold_last;

  int           item;
  logic         item_loaded;
  logic [7:0]   item_op;
  int           item_count;
  logic [255:0] item_data;
  logic [255:0] pair_vector;
  logic         chan_pending;
  logic         vec_pending;
  logic         stream_done;
  int           drain_cycles;
  int           quiet_cycles;
  int           stall;

  int           vec_total;
  int           vec_since_reset;
  int           vec_expected;
  logic [255:0] goals;

  // coverage and figures
  int           words_checked;
  int           words_discarded;
  int           words_in_reset;
  int           packets;
  int           channel_words;
  int           resets;
  int           first_vec_transfers;
  int           first_chan_transfers;
  int           holds_flight;
  int           holds_empty;
  int           holds_reset;
  int           holds_back_to_back;
  int           held_chan_cycles;
  int           held_vec_cycles;
  int           last_hold_end;
  logic [7:0]   race_slot1;
  logic [7:0]   race_slot2;
  int           last_vec_cycle;
  logic [5:0]   last_vec_channel;
  int           last_vec_engine;
  logic         last_vec_valid;
  int           latency_min;
  int           latency_max;
  int           word_first_cycle;
  int           word_last_cycle;
  int           word_count;
  logic [LATENCY_HIGH:LATENCY_LOW] latency_seen;

  // ----------------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      stop_run("no +period_ns given");
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  // $finish ends the run only after the current time step, so the caller
  // is parked to keep later lines from printing.
  task automatic stop_run(input string message);
    $display("BENCH FAIL %s", message);
    $finish;
    @(halt);
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      stop_run($sformatf("%0d errors, stopped", errors));
    end
  endtask

  function automatic logic in_reset(input int n);
    return !seen_low || (n - last_low <= 4);
  endfunction

  function automatic int phase_of(input int n);
    return (n - last_low - 5) % 4;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // ----------------------------------------------------------------------
  // Output checks of cycle n
  // ----------------------------------------------------------------------

  task automatic check_outputs(input int n);
    logic    expect_chan_ready;
    logic    expect_vec_ready;
    logic    expect_valid;
    flight_t head;

    if (!seen_low) begin
      return;
    end

    if (hold_active && n > hold_last) begin
      hold_active = 1'b0;
    end

    expect_chan_ready = !in_reset(n) && (phase_of(n) == 1 || phase_of(n) == 2);
    expect_vec_ready  = !in_reset(n) && phase_of(n) == 0 && !hold_active;

    if (chan_ready !== expect_chan_ready) begin
      fail($sformatf("chan_ready %b, expected %b (phase %0d, reset %b)",
                     chan_ready, expect_chan_ready, phase_of(n), in_reset(n)));
    end
    if (vec_ready !== expect_vec_ready) begin
      fail($sformatf("vec_ready %b, expected %b (phase %0d, reset %b, hold %b to %0d)",
                     vec_ready, expect_vec_ready, phase_of(n), in_reset(n),
                     hold_active, hold_last));
    end

    expect_valid = flight.size() > 0 && flight[0].due == n;

    if (expect_valid) begin
      head = flight.pop_front();
      if (llr_valid !== 1'b1) begin
        fail($sformatf("missing LLR word of vector %0d (accepted %0d, engine %0d)",
                       head.index, head.accepted, head.engine));
      end else begin
        words_checked = words_checked + 1;
        if (verbose) begin
          $display("cycle %0d: word of vector %0d", n, head.index);
        end
        if (head.tag_only) begin
          if (llr_data[207:192] !== head.word[207:192]) begin
            fail($sformatf("vector %0d tag %h, expected %h",
                           head.index, llr_data[207:192], head.word[207:192]));
          end
        end else if (llr_data !== head.word) begin
          fail($sformatf("vector %0d (engine %0d) LLR word\n  got      %h\n  expected %h",
                         head.index, head.engine, llr_data, head.word));
        end
        if (n - head.accepted < latency_min) begin
          latency_min = n - head.accepted;
        end
        if (n - head.accepted > latency_max) begin
          latency_max = n - head.accepted;
        end
        latency_seen[n - head.accepted] = 1'b1;
        if (word_count == FIGURE_SKIP) begin
          word_first_cycle = n;
        end
        word_last_cycle = n;
        word_count      = word_count + 1;
      end
    end else if (llr_valid !== 1'b0) begin
      fail($sformatf("llr_valid %b with no word due", llr_valid));
    end

    if (!llr_valid && n - last_low >= 9 && llr_data !== '0) begin
      fail($sformatf("llr_data %h while llr_valid is low", llr_data));
    end
  endtask

  // ----------------------------------------------------------------------
  // Stream
  // ----------------------------------------------------------------------

  task automatic load_item();
    logic [287:0] line;
    line        = stream_mem[item];
    item_op     = line[287:280];
    item_count  = int'(line[279:256]);
    item_data   = line[255:0];
    item_loaded = 1'b1;
    case (item_op)
      OP_CHANNEL: begin
        chan_pending = 1'b1;
      end
      OP_VECTOR: begin
        vec_pending = 1'b1;
      end
      OP_PAIR: begin
        if (stream_mem[item + 1][287:280] !== OP_VECTOR) begin
          stop_run($sformatf("stream item %0d: pair without a vector word", item));
        end
        pair_vector  = stream_mem[item + 1][255:0];
        chan_pending = 1'b1;
        vec_pending  = 1'b1;
      end
      OP_IDLE, OP_RESET: begin
      end
      OP_END: begin
        stream_done  = 1'b1;
        vec_expected = item_count;
        goals        = item_data;
      end
      default: begin
        stop_run($sformatf("stream item %0d: unknown operation %h", item, item_op));
      end
    endcase
  endtask

  task automatic next_item();
    item_loaded = 1'b0;
    item        = item + ((item_op == OP_PAIR) ? 2 : 1);
    stall       = 0;
    if (item >= STREAM_DEPTH) begin
      stop_run("stream has no end item");
    end
  endtask

  // Inputs of the current cycle; zero-length idle and reset items are skipped.
  task automatic drive_inputs();
    rst_n      = 1'b1;
    chan_valid = 1'b0;
    vec_valid  = 1'b0;
    if (random_idle) begin
      chan_data = random_word();
      vec_data  = random_word();
    end

    if (stream_done) begin
      return;
    end

    if (!item_loaded) begin
      load_item();
      while (!stream_done && (item_op == OP_IDLE || item_op == OP_RESET) && item_count == 0) begin
        next_item();
        load_item();
      end
      if (stream_done) begin
        return;
      end
    end

    case (item_op)
      OP_CHANNEL: begin
        chan_valid = 1'b1;
        chan_data  = item_data;
      end
      OP_VECTOR: begin
        vec_valid = 1'b1;
        vec_data  = item_data;
      end
      OP_PAIR: begin
        chan_valid = chan_pending;
        vec_valid  = vec_pending;
        if (chan_pending) begin
          chan_data = item_data;
        end
        if (vec_pending) begin
          vec_data = pair_vector;
        end
      end
      OP_RESET: begin
        rst_n = 1'b0;
      end
      default: begin
      end
    endcase
  endtask

  // ----------------------------------------------------------------------
  // Transfers of cycle n
  // ----------------------------------------------------------------------

  // The hold runs to p + 3, p being the first phase-0 cycle after the last
  // word in flight leaves (or after the packet when none is in flight).
  task automatic accept_packet(input int n);
    int last_out;

    packets = packets + 1;
    if (flight.size() > 0) begin
      last_out     = flight[$].due;
      holds_flight = holds_flight + 1;
    end else begin
      last_out    = n;
      holds_empty = holds_empty + 1;
    end
    if (n == last_hold_end) begin
      holds_back_to_back = holds_back_to_back + 1;
    end

    hold_active   = 1'b1;
    hold_last     = last_out + (4 - phase_of(last_out)) + 3;
    last_hold_end = hold_last + 1;
    if (verbose) begin
      $display("cycle %0d: packet, hold to %0d", n, hold_last);
    end
  endtask

  task automatic accept_vector(input int n, input logic [255:0] word);
    flight_t      entry;
    logic [223:0] expected;

    if (vec_total >= EXPECT_DEPTH) begin
      stop_run("more vectors than expected entries");
    end
    expected       = expect_mem[vec_total];
    entry.accepted = n;
    entry.index    = vec_total;
    entry.engine   = vec_since_reset % 8;
    entry.due      = n + int'(expected[219:208]);
    entry.tag_only = expected[220 + FLAG_TAG_ONLY];
    entry.word     = expected[207:0];
    if (expected[219:208] < LATENCY_LOW || expected[219:208] > LATENCY_HIGH) begin
      stop_run($sformatf("expected entry %0d has latency %0d", vec_total, expected[219:208]));
    end
    if (entry.word[207:192] !== word[247:232]) begin
      stop_run($sformatf("expected entry %0d does not match the stream tag", vec_total));
    end
    flight.push_back(entry);
    if (verbose) begin
      $display("cycle %0d: vector %0d, engine %0d, due %0d", n, entry.index, entry.engine, entry.due);
    end

    if (n - last_low == 5) begin
      first_vec_transfers = first_vec_transfers + 1;
    end
    last_vec_cycle   = n;
    last_vec_channel = word[253:248];
    last_vec_engine  = entry.engine;
    last_vec_valid   = 1'b1;

    vec_total       = vec_total + 1;
    vec_since_reset = vec_since_reset + 1;
  endtask

  task automatic accept_channel(input int n, input logic [255:0] word);
    channel_words = channel_words + 1;
    if (verbose) begin
      $display("cycle %0d: channel word %0d", n, word[197:192]);
    end
    if (n - last_low == 6) begin
      first_chan_transfers = first_chan_transfers + 1;
    end
    if (last_vec_valid && word[197:192] == last_vec_channel) begin
      if (n - last_vec_cycle == 1) begin
        race_slot1[last_vec_engine] = 1'b1;
      end
      if (n - last_vec_cycle == 2) begin
        race_slot2[last_vec_engine] = 1'b1;
      end
    end
  endtask

  task automatic take_transfers(input int n);
    logic chan_transfer;
    logic vec_transfer;

    chan_transfer = chan_valid && chan_ready;
    vec_transfer  = vec_valid && vec_ready;

    if (seen_low) begin
      if (chan_valid && !chan_ready) begin
        held_chan_cycles = held_chan_cycles + 1;
      end
      if (vec_valid && !vec_ready) begin
        held_vec_cycles = held_vec_cycles + 1;
      end
    end

    if (vec_transfer && vec_data[255]) begin
      accept_packet(n);
    end
    if (vec_transfer && !vec_data[255]) begin
      accept_vector(n, vec_data);
    end
    if (chan_transfer) begin
      accept_channel(n, chan_data);
    end

    if (!item_loaded) begin
      return;
    end

    case (item_op)
      OP_CHANNEL: begin
        if (chan_transfer) begin
          chan_pending = 1'b0;
          next_item();
        end
      end
      OP_VECTOR: begin
        if (vec_transfer) begin
          vec_pending = 1'b0;
          next_item();
        end
      end
      OP_PAIR: begin
        if (chan_transfer) begin
          chan_pending = 1'b0;
        end
        if (vec_transfer) begin
          vec_pending = 1'b0;
        end
        if (!chan_pending && !vec_pending) begin
          next_item();
        end
      end
      OP_IDLE, OP_RESET: begin
        item_count = item_count - 1;
        stall      = 0;
        if (item_count == 0) begin
          next_item();
        end
      end
      default: begin
      end
    endcase
  endtask

  // ----------------------------------------------------------------------
  // Reset of cycle n
  // ----------------------------------------------------------------------

  // A word due in the next cycle still leaves, so only words due from
  // n + 2 on are discarded.
  task automatic apply_reset(input int n);
    int kept;

    if (rst_n) begin
      return;
    end

    kept = (flight.size() > 0 && flight[0].due == n + 1) ? 1 : 0;
    if (verbose && (!seen_low || n - last_low > 1)) begin
      $display("cycle %0d: reset, %0d words discarded", n, flight.size() - kept);
    end
    if (seen_low && n - last_low > 1) begin
      resets = resets + 1;
      if (hold_active) begin
        holds_reset = holds_reset + 1;
      end
    end

    words_discarded = words_discarded + flight.size() - kept;
    words_in_reset  = words_in_reset + kept;
    while (flight.size() > kept) begin
      void'(flight.pop_back());
    end
    hold_active     = 1'b0;
    last_hold_end   = -1;
    last_vec_valid  = 1'b0;
    vec_since_reset = 0;
    seen_low        = 1'b1;
    last_low        = n;
  endtask

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  task automatic require(input int goal, input logic reached, input string what);
    if (goals[goal] && !reached) begin
      fail($sformatf("run did not reach: %s", what));
    end
  endtask

  task automatic finish_run();
    $display("cycles %0d, vectors %0d, words checked %0d, discarded %0d, packets %0d, channel words %0d, resets %0d",
             cycle + 1, vec_total, words_checked, words_discarded, packets, channel_words, resets);
    $display("first-cycle transfers vector %0d channel %0d, holds in flight %0d empty %0d reset %0d back-to-back %0d",
             first_vec_transfers, first_chan_transfers, holds_flight, holds_empty,
             holds_reset, holds_back_to_back);
    $display("held valid cycles channel %0d vector %0d, race engines slot 1 %b slot 2 %b, words after a reset %0d",
             held_chan_cycles, held_vec_cycles, race_slot1, race_slot2, words_in_reset);

    if (vec_total != vec_expected) begin
      fail($sformatf("%0d vectors accepted, stream holds %0d", vec_total, vec_expected));
    end
    if (words_checked + words_discarded != vec_total) begin
      fail($sformatf("%0d words checked and %0d discarded of %0d vectors",
                     words_checked, words_discarded, vec_total));
    end

    require(GOAL_RACE,         race_slot1 == 8'hff && race_slot2 == 8'hff, "rewrite race on every engine");
    require(GOAL_FIRST_CYCLE,  first_vec_transfers > 0 && first_chan_transfers > 0, "transfers in the first cycles after reset");
    require(GOAL_DISCARD,      words_discarded > 0, "vectors discarded by reset");
    require(GOAL_HOLD_FLIGHT,  holds_flight > 0, "hold behind a vector in flight");
    require(GOAL_HOLD_EMPTY,   holds_empty > 0, "hold with no vector in flight");
    require(GOAL_HOLD_RESET,   holds_reset > 0, "reset during a hold");
    require(GOAL_BACKPRESSURE, held_chan_cycles > 0 && held_vec_cycles > 0, "valid held while ready is low");
    require(GOAL_BACK_TO_BACK, holds_back_to_back > 0, "packet accepted as a hold ends");
    require(GOAL_WORD_IN_RESET, words_in_reset > 0, "word leaving in the cycle after a reset starts");
    require(GOAL_LATENCIES,     &latency_seen, "a word at every legal latency");

    if (goals[GOAL_FIGURES]) begin
      if (word_count <= FIGURE_SKIP + 1) begin
        fail("too few LLR words for the figures");
      end else begin
        $display("FIGURE cycles_per_vector %0.2f",
                 real'(word_last_cycle - word_first_cycle) / real'(word_count - 1 - FIGURE_SKIP));
        $display("FIGURE latency_max_cycles %0d", latency_max);
        $display("FIGURE latency_min_cycles %0d", latency_min);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
    @(halt);
  endtask

  // ----------------------------------------------------------------------
  // Main loop
  // ----------------------------------------------------------------------

  initial begin
    rst_n      = 1'b0;
    chan_valid = 1'b0;
    vec_valid  = 1'b0;
    chan_data  = '0;
    vec_data   = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    cycle                = -1;
    errors               = 0;
    seen_low             = 1'b0;
    last_low             = 0;
    hold_active          = 1'b0;
    hold_last            = 0;
    item                 = 0;
    item_loaded          = 1'b0;
    item_op              = OP_END;
    item_count           = 0;
    item_data            = '0;
    pair_vector          = '0;
    chan_pending         = 1'b0;
    vec_pending          = 1'b0;
    stream_done          = 1'b0;
    drain_cycles         = 0;
    quiet_cycles         = 0;
    stall                = 0;
    vec_total            = 0;
    vec_since_reset      = 0;
    vec_expected         = 0;
    goals                = '0;
    words_checked        = 0;
    words_discarded      = 0;
    words_in_reset       = 0;
    packets              = 0;
    channel_words        = 0;
    resets               = 0;
    first_vec_transfers  = 0;
    first_chan_transfers = 0;
    holds_flight         = 0;
    holds_empty          = 0;
    holds_reset          = 0;
    holds_back_to_back   = 0;
    held_chan_cycles     = 0;
    held_vec_cycles      = 0;
    last_hold_end        = -1;
    race_slot1           = '0;
    race_slot2           = '0;
    last_vec_cycle       = 0;
    last_vec_channel     = '0;
    last_vec_engine      = 0;
    last_vec_valid       = 1'b0;
    latency_min          = 1 << 30;
    latency_max          = 0;
    word_first_cycle     = 0;
    word_last_cycle      = 0;
    word_count           = 0;
    latency_seen         = '0;
    flight.delete();

    // Files
    if (!$value$plusargs("test=%s", test_name)) begin
      stop_run("no +test given");
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 10;
    end
    verbose     = $test$plusargs("verbose");
    random_idle = (test_name != "workload");
    stream_file = {"tests/cases/", test_name, "_stream.hex"};
    expect_file = {"tests/cases/", test_name, "_expect.hex"};
    foreach (stream_mem[i]) begin
      stream_mem[i] = {OP_END, 24'hffffff, 256'b0};
    end
    begin
      int fd;
      fd = $fopen(stream_file, "r");
      if (fd == 0) begin
        stop_run($sformatf("cannot open %s", stream_file));
      end
      $fclose(fd);
      fd = $fopen(expect_file, "r");
      if (fd == 0) begin
        stop_run($sformatf("cannot open %s", expect_file));
      end
      $fclose(fd);
    end
    $readmemh(stream_file, stream_mem);
    $readmemh(expect_file, expect_mem);
    $display("test %s, period %0.3f ns", test_name, period_ns);

    forever begin
      @(negedge clk);
      cycle = cycle + 1;

      check_outputs(cycle);
      drive_inputs();
      take_transfers(cycle);
      apply_reset(cycle);

      // Watchdog
      stall = stall + 1;
      if (!stream_done && stall > STALL_LIMIT) begin
        stop_run($sformatf("watchdog: item %0d (operation %h) stuck for %0d cycles",
                           item, item_op, STALL_LIMIT));
      end
      if (cycle > CYCLE_LIMIT) begin
        stop_run($sformatf("watchdog: %0d cycles", CYCLE_LIMIT));
      end

      // Drain
      if (stream_done) begin
        drain_cycles = drain_cycles + 1;
        quiet_cycles = (flight.size() == 0) ? quiet_cycles + 1 : 0;
        if (quiet_cycles >= DRAIN_MARGIN) begin
          finish_run();
        end
        if (drain_cycles > DRAIN_LIMIT) begin
          stop_run($sformatf("watchdog: %0d words still in flight", flight.size()));
        end
      end
    end
  end

endmodule
