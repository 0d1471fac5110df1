// Top-level testbench of atsugi_pc, one test per +test=NAME
`timescale 1ns/1ps

// Case set, tests/cases unless given as quoted strings on the command line
`ifndef CASES
`define CASES "tests/cases"
`endif
`ifndef CASE_SIZES
`define CASE_SIZES "tests/cases/sizes.vh"
`endif

module atsugi_pc_tb;

`include `CASE_SIZES

  // Register map
  localparam logic [11:0] ENABLE_ADDR         = 12'h000;
  localparam logic [11:0] GAIN_A_ADDR         = 12'h004;
  localparam logic [11:0] GAIN_B_ADDR         = 12'h008;
  localparam logic [11:0] DELAY_B_ADDR        = 12'h00C;
  localparam logic [11:0] CLUTTER_WEIGHT_ADDR = 12'h010;
  localparam logic [11:0] COMMIT_ADDR         = 12'h014;
  localparam logic [11:0] REF_CTRL_ADDR       = 12'h018;
  localparam logic [11:0] STATUS_ADDR         = 12'h01C;
  localparam logic [11:0] SMP_STATUS_ADDR     = 12'h020;
  localparam logic [11:0] DROP_COUNT_ADDR     = 12'h024;
  localparam logic [11:0] SWEEP_ERRORS_ADDR   = 12'h028;
  localparam logic [11:0] REF_A_ADDR          = 12'h400;
  localparam logic [11:0] REF_B_ADDR          = 12'h600;
  localparam int REF_REGION_WORDS = (REF_B_ADDR - REF_A_ADDR) / 4;

  localparam int CANDIDATES = 2 * SWEEPS - 2;

  // Bounds
  localparam int STOP_ACK_BOUND = 3200;
  localparam int STOP_WAIT_LIMIT = 50000;
  localparam int RESTART_BOUND = 6;
  localparam int RESTOP_BOUND = 8;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int DRAIN_CYCLES = STRIDE_CYCLES * 5 / 4;

  // Stride schedule
  // Stride control is idle 1,496 cycles after cycle 0 at N = 256 and 2,953 at N = 512, and
  // cycle 0 is 8 cycles after the acceptance of the closing sample. A band B close one cycle
  // late holds rx_ready low for N + P + 14 cycles, with P one register after each butterfly
  // and two in each twiddle multiplier.
  localparam int STRIDE_IDLE_CYCLES = (TRANSFORM_LENGTH == 512) ? 2953 : 1496;
  localparam int CLOSE_TO_IDLE_CYCLES = STRIDE_IDLE_CYCLES + 8;
  localparam int INPUT_SETTLE = 15;
  localparam int STRIDE_POINTS = 6;
  localparam int TRANSFORM_STAGES = $clog2(TRANSFORM_LENGTH);
  localparam int TRANSFORM_PIPELINE = TRANSFORM_STAGES + 2 * ((TRANSFORM_STAGES - 1) / 2);
  localparam int READY_HOLD_BOUND = TRANSFORM_LENGTH + TRANSFORM_PIPELINE + 14;

  localparam int APB_OK = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABORTED = 2;

  // Ports
  logic        smp_clk = 0;
  logic        pclk = 0;
  logic        vclk = 0;
  logic        dac_clk = 0;
  logic        smp_rst_n = 1;
  logic        presetn = 1;
  logic        vclk_rst_n = 1;
  logic        dac_rst_n = 1;
  logic [11:0] rx_i = 0;
  logic [11:0] rx_q = 0;
  logic        rx_valid = 0;
  logic        rx_sweep = 0;
  wire         rx_ready;
  logic [71:0] dac_in = 0;
  wire  [71:0] dac_out;
  wire  [31:0] vid_data;
  wire         vid_valid;
  wire         vid_first;
  wire         vid_last;
  logic        vid_ready = 1;
  logic [11:0] paddr = 0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [31:0] pwdata = 0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        stop_req = 0;
  wire         stop_ack;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [10:0] scan_in = 0;
  wire  [10:0] scan_out;

  atsugi_pc dut (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .rx_i       (rx_i),
    .rx_q       (rx_q),
    .rx_valid   (rx_valid),
    .rx_sweep   (rx_sweep),
    .rx_ready   (rx_ready),
    .dac_clk    (dac_clk),
    .dac_rst_n  (dac_rst_n),
    .dac_in     (dac_in),
    .dac_out    (dac_out),
    .vclk       (vclk),
    .vclk_rst_n (vclk_rst_n),
    .vid_data   (vid_data),
    .vid_valid  (vid_valid),
    .vid_first  (vid_first),
    .vid_last   (vid_last),
    .vid_ready  (vid_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .stop_req   (stop_req),
    .stop_ack   (stop_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  // Each clock has its own phase so that no two domains share an edge time.
  // smp_clk and vclk stop low when their enables fall.
  bit smp_clock_on = 1;
  bit vclk_on = 1;
  bit vclk_free_phase = 0;

  initial forever begin
    #6.25;
    if (smp_clk || smp_clock_on) smp_clk = !smp_clk;
  end

  // With vclk_free_phase set, a stopped vclk rises as soon as vclk_on does, so a test can
  // place the restart anywhere against smp_clk.
  initial begin
    #3.1;
    forever begin
      #10;
      if (vclk || vclk_on) begin
        vclk = !vclk;
      end else if (vclk_free_phase) begin
        wait (vclk_on);
        vclk = 1;
      end
    end
  end

  initial begin
    #5.3;
    forever #20 pclk = !pclk;
  end

  initial begin
    #1.7;
    forever #5 dac_clk = !dac_clk;
  end

  // Failure reporting
  int errors = 0;
  string step = "start-up";

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f us (%s): %s", $realtime / 1000.0, step, message);
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  real watchdog_us = 2000.0;
  int  watchdog_generation = 0;

  // Each test arms its own limit, and a later test's arming retires the earlier one.
  task automatic arm_watchdog(input real limit_us);
    watchdog_us = limit_us;
    watchdog_generation++;
    fork
      begin
        int generation = watchdog_generation;
        #(limit_us * 1000.0);
        if (generation == watchdog_generation) begin
          fail($sformatf("watchdog: the test did not finish within %0.0f us", limit_us));
          $finish;
        end
      end
    join_none
  endtask

  // Case files
  logic [32:0] config_words [0:CONFIG_WORDS-1];
  logic [32:0] ref_a [0:REF_WORDS-1];
  logic [32:0] ref_b [0:REF_WORDS-1];
  logic [32:0] spectrum_a [0:REF_WORDS-1];
  logic [32:0] spectrum_b [0:REF_WORDS-1];
  logic [32:0] stream [0:STREAM_SAMPLES-1];
  logic [32:0] expect0 [0:SWEEPS*WORDS_PER_SWEEP-1];
  logic [32:0] expect2 [0:(SWEEPS-2)*WORDS_PER_SWEEP-1];

  function automatic bit case_file_present(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail({"cannot open ", name});
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // A file is read into a scratch memory first, so that one longer or shorter than sizes.vh
  // gives is caught. Bit 32 stays set in entries that the file leaves unloaded.
  logic [32:0] scratch [0:65535];

  function automatic string case_path(input string name);
    return {`CASES, "/", name};
  endfunction

  task automatic read_case(input string name, input int words);
    for (int i = 0; i <= words; i++) scratch[i] = 33'h1_0000_0000;
    if (case_file_present(name)) begin
      $readmemh(name, scratch);
      if (scratch[words-1][32]) fail({name, " holds fewer lines than sizes.vh gives"});
      if (!scratch[words][32]) fail({name, " holds more lines than sizes.vh gives"});
    end
  endtask

  `define LOAD_CASE(NAME, MEMORY, WORDS) \
    read_case(case_path(NAME), WORDS); \
    for (int i = 0; i < (WORDS); i++) MEMORY[i] = scratch[i];

  logic [31:0] gain_a;
  logic [31:0] gain_b;
  logic [31:0] delay_b;
  logic [31:0] clutter_weight;

  task automatic load_cases();
    `LOAD_CASE("config.hex", config_words, CONFIG_WORDS)
    `LOAD_CASE("ref_a.hex", ref_a, REF_WORDS)
    `LOAD_CASE("ref_b.hex", ref_b, REF_WORDS)
    `LOAD_CASE("spectrum_a.hex", spectrum_a, REF_WORDS)
    `LOAD_CASE("spectrum_b.hex", spectrum_b, REF_WORDS)
    `LOAD_CASE("stream.hex", stream, STREAM_SAMPLES)
    `LOAD_CASE("expect_from0.hex", expect0, SWEEPS * WORDS_PER_SWEEP)
    `LOAD_CASE("expect_from2.hex", expect2, (SWEEPS - 2) * WORDS_PER_SWEEP)
    gain_a = config_words[0][31:0];
    gain_b = config_words[1][31:0];
    delay_b = config_words[2][31:0];
    clutter_weight = config_words[3][31:0];
    if (SWEEPS < 3) fail("the tests need at least three sweeps in the stream");
    if (stream[SWEEP0_START][24] !== 1'b1) fail("stream.hex has no rx_sweep at SWEEP0_START");
    if (stream[SWEEP2_START][24] !== 1'b1) fail("stream.hex has no rx_sweep at SWEEP2_START");
  endtask

  // The second configuration takes the place of the first case's settings, references,
  // stream and sweeps from sweep 0, so that the stream driver and the video monitor serve
  // it unchanged.
  task automatic load_config2_cases();
    if (STREAM2_SAMPLES > STREAM_SAMPLES || STREAM2_SWEEPS > SWEEPS) begin
      fail("the second configuration's stream is longer than the first");
      return;
    end
    `LOAD_CASE("config2.hex", config_words, CONFIG_WORDS)
    `LOAD_CASE("ref2_a.hex", ref_a, REF_WORDS)
    `LOAD_CASE("ref2_b.hex", ref_b, REF_WORDS)
    `LOAD_CASE("stream2.hex", stream, STREAM2_SAMPLES)
    `LOAD_CASE("expect_config2.hex", expect0, STREAM2_SWEEPS * WORDS_PER_SWEEP)
    gain_a = config_words[0][31:0];
    gain_b = config_words[1][31:0];
    delay_b = config_words[2][31:0];
    clutter_weight = config_words[3][31:0];
    if (stream[SWEEP0_START][24] !== 1'b1) fail("stream2.hex has no rx_sweep at SWEEP0_START");
  endtask

  // smp_clk cycle count and sampled outputs
  // Outputs are sampled on the falling edge, half a cycle after the rising edge that set
  // them, because Verilator may show a process resumed at a rising edge the new values.
  int smp_cycles = 0;
  int stop_req_cycles = 0;
  int stop_req_low_cycles = 0;
  bit checks_on = 0;
  logic rx_ready_sampled = 0;

  always @(posedge smp_clk) begin
    smp_cycles++;
    stop_req_cycles = stop_req ? stop_req_cycles + 1 : 0;
    stop_req_low_cycles = stop_req ? 0 : stop_req_low_cycles + 1;
  end

  // stop_ack and rx_ready leave flops of smp_clk, so apart from smp_rst_n they change only
  // at a rising edge. A change while smp_clk is low shows a flop on the falling edge.
  always @(stop_ack or rx_ready) begin
    if (checks_on && smp_rst_n && !smp_clk)
      fail($sformatf("stop_ack %0d, rx_ready %0d changed while smp_clk was low", stop_ack, rx_ready));
  end

  // stop_ack falls only after stop_req has fallen, or with smp_rst_n.
  always @(negedge stop_ack) begin
    if (checks_on && smp_rst_n && stop_req) fail("stop_ack fell while stop_req was high");
  end

  always @(negedge smp_clk) begin
    rx_ready_sampled <= rx_ready;
    if (checks_on) begin
      if (!smp_rst_n && rx_ready) fail("rx_ready is high while smp_rst_n is low");
      if (stop_req && stop_ack && rx_ready) fail("rx_ready is high while stop_ack is high");
      if (stop_ack && !stop_req && stop_req_low_cycles > 8)
        fail($sformatf("stop_ack is high %0d cycles after stop_req fell", stop_req_low_cycles));
    end
  end

  // Sample stream
  int accepted = 0;
  int stream_end = 0;
  bit stream_on = 0;
  int first_processed = SWEEP0_START;
  int spurious_sweep [0:1] = '{-1, -1};
  bit hold_check = 0;
  bit measure_busy = 0;
  int extra_gap_limit = 0;
  int late_sample = -1;
  int band_b_close_sample = -1;
  int band_b_close_cycle = -1;
  int stalls = 0;
  int close_cycle [0:STRIDES_PER_SWEEP*SWEEPS-1];

  // rx_ready holds
  // A hold is rx_ready low with no stop or reset near. Stride control is idle STRIDE_IDLE_CYCLES
  // after cycle 0, and forward B starts at cycle N unless a hold moves it, so the next band A
  // window may close no earlier than both the close before it and the end of its hold allow.
  bit measure_hold = 0;
  int ready_low_cycles = 0;
  int ready_hold_worst = 0;
  int ready_holds = 0;
  int ready_hold_end = -1;
  int windows_paced = 0;

  // rx_ready low from a stop into its restart is no hold.
  bit ready_low_in_stop = 0;

  always @(negedge smp_clk) begin
    if (!smp_rst_n || stop_req || stop_ack) begin
      ready_low_in_stop = 1;
      ready_low_cycles = 0;
    end else if (rx_ready) begin
      ready_low_in_stop = 0;
    end
    if (measure_hold && !ready_low_in_stop) begin
      if (!rx_ready) begin
        ready_low_cycles++;
        if (ready_low_cycles == READY_HOLD_BOUND + 1)
          fail($sformatf("rx_ready low for more than %0d cycles with no stop", READY_HOLD_BOUND));
      end else if (ready_low_cycles > 0) begin
        if (ready_low_cycles > ready_hold_worst) ready_hold_worst = ready_low_cycles;
        ready_holds++;
        ready_hold_end = smp_cycles;
        ready_low_cycles = 0;
      end
    end
  end

  function automatic void check_close_pace(input int window);
    int earliest;
    int previous;
    if (!measure_hold || window == 0 || close_cycle[window - 1] < 0) return;
    previous = close_cycle[window - 1];
    earliest = previous + STRIDE_IDLE_CYCLES;
    if (ready_hold_end > previous && ready_hold_end + STRIDE_IDLE_CYCLES - TRANSFORM_LENGTH > earliest)
      earliest = ready_hold_end + STRIDE_IDLE_CYCLES - TRANSFORM_LENGTH;
    if (smp_cycles < earliest)
      fail($sformatf("band A window %0d closed %0d cycles after window %0d, before stride control can be idle (%0d)",
                     window, smp_cycles - previous, window - 1, earliest - previous));
    windows_paced++;
  endfunction

  function automatic bit closes_band_a_window(input int index);
    int offset;
    offset = index - first_processed - FIRST_CLOSE_SAMPLE;
    return offset >= 0 && offset % STRIDE_INPUT_SAMPLES == 0;
  endfunction

  task automatic take_sample();
    int offset;
    if (hold_check && stop_req && stop_req_cycles > 6 && closes_band_a_window(accepted))
      fail($sformatf("sample %0d closed a band A window %0d cycles after stop_req rose",
                     accepted, stop_req_cycles));
    offset = accepted - first_processed - WINDOW0_CLOSE_SAMPLE;
    if (offset >= 0 && offset % STRIDE_INPUT_SAMPLES == 0 && offset / STRIDE_INPUT_SAMPLES < STRIDES_PER_SWEEP * SWEEPS) begin
      close_cycle[offset / STRIDE_INPUT_SAMPLES] = smp_cycles;
      check_close_pace(offset / STRIDE_INPUT_SAMPLES);
    end
    if (accepted == band_b_close_sample) band_b_close_cycle = smp_cycles;
    accepted++;
  endtask

  // A sample is offered every fourth cycle and held while rx_ready is low.
  initial begin : stream_driver
    int offers;
    for (int j = 0; j < STRIDES_PER_SWEEP * SWEEPS; j++) close_cycle[j] = -1;
    forever begin
      if (!stream_on || accepted >= stream_end) begin
        rx_valid = 0;
        rx_sweep = 0;
        wait (stream_on && accepted < stream_end);
        @(posedge smp_clk);
        #1;
      end
      rx_valid = 1;
      rx_sweep = stream[accepted][24] || accepted == spurious_sweep[0] || accepted == spurious_sweep[1];
      rx_q = stream[accepted][23:12];
      rx_i = stream[accepted][11:0];
      offers = 0;
      do begin
        @(posedge smp_clk);
        offers++;
      end while (!rx_ready_sampled);
      if (offers > 1) stalls++;
      #1;
      take_sample();
      rx_valid = 0;
      rx_sweep = 0;
      repeat (3 + ((extra_gap_limit > 0) ? $urandom_range(extra_gap_limit) : 0) + ((accepted == late_sample + 1) ? 1 : 0))
        @(posedge smp_clk);
      #1;
    end
  end

  task automatic start_stream(input int last);
    stream_end = last;
    stream_on = 1;
  endtask

  task automatic halt_stream();
    stream_end = accepted;
  endtask

  task automatic pause_stream(input int cycles);
    int last;
    last = stream_end;
    stream_end = accepted;
    repeat (cycles) @(posedge smp_clk);
    stream_end = last;
  endtask

  // A halted stream may go on at a later sample, as when the front end starts a new sweep.
  // At least 23 samples before a sweep start refill the filter history.
  task automatic skip_stream(input int next);
    if (accepted < stream_end) fail("samples skipped while the stream runs");
    accepted = next;
  endtask

  task automatic wait_stream_end();
    wait (accepted >= stream_end);
    repeat (DRAIN_CYCLES) @(posedge smp_clk);
  endtask

  // Video monitor
  // Every delivered word is compared with the expected sweeps still possible. Candidates
  // 0 to SWEEPS-1 are the sweeps of expect_from0, and the rest those of expect_from2.
  bit monitor_on = 0;
  bit cuts_allowed = 0;
  bit [63:0] allowed_candidates = 0;
  bit [63:0] alive = 0;
  bit [63:0] delivered_whole = 0;
  bit [63:0] delivered_partial = 0;
  int lowest_candidate = 0;
  int partial_words = -1;
  bit in_sweep = 0;
  bit resync = 0;
  int word_index = 0;
  int sweeps_started = 0;
  int words_delivered = 0;
  int stride_busy_worst = -1;
  int windows_measured = 0;

  logic        vid_valid_sampled = 0;
  logic        vid_first_sampled = 0;
  logic        vid_last_sampled = 0;
  logic [31:0] vid_data_sampled = 0;
  bit          hold_pending = 0;
  logic [33:0] held_word = 0;
  int          holds = 0;

  function automatic logic [31:0] expected_word(input int candidate, input int index);
    if (candidate < SWEEPS) return expect0[candidate * WORDS_PER_SWEEP + index][31:0];
    return expect2[(candidate - SWEEPS) * WORDS_PER_SWEEP + index][31:0];
  endfunction

  function automatic string candidate_name(input int candidate);
    if (candidate < SWEEPS) return $sformatf("sweep %0d", candidate);
    return $sformatf("sweep %0d of expect_from2", candidate - SWEEPS + 2);
  endfunction

  function automatic int lowest_alive(input bit [63:0] mask);
    for (int c = 0; c < CANDIDATES; c++) if (mask[c]) return c;
    return -1;
  endfunction

  function automatic string mask_text(input bit [63:0] mask);
    string text = "";
    for (int c = 0; c < CANDIDATES; c++)
      if (mask[c]) text = {text, (text == "") ? "" : ", ", candidate_name(c)};
    return (text == "") ? "none" : text;
  endfunction

  function automatic bit [63:0] from0(input int sweep);
    return 64'd1 << sweep;
  endfunction

  function automatic bit [63:0] from2(input int sweep);
    return 64'd1 << (SWEEPS + sweep - 2);
  endfunction

  function automatic void close_partial();
    int chosen;
    chosen = lowest_alive(alive);
    if (!cuts_allowed)
      fail($sformatf("%s was cut after %0d words", candidate_name(chosen), word_index));
    delivered_partial[chosen] = 1;
    partial_words = word_index;
    lowest_candidate = chosen + 1;
    in_sweep = 0;
  endfunction

  function automatic void measure_window();
    int window;
    int j;
    int busy;
    window = -1;
    if (word_index == WORDS_PER_SWEEP - 1) window = OUTPUT_WINDOWS - 1;
    else if (word_index % WINDOW_WORDS == WINDOW_WORDS - 1) window = word_index / WINDOW_WORDS;
    if (window < 0) return;
    j = STRIDES_PER_SWEEP * (sweeps_started - 1) + window;
    if (j >= STRIDES_PER_SWEEP * SWEEPS) return;
    if (close_cycle[j] < 0) begin
      fail($sformatf("the last word of band A window %0d left before its closing sample was taken", j));
      return;
    end
    busy = smp_cycles - close_cycle[j];
    if (busy > stride_busy_worst) stride_busy_worst = busy;
    windows_measured++;
  endfunction

  function automatic void take_word(input logic [31:0] data, input logic first, input logic last);
    int primary;
    words_delivered++;
    if (resync) begin
      if (!first) return;
      resync = 0;
    end
    if (first) begin
      if (in_sweep) close_partial();
      in_sweep = 1;
      word_index = 0;
      sweeps_started++;
      alive = allowed_candidates & ~((64'd1 << lowest_candidate) - 64'd1);
      if (alive == 0) begin
        fail($sformatf("a sweep started on vid_first after %s, but no expected sweep is left",
                       mask_text(delivered_whole | delivered_partial)));
        in_sweep = 0;
        resync = 1;
        return;
      end
    end else if (!in_sweep) begin
      fail($sformatf("word 0x%08h arrived without vid_first outside a sweep", data));
      resync = 1;
      return;
    end

    primary = lowest_alive(alive);
    for (int c = 0; c < CANDIDATES; c++)
      if (alive[c] && expected_word(c, word_index) != data) alive[c] = 0;
    if (alive == 0) begin
      fail($sformatf("vid word %0d of %s: expected 0x%08h, got 0x%08h (vid_first %0d, vid_last %0d)",
                     word_index, candidate_name(primary), expected_word(primary, word_index), data, first, last));
      in_sweep = 0;
      resync = 1;
      return;
    end

    if (measure_busy) measure_window();

    if (last && word_index != WORDS_PER_SWEEP - 1) begin
      fail($sformatf("vid_last on word %0d of %s", word_index, candidate_name(lowest_alive(alive))));
      in_sweep = 0;
      resync = 1;
      return;
    end
    if (!last && word_index == WORDS_PER_SWEEP - 1) begin
      fail($sformatf("word %0d of %s came without vid_last", word_index, candidate_name(lowest_alive(alive))));
      in_sweep = 0;
      resync = 1;
      return;
    end

    word_index++;
    if (last) begin
      primary = lowest_alive(alive);
      delivered_whole[primary] = 1;
      lowest_candidate = primary + 1;
      in_sweep = 0;
    end
  endfunction

  always @(negedge vclk) begin
    vid_valid_sampled <= vid_valid;
    vid_first_sampled <= vid_first;
    vid_last_sampled <= vid_last;
    vid_data_sampled <= vid_data;
    if (checks_on && !vclk_rst_n && vid_valid) fail("vid_valid is high while vclk_rst_n is low");
  end

  always @(posedge vclk) begin
    if (monitor_on) begin
      if (hold_pending && vid_valid_sampled && {vid_first_sampled, vid_last_sampled, vid_data_sampled} != held_word)
        fail($sformatf("vid word changed from 0x%09h to 0x%09h while vid_ready was low",
                       held_word, {vid_first_sampled, vid_last_sampled, vid_data_sampled}));
      hold_pending = vid_valid_sampled && !vid_ready;
      if (hold_pending) holds++;
      held_word = {vid_first_sampled, vid_last_sampled, vid_data_sampled};
      if (vid_valid_sampled && vid_ready) take_word(vid_data_sampled, vid_first_sampled, vid_last_sampled);
    end
  end

  always @(negedge vclk_rst_n) begin
    hold_pending = 0;
    if (monitor_on && in_sweep) close_partial();
  end

  function automatic void expect_delivery(input bit [63:0] whole, input bit [63:0] partial);
    if (in_sweep) close_partial();
    if (delivered_whole != whole)
      fail($sformatf("whole sweeps delivered: %s; expected: %s", mask_text(delivered_whole), mask_text(whole)));
    if (delivered_partial != partial)
      fail($sformatf("cut sweeps delivered: %s; expected: %s", mask_text(delivered_partial), mask_text(partial)));
  endfunction

  bit ready_random = 0;

  initial forever begin
    @(posedge vclk);
    #1;
    if (ready_random) vid_ready = ($urandom_range(9) != 0);
  end

  // vclk stall
  // vclk stops low at its next falling edge. It restarts with a rising edge the given time
  // after a rising smp_clk edge.
  task automatic restart_vclk(input real after_smp_edge_ns);
    @(posedge smp_clk);
    #(after_smp_edge_ns);
    vclk_on = 1;
  endtask

  task automatic stall_vclk(input real stalled_ns, input real after_smp_edge_ns);
    vclk_free_phase = 1;
    vclk_on = 0;
    #(stalled_ns);
    restart_vclk(after_smp_edge_ns);
    $display("vclk stall (%s) at word %0d of the sweep: %0.1f ns, restart %0.1f ns after smp_clk",
             step, word_index, stalled_ns, after_smp_edge_ns);
  endtask

  // Restart phases step 2.5 ns over a vclk period from 0.4 ns, so that no restart meets an
  // smp_clk edge.
  localparam int RESTART_PHASES = 8;

  function automatic real restart_phase(input int index);
    return 0.4 + 2.5 * (index % RESTART_PHASES);
  endfunction

  // Short restarts at every phase
  task automatic restart_vclk_at_every_phase(input int cycles);
    for (int k = 0; k < RESTART_PHASES; k++) begin
      restart_vclk(restart_phase(k));
      repeat (cycles) @(posedge vclk);
      vclk_on = 0;
      #100;
    end
    $display("vclk restarted (%s) at %0d phases for %0d cycles each, at word %0d of the sweep",
             step, RESTART_PHASES, cycles, word_index);
  endtask

  task automatic hold_ready_low(input int cycles);
    @(posedge vclk);
    #1;
    vid_ready = 0;
    repeat (cycles) @(posedge vclk);
    #1;
    vid_ready = 1;
  endtask

  // DAC bus
  // dac_out must equal dac_in two edges later. dac_rst_n is released through a two-flop
  // synchronizer, so dac_out stays 0 until the fourth edge after the port rises and the
  // first word passed is the one taken at the third edge. A word driven after edge n is
  // checked against the value sampled before edge n+3.
  // The latency is also measured on its own, as the age in edges of the newest word on
  // dac_in that dac_out equals.
  localparam int DAC_HISTORY = 6;
  localparam int DAC_LATENCY_BOUND = 3;

  bit          dac_check_on = 0;
  logic [71:0] dac_out_sampled = 0;
  logic [71:0] dac_word [0:DAC_HISTORY-1] = '{default: 0};
  int          dac_edges = 0;
  int          dac_words_checked = 0;
  int          dac_latency_worst = -1;

  always @(negedge dac_clk) dac_out_sampled <= dac_out;

  initial forever begin
    logic [71:0] expected;
    logic [71:0] word;
    int latency;
    @(posedge dac_clk);
    if (!dac_rst_n) dac_edges = 0;
    else if (dac_edges < 5) dac_edges++;
    if (dac_check_on) begin
      expected = (!dac_rst_n || dac_edges < 5) ? 72'd0 : dac_word[2];
      if (dac_out_sampled != expected)
        fail($sformatf("dac_out 0x%018h, expected 0x%018h (%0d edges after dac_rst_n release)",
                       dac_out_sampled, expected, dac_edges));
      dac_words_checked++;
    end
    if (dac_rst_n && dac_edges >= 5) begin
      latency = -1;
      for (int i = DAC_HISTORY - 1; i >= 0; i--) if (dac_out_sampled == dac_word[i]) latency = i;
      if (latency > dac_latency_worst) dac_latency_worst = latency;
    end
    #1;
    word = {8'($urandom), $urandom, $urandom};
    for (int i = DAC_HISTORY - 1; i > 0; i--) dac_word[i] = dac_word[i - 1];
    dac_word[0] = word;
    dac_in = word;
  end

  // APB master
  logic        pready_sampled = 0;
  logic        pslverr_sampled = 0;
  logic [31:0] prdata_sampled = 0;
  logic [31:0] apb_data = 0;
  int          apb_waits = 0;
  bit          apb_aborted = 0;
  realtime     apb_drive_point = -1.0;

  always @(negedge pclk) begin
    pready_sampled <= pready;
    pslverr_sampled <= pslverr;
    prdata_sampled <= prdata;
  end

  // The master is reset with the slave, so presetn abandons a transfer at once.
  always @(negedge presetn) begin
    psel = 0;
    penable = 0;
    apb_aborted = 1;
  end

  // Starts with the setup phase at the next rising pclk edge. Without immediate, it first
  // waits for a rising edge unless the previous transfer has just ended there.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, output int outcome);
    if (!immediate && $realtime != apb_drive_point) begin
      @(posedge pclk);
      #1;
    end
    apb_aborted = 0;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(posedge pclk);
    #1;
    penable = 1;
    apb_waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_aborted || pready_sampled || apb_waits > APB_WAIT_LIMIT) break;
      apb_waits++;
    end
    #1;
    if (apb_aborted) begin
      outcome = APB_ABORTED;
    end else if (!pready_sampled) begin
      fail($sformatf("APB %s of 0x%03h: pready did not rise within %0d cycles",
                     write ? "write" : "read", address, APB_WAIT_LIMIT));
      outcome = APB_ERROR;
    end else begin
      apb_data = prdata_sampled;
      outcome = pslverr_sampled ? APB_ERROR : APB_OK;
    end
    psel = 0;
    penable = 0;
    apb_drive_point = $realtime;
  endtask

  function automatic void check_outcome(input string what, input logic [11:0] address, input int outcome,
                                        input bit expect_error);
    if (outcome == APB_ABORTED)
      fail($sformatf("APB %s of 0x%03h was abandoned", what, address));
    else if ((outcome == APB_ERROR) != expect_error)
      fail($sformatf("APB %s of 0x%03h: expected pslverr %0d, got %0d", what, address, expect_error,
                     outcome == APB_ERROR));
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    int outcome;
    apb_transfer(1, address, data, 0, outcome);
    check_outcome("write", address, outcome, expect_error);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    int outcome;
    apb_transfer(0, address, 0, 0, outcome);
    check_outcome("read", address, outcome, expect_error);
    data = apb_data;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03h: expected 0x%08h (mask 0x%08h), got 0x%08h", address, expected, mask, data));
  endtask

  task automatic check_refused(input bit write, input logic [11:0] address, input logic [31:0] data = 32'hA5A5_5A5A);
    int outcome;
    apb_transfer(write, address, data, 0, outcome);
    check_outcome(write ? "write" : "read", address, outcome, 1);
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int tries, input string what);
    int outcome;
    for (int i = 0; i < tries; i++) begin
      apb_transfer(0, address, 0, 0, outcome);
      if (outcome == APB_OK && (apb_data & mask) == value) return;
    end
    fail($sformatf("%s: register 0x%03h did not read 0x%08h under mask 0x%08h in %0d reads (last 0x%08h, pslverr %0d)",
                   what, address, value, mask, tries, apb_data, outcome == APB_ERROR));
  endtask

  // Set-up steps
  task automatic reset_all(input bit smp_last);
    #1;
    smp_rst_n = 0;
    presetn = 0;
    vclk_rst_n = 0;
    dac_rst_n = 0;
    #19;
    checks_on = 1;
    dac_check_on = 1;
    #180;
    vclk_rst_n = 1;
    #17;
    dac_rst_n = 1;
    if (!smp_last) begin
      #40;
      smp_rst_n = 1;
    end
    @(posedge pclk);
    #10;
    presetn = 1;
    monitor_on = 1;
    if (!smp_last) wait_register(STATUS_ADDR, 32'hF, 32'h0, 100, "status after reset");
  endtask

  task automatic load_references();
    step = "reference load";
    for (int i = 0; i < REF_WORDS; i++) write_register(REF_A_ADDR + 12'(4 * i), ref_a[i][31:0]);
    for (int i = 0; i < REF_WORDS; i++) write_register(REF_B_ADDR + 12'(4 * i), ref_b[i][31:0]);
  endtask

  task automatic reference_pass();
    step = "reference pass";
    write_register(REF_CTRL_ADDR, 32'h1);
    wait_register(SMP_STATUS_ADDR, 32'h6, 32'h2, 200, "reference pass");
  endtask

  task automatic check_spectrum(input int count);
    logic [31:0] data;
    step = "spectrum read-back";
    for (int i = 0; i < count; i++) begin
      read_register(REF_A_ADDR + 12'(4 * i), data);
      if (data != spectrum_a[i][31:0])
        fail($sformatf("REF_A word %0d after the pass: expected 0x%08h, got 0x%08h", i, spectrum_a[i][31:0], data));
      read_register(REF_B_ADDR + 12'(4 * i), data);
      if (data != spectrum_b[i][31:0])
        fail($sformatf("REF_B word %0d after the pass: expected 0x%08h, got 0x%08h", i, spectrum_b[i][31:0], data));
    end
  endtask

  task automatic write_configuration(input bit enable);
    write_register(GAIN_A_ADDR, gain_a);
    write_register(GAIN_B_ADDR, gain_b);
    write_register(DELAY_B_ADDR, delay_b);
    write_register(CLUTTER_WEIGHT_ADDR, clutter_weight);
    write_register(ENABLE_ADDR, {31'd0, enable});
  endtask

  task automatic commit_configuration(input bit enable);
    step = "configuration";
    write_configuration(enable);
    write_register(COMMIT_ADDR, 32'h1);
    wait_register(STATUS_ADDR, 32'h1, 32'h0, 50, "commit");
  endtask

  task automatic check_configuration_readback();
    check_register(ENABLE_ADDR, 32'h1);
    check_register(GAIN_A_ADDR, gain_a);
    check_register(GAIN_B_ADDR, gain_b);
    check_register(DELAY_B_ADDR, delay_b);
    check_register(CLUTTER_WEIGHT_ADDR, clutter_weight);
  endtask

  task automatic standard_setup(input bit read_back);
    step = "reset";
    reset_all(0);
    load_references();
    reference_pass();
    if (read_back) check_spectrum(REF_WORDS);
    commit_configuration(1);
  endtask

  task automatic wait_counter(input logic [11:0] address, input int expected, input string name);
    step = {name, " check"};
    wait_register(address, 32'hFFFF, expected, 40, name);
  endtask

  // Stop handshake
  int  stop_ack_worst = -1;
  int  restart_worst = -1;
  int  stops = 0;
  int  stop_ack_cycle = -1;
  bit  refusal_required = 0;
  real refusal_allowed_until = 0.0;

  // A stop that misses the bound fails there and is then waited out, so that the run can go
  // on with the handshake complete and the late acknowledge counts in the worst.
  task automatic request_stop(output int cycles);
    @(posedge smp_clk);
    #3;
    stop_req = 1;
    refusal_allowed_until = 1.0e15;
    cycles = 0;
    forever begin
      @(posedge smp_clk);
      cycles++;
      @(negedge smp_clk);
      if (stop_ack) break;
      if (cycles == STOP_ACK_BOUND)
        fail($sformatf("stop_ack did not rise within %0d cycles of stop_req", STOP_ACK_BOUND));
      if (cycles >= STOP_WAIT_LIMIT) begin
        fail($sformatf("stop_ack did not rise within %0d cycles of stop_req", cycles));
        return;
      end
    end
    if (cycles > STOP_ACK_BOUND)
      $display("stop_ack rose %0d cycles after stop_req, bound %0d (%s)", cycles, STOP_ACK_BOUND, step);
    if (cycles > stop_ack_worst) stop_ack_worst = cycles;
    stop_ack_cycle = smp_cycles;
    refusal_required = 1;
    stops++;
  endtask

  task automatic release_stop(output int cycles);
    int ack_cycles;
    @(posedge smp_clk);
    #3;
    if (!stop_ack) fail("stop_ack fell before stop_req");
    refusal_required = 0;
    stop_req = 0;
    cycles = 0;
    ack_cycles = -1;
    forever begin
      @(posedge smp_clk);
      cycles++;
      @(negedge smp_clk);
      if (!stop_ack && ack_cycles < 0) ack_cycles = cycles;
      if (rx_ready && ack_cycles >= 0) break;
      if (cycles > 100) begin
        fail("rx_ready did not rise and stop_ack fall within 100 cycles of stop_req falling");
        return;
      end
    end
    refusal_allowed_until = $realtime + 2000.0;
    if (cycles > RESTART_BOUND)
      fail($sformatf("rx_ready rose %0d cycles after stop_req fell, bound %0d", cycles, RESTART_BOUND));
    if (ack_cycles > RESTART_BOUND)
      fail($sformatf("stop_ack fell %0d cycles after stop_req fell, bound %0d", ack_cycles, RESTART_BOUND));
    if (cycles > restart_worst) restart_worst = cycles;
  endtask

  // A stop that presetn holds off is let go well past the bound, so that the run can end.
  initial forever begin
    wait (stop_req && !presetn && !stop_ack && stop_req_cycles > STOP_ACK_BOUND + 400);
    @(posedge pclk);
    #10;
    presetn = 1;
    $display("presetn released with the stop unanswered (%s)", step);
  end

  // The power manager stops smp_clk itself once stop_ack is high.
  task automatic stop_clock(input real stopped_ns);
    repeat (2) @(posedge smp_clk);
    smp_clock_on = 0;
    #(stopped_ns);
    if (!stop_ack) fail("stop_ack fell while smp_clk was stopped");
    smp_clock_on = 1;
    repeat (4) @(posedge smp_clk);
  endtask

  // With no stopped time, stop_req falls as soon as stop_ack is seen and smp_clk runs on.
  task automatic stop_and_restart(input real stopped_ns, output int ack_cycles);
    int restart_cycles;
    request_stop(ack_cycles);
    if (stopped_ns > 0.0) stop_clock(stopped_ns);
    release_stop(restart_cycles);
    $display("stop %0d (%s) at sample %0d: stop_ack after %0d cycles, rx_ready after %0d cycles",
             stops, step, accepted, ack_cycles, restart_cycles);
  endtask

  // Back-to-back stops. stop_req rises again the given number of cycles after stop_ack has
  // fallen, which may be before rx_ready has risen.
  task automatic restop(input int gap_cycles, output int ack_cycles);
    int fall_cycles;
    @(posedge smp_clk);
    #3;
    refusal_required = 0;
    stop_req = 0;
    fall_cycles = 0;
    do begin
      @(posedge smp_clk);
      fall_cycles++;
      @(negedge smp_clk);
    end while (stop_ack && fall_cycles <= 100);
    refusal_allowed_until = 1.0e15;
    if (stop_ack) fail("stop_ack did not fall within 100 cycles of stop_req falling");
    else if (fall_cycles > RESTART_BOUND)
      fail($sformatf("stop_ack fell %0d cycles after stop_req fell, bound %0d", fall_cycles, RESTART_BOUND));
    if (fall_cycles > restart_worst) restart_worst = fall_cycles;
    repeat (gap_cycles) @(posedge smp_clk);
    request_stop(ack_cycles);
    $display("stop %0d (%s) at sample %0d: stop_ack fell after %0d cycles, rose again %0d cycles after a new stop_req",
             stops, step, accepted, fall_cycles, ack_cycles);
  endtask

  // Status poller
  // Reads SMP_STATUS back to back. PSLVERR is allowed only near a stop or an smp reset,
  // and required for an access that starts after stop_ack rose.
  bit          poll_on = 0;
  bit          poll_idle = 1;
  logic [31:0] poll_mask = 0;
  logic [31:0] poll_value = 0;
  int          polls = 0;
  int          polls_refused = 0;

  initial forever begin
    int outcome;
    bit required;
    wait (poll_on);
    poll_idle = 0;
    while (poll_on) begin
      required = refusal_required;
      apb_transfer(0, SMP_STATUS_ADDR, 0, 0, outcome);
      polls++;
      if (outcome == APB_ERROR) begin
        polls_refused++;
        if ($realtime > refusal_allowed_until) fail("SMP_STATUS refused with no stop or smp reset near");
      end else if (outcome == APB_OK) begin
        if (required && refusal_required) fail("SMP_STATUS answered after stop_ack rose");
        if ((apb_data & poll_mask) != (poll_value & poll_mask))
          fail($sformatf("SMP_STATUS 0x%08h, expected 0x%08h under mask 0x%08h", apb_data, poll_value, poll_mask));
      end
    end
    poll_idle = 1;
  end

  task automatic stop_polling();
    poll_on = 0;
    wait (poll_idle);
  endtask

  // Tests

  task automatic run_workload();
    logic [31:0] status;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    measure_busy = 1;
    standard_setup(1);

    // Band B point targets at lags 0 to 80 and the first sweep after reset are in the
    // stream, so the comparison of every word below covers them.
    step = "workload";
    start_stream(STREAM_SAMPLES);
    wait (accepted >= SWEEP0_START + 200);
    while (accepted < stream_end) begin
      read_register(SMP_STATUS_ADDR, status);
      if (status[2:0] != 3'b011) fail($sformatf("SMP_STATUS 0x%08h while processing", status));
      check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
      #40000;
    end
    wait_stream_end();

    step = "workload end";
    expect_delivery((64'd1 << SWEEPS) - 64'd1, 0);
    if (stalls != 0) fail($sformatf("%0d samples waited for rx_ready at the full input rate, expected 0", stalls));
    if (windows_measured != OUTPUT_WINDOWS * SWEEPS)
      fail($sformatf("%0d windows measured, expected %0d", windows_measured, OUTPUT_WINDOWS * SWEEPS));
    if (stride_busy_worst > STRIDE_CYCLES)
      fail($sformatf("a window took %0d cycles from its close to its last word, longer than the stride of %0d",
                     stride_busy_worst, STRIDE_CYCLES));
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
    read_register(SMP_STATUS_ADDR, status);
    if (status[2:0] != 3'b011) fail($sformatf("SMP_STATUS 0x%08h at the end", status));
    if (status[15:8] != 8'(SWEEPS) && status[15:8] != 8'(SWEEPS + 1))
      fail($sformatf("SMP_STATUS counts %0d sweeps, %0d complete and one started", status[15:8], SWEEPS));
    if (dac_latency_worst < 0 || dac_latency_worst > DAC_LATENCY_BOUND)
      fail($sformatf("DAC bus latency %0d dac_clk cycles, expected 0 to %0d", dac_latency_worst, DAC_LATENCY_BOUND));
    $display("FIGURE stride_busy_cycles %0d", stride_busy_worst);
    $display("FIGURE dac_latency_cycles %0d", dac_latency_worst);
  endtask

  localparam int LATE_CLOSE_PAUSE = 2400;

  // Samples come one every 4 to 6 cycles, with two long pauses between the closes of the
  // band A and band B windows. The input then runs at the full rate, and one band B window
  // closes a single cycle late, which gives the longest hold. Last, a stop is requested while
  // the input holds a band B close back by LATE_CLOSE_PAUSE cycles.
  task automatic run_slow_input();
    int window;
    int sample;
    int late_hold;
    int ack_cycles;
    int after_close;
    int band_b_late;
    arm_watchdog(2000.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    hold_check = 1;
    standard_setup(0);

    step = "slow input";
    measure_hold = 1;
    extra_gap_limit = 2;
    start_stream(SWEEP2_START + TAIL);
    sample = close_sample(3);
    wait (accepted > sample);
    pause_stream(STRIDE_CYCLES / 2);
    sample = close_sample(8) + BAND_B_OFFSET;
    wait (accepted > sample);
    pause_stream(STRIDE_CYCLES);

    step = "band B close one cycle late";
    extra_gap_limit = 0;
    window = upcoming_window() + 1;
    late_sample = close_sample(window) + BAND_B_OFFSET;
    wait_close(window);
    ready_holds = 0;
    ready_hold_worst = 0;
    sample = close_sample(window) + 2 * BAND_B_OFFSET + 1;
    wait (accepted > sample);
    late_hold = ready_hold_worst;
    $display("rx_ready held %0d cycles after the band B close of window %0d, one cycle late", late_hold, window);
    if (ready_holds != 1)
      fail($sformatf("%0d holds of rx_ready after a band B close one cycle late, expected 1", ready_holds));

    // The stop is requested just after a band A close, and band B closes about
    // LATE_CLOSE_PAUSE cycles late, too late for a stop that waits for forward B to meet the
    // bound at either length. If band B's closing sample is taken before stop_ack all the
    // same, forward B runs, and stop_ack may then come no sooner than idle and the input
    // settling counted from that close.
    step = "stop during a late band B close";
    window = upcoming_window();
    band_b_close_sample = close_sample(window) + 2 * BAND_B_OFFSET;
    wait_close(window);
    fork
      pause_stream(LATE_CLOSE_PAUSE);
      stop_and_restart(1000.0, ack_cycles);
    join
    wait (band_b_close_cycle >= 0);
    band_b_late = band_b_close_cycle - close_cycle[window] - TRANSFORM_LENGTH;
    $display("stop_ack %0d cycles after stop_req, with the band B close of window %0d %0d cycles late",
             ack_cycles, window, band_b_late);
    if (band_b_close_cycle < stop_ack_cycle) begin
      after_close = stop_ack_cycle - band_b_close_cycle;
      if (after_close < STRIDE_IDLE_CYCLES - TRANSFORM_LENGTH + INPUT_SETTLE)
        fail($sformatf("stop_ack rose %0d cycles after a late band B close, before forward B and the drain could end (%0d)",
                       after_close, STRIDE_IDLE_CYCLES - TRANSFORM_LENGTH + INPUT_SETTLE));
    end
    wait_stream_end();

    step = "slow input end";
    expect_delivery(from0(0) | from0(1), 0);
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
    if (windows_paced < 2 * STRIDES_PER_SWEEP - 1)
      fail($sformatf("the pace of only %0d band A closes was checked", windows_paced));
    $display("FIGURE ready_hold_cycles %0d", late_hold);
  endtask

  function automatic int close_sample(input int window);
    return first_processed + WINDOW0_CLOSE_SAMPLE + STRIDE_INPUT_SAMPLES * window;
  endfunction

  function automatic int upcoming_window();
    int window = 0;
    while (close_sample(window) < accepted) window++;
    return window;
  endfunction

  // The delay counts rising smp_clk edges from the one that takes the closing sample.
  task automatic wait_close(input int window);
    int last;
    last = close_sample(window);
    if (last >= stream_end) begin
      fail($sformatf("window %0d would close at sample %0d, after the end of the stream", window, last));
      return;
    end
    wait (accepted > last);
  endtask

  // A stop requested before stride control is idle must wait for the whole drain and the
  // input settling after it, however late in the stride it comes and whether or not the
  // window gives output words. stop_req rises one edge after the delay.
  task automatic stop_after_close(input int window, input int delay_cycles, input real stopped_ns,
                                  output int ack_cycles);
    int ack_after_close;
    wait_close(window);
    repeat (delay_cycles) @(posedge smp_clk);
    stop_and_restart(stopped_ns, ack_cycles);
    ack_after_close = delay_cycles + 1 + ack_cycles;
    if (delay_cycles + 1 < CLOSE_TO_IDLE_CYCLES && ack_after_close < CLOSE_TO_IDLE_CYCLES + INPUT_SETTLE)
      fail($sformatf("stop_ack rose %0d cycles after the close of window %0d, before stride control is idle at %0d and the input has settled",
                     ack_after_close, window, CLOSE_TO_IDLE_CYCLES));
  endtask

  task automatic stop_at_close(input int window, input real stopped_ns);
    int ack_cycles;
    stop_after_close(window, 0, stopped_ns, ack_cycles);
  endtask

  // vclk stops 16 words before the last word of the window whose stop is pending, so the
  // FIFO holds the rest of the window while smp_clk is stopped. It restarts after smp_clk
  // runs again.
  task automatic stall_vclk_over_stop(input int window, input real after_smp_edge_ns);
    int last_word;
    int held;
    last_word = (window % STRIDES_PER_SWEEP + 1) * WINDOW_WORDS - 1;
    if (window % STRIDES_PER_SWEEP >= OUTPUT_WINDOWS - 1) begin
      fail($sformatf("window %0d gives no full window of words for a vclk stall", window));
      return;
    end
    wait (sweeps_started == window / STRIDES_PER_SWEEP + 1 && word_index >= last_word - 16);
    if (stop_ack) fail("the vclk stall began after stop_ack rose");
    vclk_free_phase = 1;
    vclk_on = 0;
    wait (!smp_clock_on);
    held = last_word + 1 - word_index;
    if (held <= 1) fail($sformatf("%0d words of window %0d left to deliver when smp_clk stopped", held, window));
    wait (smp_clock_on);
    wait (!stop_ack);
    repeat (20) @(posedge smp_clk);
    restart_vclk(after_smp_edge_ns);
    $display("vclk stall over a stop of smp_clk: %0d words of window %0d held, restart %0.1f ns after smp_clk",
             held, window, after_smp_edge_ns);
  endtask

  // The stop is requested while the write of one reference word is in flight. That write
  // must complete, and smp-side accesses are refused until the stop has ended.
  task automatic load_references_with_stop(input int stop_word, input real stopped_ns);
    logic [11:0] address [0:2*REF_WORDS-1];
    logic [31:0] data [0:2*REF_WORDS-1];
    int outcome;
    int ack_cycles;
    int restart_cycles;
    for (int i = 0; i < REF_WORDS; i++) begin
      address[i] = REF_A_ADDR + 12'(4 * i);
      data[i] = ref_a[i][31:0];
      address[REF_WORDS + i] = REF_B_ADDR + 12'(4 * i);
      data[REF_WORDS + i] = ref_b[i][31:0];
    end

    for (int i = 0; i < 2 * REF_WORDS; i++) begin
      if (i != stop_word) begin
        write_register(address[i], data[i]);
        continue;
      end
      fork
        apb_transfer(1, address[i], data[i], 0, outcome);
        begin
          repeat (3) @(posedge pclk);
          request_stop(ack_cycles);
        end
      join
      check_outcome("write in flight at a stop request", address[i], outcome, 0);
      $display("stop %0d (%s): stop_ack after %0d cycles", stops, step, ack_cycles);
      check_refused(1, address[0], ~data[0]);
      check_refused(1, address[i + 1], data[i + 1]);
      check_refused(0, address[i]);
      stop_clock(stopped_ns);
      check_refused(1, address[i + 1], data[i + 1]);
      release_stop(restart_cycles);
      wait_register(STATUS_ADDR, 32'h6, 32'h0, 50, "stop levels after the restart");
    end
  endtask

  task automatic run_stop();
    int ack_cycles;
    int restart_cycles;
    int restop_cycles;
    int last_word;
    int window;
    int sample;
    int point;
    int restop_gap [0:3] = '{0, 2, 5, 9};
    real long_ns;
    string point_name [0:STRIDE_POINTS-1] = '{"stop early in the stride", "stop in forward A", "stop in forward B",
                                             "stop in the inverse passes", "stop in the last cycles of the drain",
                                             "stop while the combiner runs"};
    int point_delay [0:STRIDE_POINTS-1] = '{8, TRANSFORM_LENGTH / 2, TRANSFORM_LENGTH * 3 / 2, TRANSFORM_LENGTH * 5 / 2,
                                           CLOSE_TO_IDLE_CYCLES - 4, TRANSFORM_LENGTH * 4 + NEW_SAMPLES / 2};
    arm_watchdog(4000.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    hold_check = 1;
    long_ns = 2.0 * STRIDE_CYCLES * 12.5;

    step = "reset";
    reset_all(0);

    step = "stop during the reference load";
    load_references_with_stop(REF_WORDS + REF_WORDS / 2, 2000.0);

    step = "stop during the reference pass";
    write_register(REF_CTRL_ADDR, 32'h1);
    check_register(SMP_STATUS_ADDR, 32'h4, 32'h6);
    request_stop(ack_cycles);
    $display("stop %0d (%s): stop_ack after %0d cycles", stops, step, ack_cycles);
    check_refused(0, SMP_STATUS_ADDR);
    stop_clock(long_ns);
    release_stop(restart_cycles);

    // The pass had most of its cycles to go at the request, so the first read after the
    // restart shows whether the gate waited for its end.
    wait_register(STATUS_ADDR, 32'h6, 32'h0, 50, "stop levels after the restart");
    check_register(SMP_STATUS_ADDR, 32'h2, 32'h6);
    check_spectrum(REF_WORDS);

    // stop_req rises between the pclk edge that starts the COMMIT setup and the one that
    // takes it, so the commit is sent before the stop level can reach pclk and is still in
    // flight when the datapath is idle. The gate may close only once the smp side has
    // loaded the bank, so STATUS bit 0 reads 0 while stopped.
    step = "stop during a commit";
    write_configuration(1);
    fork
      write_register(COMMIT_ADDR, 32'h1);
      begin
        @(posedge pclk);
        #20;
        request_stop(ack_cycles);
      end
    join
    $display("stop %0d (%s): stop_ack after %0d cycles", stops, step, ack_cycles);
    check_register(STATUS_ADDR, 32'h0, 32'h1);
    stop_clock(1000.0);
    release_stop(restart_cycles);
    wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "commit after a stop");
    check_register(SMP_STATUS_ADDR, 32'h2, 32'h7);

    step = "stop before the first sweep";
    start_stream(STREAM_SAMPLES);
    wait (accepted >= PREROLL / 2);
    stop_and_restart(400.0, ack_cycles);
    wait (accepted >= SWEEP0_START + 100);
    poll_mask = 32'h7;
    poll_value = 32'h3;
    poll_on = 1;

    // The stop at the close also measures when the window's last word reaches the video
    // port. Stride control goes idle between then and the end of the stride, so the stops
    // that follow are spread over that interval, one per window, and some of them fall in
    // the last cycles before the drain ends. The last of them is in the last window of
    // sweep 0 that has output.
    step = "stop at a close";
    measure_busy = 1;
    stop_at_close(0, long_ns);
    wait (windows_measured >= 1);
    last_word = stride_busy_worst;
    measure_busy = 0;
    $display("the last word of window 0 reached the port %0d cycles after its close", last_word);

    // The combiner point held for one cycle does not fit among the points further on, since
    // it would be the twelfth. At N = 256 the windows before the spread have room for it.
    if (upcoming_window() < OUTPUT_WINDOWS - 5) begin
      step = {point_name[STRIDE_POINTS - 1], ", held one cycle"};
      stop_after_close(upcoming_window(), point_delay[STRIDE_POINTS - 1], 12.5, ack_cycles);
    end

    step = "stop between the last word and the next close";
    for (int i = 0; i < 5; i++)
      stop_after_close(OUTPUT_WINDOWS - 5 + i, last_word + (STRIDE_CYCLES - 8 - last_word) * i / 4 - 8,
                       (i == 2) ? long_ns : 300.0, ack_cycles);

    // Points of the stride, one stop a window, each held for one cycle and then for a
    // stride. The windows before the last stops of sweep 1 have room for eleven stops at
    // N = 256, all but the short one in the combiner, which came before the spread, and for
    // the first five at N = 512. The stop in the inverse passes is held for a stride with
    // vclk stalled across it.
    for (int i = 0; i < STRIDES_PER_SWEEP - 1 && i < 2 * STRIDE_POINTS; i++) begin
      point = i % STRIDE_POINTS;
      step = point_name[point];
      window = upcoming_window();
      if (i == 3)
        fork
          stall_vclk_over_stop(window, restart_phase(5));
        join_none
      stop_after_close(window, point_delay[point],
                       ((i / STRIDE_POINTS + i) % 2 == 0) ? 12.5 : STRIDE_CYCLES * 12.5, ack_cycles);
    end

    // Window 10 of a sweep at N = 256 writes its last word well before stride control is
    // idle, and window 11 writes none. Sweep 1 takes these stops, since sweep 0 has its last
    // windows in the spread above.
    step = "stop at the close of the last windows";
    for (int last = OUTPUT_WINDOWS - 1; last < STRIDES_PER_SWEEP; last++) begin
      window = STRIDES_PER_SWEEP + last;
      if (close_sample(window) < accepted)
        fail($sformatf("window %0d closed at sample %0d, before its stop", window, close_sample(window)));
      else
        stop_at_close(window, 300.0);
    end

    step = "stop at a closing sample";
    window = upcoming_window();
    wait_close(window);
    sample = close_sample(window + 1);
    wait (accepted >= sample);
    stop_and_restart(0.0, ack_cycles);

    step = "back-to-back stops";
    wait_close(upcoming_window());
    repeat (TRANSFORM_LENGTH) @(posedge smp_clk);
    request_stop(ack_cycles);
    $display("stop %0d (%s) at sample %0d: stop_ack after %0d cycles", stops, step, accepted, ack_cycles);
    stop_clock(12.5);

    // The gaps run from the fall of stop_ack to past the rise of rx_ready, so the new
    // request may meet the bridge idle level of the previous stop still high.
    foreach (restop_gap[i]) begin
      restop(restop_gap[i], ack_cycles);
      stop_clock((i % 2 == 0) ? 1000.0 : 12.5);
    end
    release_stop(restart_cycles);

    // The same configuration is committed again, so the output must not change. The COMMIT
    // is written while the stop waits for the drain, and must be loaded before the gate
    // closes.
    step = "commit while a stop is pending";
    stop_polling();
    write_configuration(1);
    wait_close(upcoming_window());
    fork
      request_stop(ack_cycles);
      begin
        repeat (TRANSFORM_LENGTH) @(posedge smp_clk);
        write_register(COMMIT_ADDR, 32'h1);
      end
    join
    $display("stop %0d (%s): stop_ack after %0d cycles", stops, step, ack_cycles);
    check_register(STATUS_ADDR, 32'h0, 32'h1);
    stop_clock(1000.0);
    release_stop(restart_cycles);
    wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "stop levels after a commit while a stop was pending");
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
    poll_on = 1;

    // The input pauses near the end of a stride, for longer than the acknowledge bound.
    // Stride control is idle by then, so the stop must not wait for the next sample.
    step = "stop with the input paused";
    wait_close(upcoming_window());
    repeat (STRIDE_CYCLES - 16) @(posedge smp_clk);
    fork
      pause_stream(STOP_ACK_BOUND + 400);
      stop_and_restart(500.0, ack_cycles);
    join

    // smp_rst_n during a stop in sweep 2. Processing is then off and the references
    // invalid, so the output comparison ends here with sweep 2 cut.
    step = "smp reset during a stop";
    if (accepted <= close_sample(2 * STRIDES_PER_SWEEP + 2)) wait_close(2 * STRIDES_PER_SWEEP + 2);
    cuts_allowed = 1;
    request_stop(ack_cycles);
    $display("stop %0d (%s) at sample %0d: stop_ack after %0d cycles", stops, step, accepted, ack_cycles);
    stop_clock(1000.0);
    halt_stream();
    poll_mask = 0;
    @(posedge smp_clk);
    #3;
    smp_rst_n = 0;
    #1;
    if (stop_ack) fail("stop_ack did not fall with smp_rst_n");
    repeat (20) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
    restop_cycles = 0;
    forever begin
      @(posedge smp_clk);
      restop_cycles++;
      @(negedge smp_clk);
      if (stop_ack) break;
      if (restop_cycles > 100) break;
    end
    if (restop_cycles > RESTOP_BOUND)
      fail($sformatf("stop_ack rose %0d cycles after smp_rst_n with stop_req high, bound %0d",
                     restop_cycles, RESTOP_BOUND));
    stop_clock(500.0);
    release_stop(restart_cycles);
    $display("stop after smp_rst_n: stop_ack after %0d cycles, rx_ready after %0d cycles",
             restop_cycles, restart_cycles);
    repeat (2000) @(posedge smp_clk);
    stop_polling();

    step = "stop end";
    check_register(SMP_STATUS_ADDR, 32'h0, 32'hFF07);
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT");
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
    check_register(STATUS_ADDR, 0, 32'hF);
    expect_delivery(from0(0) | from0(1), from0(2));
    if (polls_refused == 0) fail("no SMP_STATUS read met a stop");
    $display("%0d SMP_STATUS reads, %0d refused", polls, polls_refused);
  endtask

  task automatic run_vclk();
    int held_words;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    // Sweep 0 is the first written after reset, so its first word is at FIFO pointer 0.
    // vclk stops at the edge that takes its 32nd word, and the cut position is then 32 or
    // 33 words behind the reader, which a 6-bit pointer would read as 31 or 32 ahead.
    step = "vclk stopped after 32 words";
    vclk_free_phase = 1;
    wait (sweeps_started == 1 && word_index == 32);
    vclk_on = 0;
    #25;
    held_words = vid_valid ? 1 : 0;
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT with vclk stopped");
    #5000;
    check_register(DROP_COUNT_ADDR, 1, 32'hFFFF);
    restart_vclk(3.3);

    // After the restart the reader goes on until the cut count has passed its three-stage
    // synchronizer, so up to three more words of the cut sweep may follow the held one.
    step = "vclk restarted";
    wait (sweeps_started == 2);
    if (partial_words < 32 + held_words || partial_words > 35 + held_words)
      fail($sformatf("%0d words of the cut sweep 0 delivered, expected 32, %0d held on the bus and at most 3 more",
                     partial_words, held_words));

    step = "vid_ready low";
    wait (sweeps_started == 2 && word_index >= 50);
    hold_ready_low(12);
    wait (sweeps_started == 2 && word_index >= 500);
    hold_ready_low(25);
    wait (sweeps_started == 2 && word_index >= 580);
    ready_random = 1;
    wait (sweeps_started == 2 && word_index >= 900);
    ready_random = 0;
    @(posedge vclk);
    #1;
    vid_ready = 1;
    check_register(DROP_COUNT_ADDR, 1, 32'hFFFF);

    // The tail of this sweep fits the FIFO, and the next sweep is cut while vclk is stopped.
    // The tail then comes out over restarts at every phase.
    step = "vclk stopped at a sweep end";
    wait (sweeps_started == SWEEPS - 1 && word_index >= 1000);
    vclk_on = 0;
    #45000;
    restart_vclk_at_every_phase(3);
    restart_vclk(9.1);
    wait_stream_end();

    step = "vclk end";
    if (holds == 0) fail("vid_valid was never high while vid_ready was low");
    expect_delivery(((64'd1 << (SWEEPS - 1)) - 64'd1) & ~from0(0), from0(0));
    wait_counter(DROP_COUNT_ADDR, 2, "DROP_COUNT");
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // vclk stalls within the FIFO's slack, in a burst of words and between bursts, must cut
  // nothing at any phase of the restart. A stall from before the first word of sweep 0 to the
  // end of sweep 1 drops both sweeps whole, restarts at every phase while the reader discards
  // what sweep 0 left in the FIFO, and delivery resumes with sweep 2. Sweep 2 then takes eight
  // stalls in bursts and two in each gap between bursts, which restart at every phase.
  // A window takes one burst stall at N = 256 and two, 128 words apart, at N = 512. After a
  // 500 ns stall the reader needs about 115 words to catch up, so a second stall much sooner
  // could fill the FIFO.
  localparam int BURST_SPACING = 128;

  function automatic int burst_word(input int burst);
    int per_window;
    per_window = (WINDOW_WORDS + BURST_SPACING - 1) / BURST_SPACING;
    return (burst / per_window) * WINDOW_WORDS + (burst % per_window) * BURST_SPACING + 8;
  endfunction

  task automatic run_vclk_stall();
    int sample;
    real burst_ns;
    real gap_ns;
    arm_watchdog(2000.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    burst_ns = 500.0;
    gap_ns = STRIDE_CYCLES * 12.5 / 4.0;
    standard_setup(0);

    // Sweep 0 is written from FIFO pointer 0 with the reader still there, so the cut
    // position equals the read pointer. No word of sweeps 0 and 1 may reach the port.
    step = "vclk stall over two sweeps";
    vclk_free_phase = 1;
    vclk_on = 0;
    start_stream(STREAM_SAMPLES);
    sample = close_sample(1);
    wait (accepted > sample);
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT with sweep 0 cut in the FIFO");
    sample = close_sample(STRIDES_PER_SWEEP + 1);
    wait (accepted > sample);
    wait_counter(DROP_COUNT_ADDR, 2, "DROP_COUNT with sweep 1 dropped");
    sample = close_sample(2 * STRIDES_PER_SWEEP);
    wait (accepted > sample);
    step = "vclk stall over two sweeps";
    restart_vclk_at_every_phase(3);
    restart_vclk(restart_phase(2));
    $display("vclk stall (%s) from before sweep 0 to sample %0d, restart %0.1f ns after smp_clk",
             step, accepted, restart_phase(2));

    step = "vclk stalls in sweep 2";
    fork
      begin
        for (int k = 0; k < RESTART_PHASES; k++) begin
          wait (sweeps_started == 1 && word_index >= burst_word(k));
          stall_vclk(burst_ns, restart_phase(k));
        end
        wait (sweeps_started == 1 && word_index >= burst_word(RESTART_PHASES));
        stall_vclk(20.0, restart_phase(1));
        wait (sweeps_started == 1 && word_index >= WORDS_PER_SWEEP - 16);
        stall_vclk(burst_ns, restart_phase(6));
      end
      for (int gap = 0; gap < 2 * (OUTPUT_WINDOWS - 1); gap++) begin
        wait (sweeps_started == 1 && word_index >= (gap / 2 + 1) * WINDOW_WORDS);
        stall_vclk(gap_ns, restart_phase(gap + 4));
      end
    join
    wait_stream_end();

    step = "vclk_stall end";
    if (sweeps_started != 1) fail($sformatf("%0d sweeps started at the port, expected sweep 2 alone", sweeps_started));
    expect_delivery(from0(2), 0);
    check_register(DROP_COUNT_ADDR, 2, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  task automatic pulse_smp_reset(input int cycles);
    @(posedge smp_clk);
    #3;
    smp_rst_n = 0;
    repeat (cycles) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
  endtask

  task automatic run_reset_smp();
    logic [31:0] status;
    logic [32:0] config2_words [0:CONFIG_WORDS-1];
    logic [31:0] staged_gain_a;
    int outcome;
    int words_before;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << CANDIDATES) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    // The reset falls during the inverse passes of band A window 2, with an SMP_STATUS
    // read in flight, which must still end.
    step = "smp_rst_n in mid-traffic";
    wait (accepted > first_processed + WINDOW0_CLOSE_SAMPLE + STRIDE_INPUT_SAMPLES * 2);
    repeat (TRANSFORM_LENGTH * 5 / 2) @(posedge smp_clk);
    fork
      apb_transfer(0, SMP_STATUS_ADDR, 0, 0, outcome);
      begin
        repeat (3) @(posedge pclk);
        @(posedge smp_clk);
        #3;
        smp_rst_n = 0;
        #1;
        if (rx_ready) fail("rx_ready did not fall with smp_rst_n");
      end
    join
    if (outcome == APB_ABORTED) fail("SMP_STATUS read in flight at smp_rst_n was abandoned");
    #1000;
    check_register(STATUS_ADDR, 32'h8, 32'h8);
    apb_transfer(0, SMP_STATUS_ADDR, 0, 0, outcome);
    if (outcome != APB_ERROR || apb_waits != 0)
      fail($sformatf("SMP_STATUS during smp_rst_n: pslverr %0d after %0d wait cycles, expected 1 after 0",
                     outcome == APB_ERROR, apb_waits));
    @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
    fork
      apb_transfer(0, SMP_STATUS_ADDR, 0, 1, outcome);
      begin
        @(negedge smp_clk);
        if (rx_ready) fail("rx_ready high at the first smp_clk edge after smp_rst_n");
      end
    join
    if (outcome == APB_OK && apb_data[2:0] != 0)
      fail($sformatf("SMP_STATUS 0x%08h just after smp_rst_n", apb_data));
    if (outcome == APB_ABORTED) fail("SMP_STATUS read after smp_rst_n abandoned");

    step = "after smp_rst_n";
    wait_register(STATUS_ADDR, 32'hF, 32'h0, 100, "status after smp_rst_n");
    check_register(SMP_STATUS_ADDR, 32'h0, 32'hFF07);
    check_configuration_readback();
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT");

    // smp_rst_n alone in mid-pass leaves the reference memories part written. A commit of
    // ENABLE without a new pass must then let the sweep 1 start go by.
    step = "smp_rst_n in a reference pass";
    write_register(REF_CTRL_ADDR, 32'h1);
    check_register(SMP_STATUS_ADDR, 32'h4, 32'h7);
    repeat (TRANSFORM_LENGTH + TRANSFORM_LENGTH / 8 + 24) @(posedge smp_clk);
    check_register(SMP_STATUS_ADDR, 32'h4, 32'h7);
    pulse_smp_reset(20);
    wait_register(STATUS_ADDR, 32'hF, 32'h0, 100, "status after smp_rst_n in a reference pass");
    check_register(SMP_STATUS_ADDR, 32'h0, 32'h7);

    // The reset clears the count of the cut sweep 0 and finds no sweep in progress.
    #2000;
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);

    step = "commit without references";
    words_before = words_delivered;
    commit_configuration(1);
    if (accepted > SWEEP1_START - 100) fail("the commit ended too late to meet the sweep 1 start");
    while (accepted < SWEEP1_START + 200) begin
      check_register(SMP_STATUS_ADDR, 32'h0, 32'h7);
      #5000;
    end
    if (words_delivered != words_before)
      fail($sformatf("%0d video words came after a commit without valid references", words_delivered - words_before));

    // A gain staged but not committed when smp_rst_n falls must not come back with the
    // committed bank, so sweep 2 has to match the committed set.
    step = "smp_rst_n with a staged gain";
    `LOAD_CASE("config2.hex", config2_words, CONFIG_WORDS)
    staged_gain_a = config2_words[0][31:0];
    if (staged_gain_a == gain_a) fail("the staged GAIN_A equals the committed one");
    write_register(GAIN_A_ADDR, staged_gain_a);
    pulse_smp_reset(20);
    wait_register(STATUS_ADDR, 32'hF, 32'h0, 100, "status after smp_rst_n with a staged gain");
    check_register(GAIN_A_ADDR, staged_gain_a);
    check_register(SMP_STATUS_ADDR, 32'h0, 32'h7);

    step = "reference reload";
    load_references();
    check_register(SMP_STATUS_ADDR, 32'h0, 32'h7);
    if (words_delivered != words_before)
      fail($sformatf("%0d video words came before the reference pass", words_delivered - words_before));
    reference_pass();
    $display("reference pass after the resets ended at sample %0d, sweep 2 starts at %0d", accepted, SWEEP2_START);
    if (accepted > SWEEP2_START - 16) fail("the reference pass ended too late for sweep 2");

    wait_stream_end();
    step = "reset_smp end";
    expect_delivery(((64'd1 << CANDIDATES) - 64'd1) & ~((64'd1 << SWEEPS) - 64'd1), from0(0));

    // The two later resets cleared the count of sweep 0, and sweep 2 came whole.
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  task automatic run_reset_pclk();
    int outcome;
    int ack_cycles;
    int restart_cycles;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << CANDIDATES) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    spurious_sweep[0] = SWEEP0_START + 1000;
    spurious_sweep[1] = SWEEP2_START + 1000;
    start_stream(STREAM_SAMPLES);
    wait (accepted > SWEEP0_START + 1010);
    wait_counter(SWEEP_ERRORS_ADDR, 1, "SWEEP_ERRORS");

    // presetn in mid-traffic, during an SMP_STATUS read
    step = "presetn in mid-traffic";
    wait (accepted > first_processed + WINDOW0_CLOSE_SAMPLE + STRIDE_INPUT_SAMPLES);
    repeat (500) @(posedge smp_clk);
    fork
      apb_transfer(0, SMP_STATUS_ADDR, 0, 0, outcome);
      begin
        repeat (3) @(posedge pclk);
        #10;
        presetn = 0;
      end
    join
    if (outcome != APB_ABORTED) fail("an SMP_STATUS read in flight was not abandoned by presetn");
    repeat (4) @(posedge pclk);
    #10;
    presetn = 1;
    apb_transfer(0, SMP_STATUS_ADDR, 0, 1, outcome);
    check_outcome("read at the first pclk edge after presetn", SMP_STATUS_ADDR, outcome, 1);
    check_register(ENABLE_ADDR, 0);
    check_register(GAIN_A_ADDR, 256);
    check_register(GAIN_B_ADDR, 256);
    check_register(DELAY_B_ADDR, 0);
    check_register(CLUTTER_WEIGHT_ADDR, 3);
    wait_register(STATUS_ADDR, 32'h6, 32'h0, 50, "stop levels after presetn");
    wait_register(SMP_STATUS_ADDR, 32'h1, 32'h0, 400, "processing off after presetn");
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT");
    check_register(SWEEP_ERRORS_ADDR, 1, 32'hFFFF);

    // presetn while smp_clk is stopped. Nothing can cross from smp_clk, so the stop levels
    // and the counts keep their reset values.
    step = "presetn during a stop";
    wait (accepted > SWEEP1_START + 500);
    request_stop(ack_cycles);
    repeat (2) @(posedge smp_clk);
    smp_clock_on = 0;
    @(posedge pclk);
    #7;
    presetn = 0;
    repeat (4) @(posedge pclk);
    #10;
    presetn = 1;
    apb_transfer(0, SMP_STATUS_ADDR, 0, 1, outcome);
    check_outcome("read at the first pclk edge after presetn", SMP_STATUS_ADDR, outcome, 1);
    check_register(STATUS_ADDR, 32'h6, 32'h6);
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
    repeat (40) @(posedge pclk);
    check_register(STATUS_ADDR, 32'h6, 32'h6);
    check_refused(0, SMP_STATUS_ADDR);
    if (!stop_ack) fail("stop_ack fell while smp_clk was stopped");
    smp_clock_on = 1;
    repeat (4) @(posedge smp_clk);
    release_stop(restart_cycles);
    wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "stop levels and commit after restart");
    check_register(SMP_STATUS_ADDR, 32'h2, 32'h7);

    // Enable again within sweep 1, so that processing restarts at sweep 2
    step = "enable for sweep 2";
    commit_configuration(1);
    if (accepted > SWEEP2_START - 16) fail("the commit ended too late for sweep 2");

    wait_stream_end();
    step = "reset_pclk end";
    expect_delivery(((64'd1 << CANDIDATES) - 64'd1) & ~((64'd1 << SWEEPS) - 64'd1), from0(0));
    wait_counter(SWEEP_ERRORS_ADDR, 2, "SWEEP_ERRORS");
    check_register(DROP_COUNT_ADDR, 1, 32'hFFFF);
  endtask

  task automatic run_reset_vclk();
    int taken;
    int held_words;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    // The cut position is about 430 words behind the reader here. The reader meets the cut
    // over short restarts at every phase, and may pass up to three words before it.
    step = "vclk stopped in mid-sweep";
    wait (sweeps_started == 1 && word_index >= 400);
    taken = word_index;
    vclk_free_phase = 1;
    vclk_on = 0;
    #25;
    held_words = vid_valid ? 1 : 0;
    #5000;
    restart_vclk_at_every_phase(3);
    restart_vclk(restart_phase(5));

    step = "vclk_rst_n in mid-sweep";
    wait (sweeps_started == 2 && word_index >= 300);
    if (partial_words < taken || partial_words > taken + held_words + 3)
      fail($sformatf("%0d words of the cut sweep 0 delivered, expected %0d, %0d held on the bus and at most 3 more",
                     partial_words, taken, held_words));
    @(posedge vclk);
    #5;
    vclk_rst_n = 0;
    #1;
    if (vid_valid) fail("vid_valid did not fall with vclk_rst_n");
    repeat (8) @(posedge vclk);
    #5;
    vclk_rst_n = 1;
    @(negedge vclk);
    if (vid_valid) fail("vid_valid high at the first vclk edge after vclk_rst_n");

    wait_stream_end();
    step = "reset_vclk end";
    expect_delivery(from0(2), from0(0) | from0(1));
    wait_counter(DROP_COUNT_ADDR, 2, "DROP_COUNT");
  endtask

  // The writer has finished sweep 0, but its tail, vid_last included, still waits in the
  // FIFO when vclk_rst_n falls. The reader discards it, so sweep 0 is not delivered whole.
  // Sweep 1 then starts at FIFO pointer 0 and sweep 2 at 1,024, which vclk stops on.
  task automatic run_reset_vclk_tail();
    int sample;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    step = "vclk_rst_n at a sweep end";
    wait (sweeps_started == 1 && word_index >= 1000);
    @(posedge vclk);
    #1;
    vid_ready = 0;
    #2000;
    @(posedge vclk);
    #5;
    vclk_rst_n = 0;
    #1;
    if (vid_valid) fail("vid_valid did not fall with vclk_rst_n");
    repeat (4) @(posedge vclk);
    #5;
    vclk_rst_n = 1;
    @(posedge vclk);
    #1;
    vid_ready = 1;
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT after vclk_rst_n");

    // The reader still has the last words of sweep 1 when sweep 2 fills the FIFO, so the
    // cut position lies just ahead of it. The tail must come out with vid_last over short
    // restarts at every phase, and none of sweep 2 may follow, not even its first word.
    step = "vclk stopped before a sweep end";
    wait (sweeps_started == 2 && word_index >= WORDS_PER_SWEEP - 8);
    vclk_free_phase = 1;
    vclk_on = 0;
    sample = close_sample(2 * STRIDES_PER_SWEEP + 1);
    wait (accepted > sample);
    wait_counter(DROP_COUNT_ADDR, 2, "DROP_COUNT with sweep 2 cut");
    restart_vclk_at_every_phase(3);
    restart_vclk(3.3);

    wait_stream_end();
    step = "reset_vclk_tail end";
    expect_delivery(from0(1), from0(0));
    check_register(DROP_COUNT_ADDR, 2, 32'hFFFF);
  endtask

  task automatic pulse_dac_reset(input int cycles);
    @(posedge dac_clk);
    #4.3;
    dac_rst_n = 0;
    #1;
    if (dac_out != 0) fail($sformatf("dac_out 0x%018h did not clear with dac_rst_n", dac_out));
    repeat (cycles) @(posedge dac_clk);
    #4.3;
    dac_rst_n = 1;
  endtask

  task automatic run_reset_dac();
    arm_watchdog(1000.0);
    allowed_candidates = from0(0);
    standard_setup(0);
    start_stream(SWEEP1_START + TAIL);

    step = "dac_rst_n in mid-traffic";
    wait (accepted > first_processed + WINDOW0_CLOSE_SAMPLE + STRIDE_INPUT_SAMPLES);
    pulse_dac_reset(6);
    wait (accepted > first_processed + WINDOW0_CLOSE_SAMPLE + STRIDE_INPUT_SAMPLES * 3 + STRIDE_INPUT_SAMPLES * 3 / 4);
    pulse_dac_reset(1);

    wait_stream_end();
    step = "reset_dac end";
    expect_delivery(from0(0), 0);
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
    if (dac_words_checked < 1000) fail($sformatf("only %0d DAC words checked", dac_words_checked));
  endtask

  task automatic run_apb();
    logic [31:0] data;
    int outcome;
    int ack_cycles;
    int restart_cycles;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;

    // presetn ends before smp_rst_n. The pclk side is still inside its reset synchronizer
    // at the first edge, so that write may be refused, but then it must have no effect.
    step = "reset order";
    reset_all(1);
    apb_transfer(1, GAIN_A_ADDR, 32'h155, 1, outcome);
    if (outcome == APB_ABORTED) fail("GAIN_A write at the first pclk edge after presetn abandoned");
    read_register(GAIN_A_ADDR, data);
    if (data != ((outcome == APB_OK) ? 32'h155 : 32'd256))
      fail($sformatf("GAIN_A reads 0x%08h after a write at the first pclk edge with pslverr %0d",
                     data, outcome == APB_ERROR));
    check_register(STATUS_ADDR, 32'h6, 32'h6);
    write_register(GAIN_A_ADDR, 256);
    #1000;
    check_register(STATUS_ADDR, 32'h8, 32'h8);
    apb_transfer(0, SMP_STATUS_ADDR, 0, 0, outcome);
    if (outcome != APB_ERROR || apb_waits != 0)
      fail($sformatf("SMP_STATUS during smp_rst_n: pslverr %0d after %0d wait cycles, expected 1 after 0",
                     outcome == APB_ERROR, apb_waits));
    @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
    wait_register(STATUS_ADDR, 32'hF, 32'h0, 100, "status after smp_rst_n");

    // Reset values, with no wait state on the pclk side
    step = "reset values";
    begin
      logic [11:0] address [0:8] = '{ENABLE_ADDR, GAIN_A_ADDR, GAIN_B_ADDR, DELAY_B_ADDR, CLUTTER_WEIGHT_ADDR,
                                     COMMIT_ADDR, STATUS_ADDR, DROP_COUNT_ADDR, SWEEP_ERRORS_ADDR};
      logic [31:0] value [0:8] = '{0, 256, 256, 0, 3, 0, 0, 0, 0};
      for (int i = 0; i < 9; i++) begin
        apb_transfer(0, address[i], 0, 0, outcome);
        check_outcome("read", address[i], outcome, 0);
        if (apb_data != value[i])
          fail($sformatf("register 0x%03h reads 0x%08h after reset, expected 0x%08h", address[i], apb_data, value[i]));
        if (apb_waits != 0) fail($sformatf("register 0x%03h took %0d wait cycles", address[i], apb_waits));
      end
    end
    check_register(SMP_STATUS_ADDR, 0);
    check_register(REF_CTRL_ADDR, 0);

    // Unmapped addresses answer PSLVERR with data 0
    step = "unmapped addresses";
    begin
      logic [11:0] address [0:5] = '{12'h02C, 12'h030, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
      for (int i = 0; i < 6; i++) begin
        apb_transfer(0, address[i], 0, 0, outcome);
        check_outcome("read", address[i], outcome, 1);
        if (apb_data != 0) fail($sformatf("unmapped read of 0x%03h returned 0x%08h", address[i], apb_data));
        check_refused(1, address[i], 32'hFFFF_FFFF);
      end
    end
    check_register(ENABLE_ADDR, 0);
    check_register(GAIN_A_ADDR, 256);
    check_register(CLUTTER_WEIGHT_ADDR, 3);

    step = "DELAY_B limit";
    write_register(DELAY_B_ADDR, 32);
    check_register(DELAY_B_ADDR, 32);
    check_refused(1, DELAY_B_ADDR, 33);
    check_register(DELAY_B_ADDR, 32);
    check_refused(1, DELAY_B_ADDR, 63);
    check_register(DELAY_B_ADDR, 32);

    // A staged ENABLE without COMMIT leaves the references open
    step = "staging without commit";
    write_configuration(1);
    check_configuration_readback();
    load_references();
    check_register(SMP_STATUS_ADDR, 0, 32'h7);
    for (int i = 0; i < 4; i++) begin
      check_register(REF_A_ADDR + 12'(4 * i), ref_a[i][31:0]);
      check_register(REF_B_ADDR + 12'(4 * i), ref_b[i][31:0]);
    end

    step = "reference pass";
    write_register(REF_CTRL_ADDR, 32'h1);
    check_refused(1, REF_CTRL_ADDR, 32'h1);
    check_register(SMP_STATUS_ADDR, 32'h4, 32'h6);
    check_refused(0, REF_A_ADDR);
    check_refused(1, REF_B_ADDR + 12'h4, 32'h1234_5678);
    wait_register(SMP_STATUS_ADDR, 32'h6, 32'h2, 200, "reference pass");
    check_spectrum(REF_WORDS);

    // Words from REF_WORDS up take no reference sample, so writes there are refused and
    // leave the references valid, while reads are answered.
    step = "reference words above the transform";
    if (REF_WORDS < REF_REGION_WORDS) begin
      check_refused(1, REF_A_ADDR + 12'(4 * REF_WORDS), 32'h1234_5678);
      check_refused(1, REF_B_ADDR + 12'(4 * (REF_REGION_WORDS - 1)), 32'h1234_5678);
      check_register(SMP_STATUS_ADDR, 32'h2, 32'h6);
      read_register(REF_A_ADDR + 12'(4 * REF_WORDS), data);
      read_register(REF_B_ADDR + 12'(4 * (REF_REGION_WORDS - 1)), data);
    end

    // A COMMIT that meets the closed stop gate is delivered at the restart. The free smp_clk
    // branch runs at first, and stop_ack must hold while the bridge waits on the commit.
    step = "commit at a closed gate";
    request_stop(ack_cycles);
    write_register(COMMIT_ADDR, 32'h1);
    check_register(STATUS_ADDR, 32'h7, 32'h7);
    repeat (200) @(posedge smp_clk);
    stop_clock(1000.0);
    check_register(STATUS_ADDR, 32'h7, 32'h7);
    release_stop(restart_cycles);
    wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "commit delivered at restart");
    check_register(SMP_STATUS_ADDR, 32'h2, 32'h7);

    // COMMIT while smp_clk is stopped stays in flight, so a second COMMIT is refused and a
    // staging write made meanwhile must not join it. Processing is armed and waits for a
    // sweep start, which must not hold up the stop.
    step = "commit in flight";
    request_stop(ack_cycles);
    repeat (2) @(posedge smp_clk);
    smp_clock_on = 0;
    write_register(COMMIT_ADDR, 32'h1);
    check_register(STATUS_ADDR, 32'h1, 32'h1);
    check_refused(1, COMMIT_ADDR, 32'h1);
    write_register(GAIN_A_ADDR, 999);
    check_register(GAIN_A_ADDR, 999);
    check_register(STATUS_ADDR, 32'h1, 32'h1);
    smp_clock_on = 1;
    repeat (4) @(posedge smp_clk);
    release_stop(restart_cycles);
    wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "commit after restart");

    // GAIN_A stays 999 in staging, and the output shows that gain_a is in force.
    step = "processing";
    spurious_sweep[0] = SWEEP0_START + 2000;
    start_stream(STREAM_SAMPLES);
    wait (accepted > SWEEP0_START + 100);
    check_register(SMP_STATUS_ADDR, 32'h3, 32'h7);
    check_refused(1, REF_A_ADDR + 12'h14, 32'h0BAD_0BAD);
    check_refused(0, REF_B_ADDR);
    check_refused(1, REF_CTRL_ADDR, 32'h1);
    wait (accepted > SWEEP0_START + 2010);
    wait_counter(SWEEP_ERRORS_ADDR, 1, "SWEEP_ERRORS");

    // Disable with the transmitter in standby, then load the references again
    step = "disable in standby";
    wait (accepted > first_processed + WINDOW0_CLOSE_SAMPLE + STRIDE_INPUT_SAMPLES * STRIDES_PER_SWEEP + STRIDE_INPUT_SAMPLES / 2);
    halt_stream();
    repeat (DRAIN_CYCLES) @(posedge smp_clk);
    write_register(ENABLE_ADDR, 0);
    write_register(COMMIT_ADDR, 32'h1);
    check_refused(1, COMMIT_ADDR, 32'h1);
    wait_register(STATUS_ADDR, 32'h1, 32'h0, 50, "disable commit");
    wait_register(SMP_STATUS_ADDR, 32'h1, 32'h0, 20, "processing off in standby");
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT");
    check_register(REF_A_ADDR + 12'h14, spectrum_a[5][31:0]);
    load_references();
    reference_pass();
    check_spectrum(8);
    check_register(SMP_STATUS_ADDR, 32'h2, 32'h7);

    // presetn abandons a reference read already sent to smp_clk. Its late acknowledge
    // must not answer the next access.
    step = "presetn during a reference read";
    fork
      apb_transfer(0, REF_A_ADDR + 12'h4, 0, 0, outcome);
      begin
        repeat (6) @(posedge pclk);
        #10;
        presetn = 0;
      end
    join
    if (outcome != APB_ABORTED) fail("a REF_A read in flight was not abandoned by presetn");
    repeat (4) @(posedge pclk);
    #10;
    presetn = 1;
    wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "status after presetn");
    check_register(REF_B_ADDR + 12'h8, spectrum_b[2][31:0]);
    check_register(REF_A_ADDR + 12'h4, spectrum_a[1][31:0]);

    step = "apb end";
    expect_delivery(from0(0), from0(1));
  endtask

  // Gains near the top, DELAY_B 21 and CLUTTER_WEIGHT 1, with references and a fixed echo
  // that drive the combiner sum past 2^26 in sweep 0.
  task automatic run_config2();
    arm_watchdog(1200.0);
    allowed_candidates = (64'd1 << STREAM2_SWEEPS) - 64'd1;
    load_config2_cases();
    standard_setup(0);
    check_configuration_readback();

    step = "config2";
    start_stream(STREAM2_SAMPLES);

    // Word 1,022 waits on the bus while the last word of the sweep enters the FIFO, so a
    // vid_last taken from the FIFO head without a pop would show.
    wait (sweeps_started == 1 && word_index >= WORDS_PER_SWEEP - 2);
    #1;
    vid_ready = 0;
    repeat (10) @(posedge vclk);
    #1;
    vid_ready = 1;
    wait_stream_end();

    step = "config2 end";
    if (holds == 0) fail("no word was held on the bus before the last word of sweep 0");
    expect_delivery((64'd1 << STREAM2_SWEEPS) - 64'd1, 0);
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // Stops with band B's window open
  // The input pauses between a band A close and the band B close of the same window, and
  // stop_req rises during the pause or just before it. The pause outlasts the acknowledge
  // bound, and the output after the restart must still be bit-exact.
  localparam int OPEN_WINDOW_PAUSE = STOP_ACK_BOUND + 600;

  task automatic stop_in_open_window(input int window, input int samples_after_close, input int stop_delay);
    int ack_cycles;
    int sample;
    sample = close_sample(window) + samples_after_close;
    if (accepted > sample)
      fail($sformatf("sample %0d of window %0d was taken before its pause", samples_after_close, window));
    wait (accepted > sample);
    fork
      pause_stream(stop_delay + OPEN_WINDOW_PAUSE);
      begin
        repeat (stop_delay) @(posedge smp_clk);
        stop_and_restart(1000.0, ack_cycles);
      end
    join
  endtask

  task automatic pause_in_stop(input int window, input int samples_after_close);
    int ack_cycles;
    int sample;
    sample = close_sample(window) + samples_after_close;
    wait_close(window);
    fork
      stop_and_restart(1000.0, ack_cycles);
      begin
        wait (accepted > sample);
        pause_stream(OPEN_WINDOW_PAUSE);
      end
    join
  endtask

  task automatic run_stop_paused();
    arm_watchdog(2000.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    hold_check = 1;
    standard_setup(0);
    start_stream(SWEEP2_START + TAIL);

    step = "input paused 20 samples after a band A close";
    stop_in_open_window(0, 20, 100);

    // At N = 256 the last window of a sweep gives no output words.
    step = "input paused just after a band A close";
    stop_in_open_window(STRIDES_PER_SWEEP - 1, 1, 2000);

    step = "input paused just before a band B close";
    stop_in_open_window(STRIDES_PER_SWEEP + 2, 2 * BAND_B_OFFSET - 1, 10);

    step = "input paused with a stop pending";
    pause_in_stop(STRIDES_PER_SWEEP + 4, BAND_B_OFFSET);
    wait_stream_end();

    step = "stop_paused end";
    expect_delivery(from0(0) | from0(1), 0);
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // ENABLE = 0 or presetn with the input paused between a band A close and its band B close.
  // Processing must stop without another sample, and the references must be open again.
  task automatic disable_with_input_paused(input int window, input bit by_reset);
    int sample;
    sample = close_sample(window) + BAND_B_OFFSET;
    wait (accepted > sample);
    halt_stream();
    if (by_reset) begin
      @(posedge pclk);
      #10;
      presetn = 0;
      repeat (4) @(posedge pclk);
      #10;
      presetn = 1;
      wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "status after presetn");
    end else begin
      write_register(ENABLE_ADDR, 0);
      write_register(COMMIT_ADDR, 32'h1);
      wait_register(STATUS_ADDR, 32'h1, 32'h0, 50, "disable commit");
    end
    repeat (3 * STRIDE_CYCLES) @(posedge smp_clk);
    check_register(SMP_STATUS_ADDR, 32'h2, 32'h7);
    check_register(REF_A_ADDR + 12'h4, spectrum_a[1][31:0]);
    check_register(REF_B_ADDR + 12'h8, spectrum_b[2][31:0]);
  endtask

  task automatic run_disable_paused();
    arm_watchdog(2000.0);
    allowed_candidates = (64'd1 << CANDIDATES) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    step = "ENABLE = 0 with the input paused";
    disable_with_input_paused(2, 0);
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT after ENABLE = 0");

    // ENABLE = 1 while the input is still paused, and the front end goes on shortly before
    // sweep 2, whose rx_sweep must start a new stream.
    step = "new stream at sweep 2";
    write_register(ENABLE_ADDR, 1);
    write_register(COMMIT_ADDR, 32'h1);
    wait_register(STATUS_ADDR, 32'h1, 32'h0, 50, "enable commit");
    skip_stream(SWEEP2_START - 64);
    start_stream(STREAM_SAMPLES);

    step = "presetn with the input paused";
    disable_with_input_paused(2 * STRIDES_PER_SWEEP + 3, 1);
    wait_counter(DROP_COUNT_ADDR, 2, "DROP_COUNT after presetn");

    step = "new stream at the next sweep start";
    commit_configuration(1);
    skip_stream(SWEEP3_START - 64);
    start_stream(STREAM_SAMPLES);
    wait_stream_end();
    check_register(SMP_STATUS_ADDR, 32'h3, 32'h7);

    step = "disable_paused end";
    expect_delivery(0, from0(0) | from2(2));
    check_register(DROP_COUNT_ADDR, 2, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // presetn falls and is held, and stop_req rises the given number of pclk cycles later.
  task automatic stop_in_pclk_reset(input int delay_pclk, input bit abandon_read, input bit release_in_stop);
    int outcome;
    int ack_cycles;
    int restart_cycles;
    if (abandon_read) begin
      fork
        apb_transfer(0, REF_A_ADDR + 12'h8, 0, 0, outcome);
        begin
          repeat (6) @(posedge pclk);
          #10;
          presetn = 0;
        end
      join
      if (outcome != APB_ABORTED) fail("a REF_A read in flight was not abandoned by presetn");
    end else begin
      @(posedge pclk);
      #10;
      presetn = 0;
    end
    repeat (delay_pclk) @(posedge pclk);
    request_stop(ack_cycles);
    $display("stop %0d (%s): stop_ack after %0d cycles", stops, step, ack_cycles);

    repeat (2) @(posedge smp_clk);
    smp_clock_on = 0;
    #300;
    if (release_in_stop && !presetn) begin
      @(posedge pclk);
      #10;
      presetn = 1;
    end
    #700;
    if (!stop_ack) fail("stop_ack fell while smp_clk was stopped");
    smp_clock_on = 1;
    repeat (4) @(posedge smp_clk);
    release_stop(restart_cycles);
    if (!presetn) begin
      repeat (10) @(posedge pclk);
      #10;
      presetn = 1;
    end
    wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "status after presetn and a stop");
    check_register(ENABLE_ADDR, 0);
  endtask

  // A stop requested around a band A closing sample with presetn held. If that sample is
  // taken before stop_ack, its stride must drain and the input settle before the gate
  // closes. Once presetn has been let go, ENABLE = 0 is in force and no window closes.
  task automatic stop_near_close(input int window, input int delay_cycles);
    int sample;
    int ack_cycles;
    int after_close;
    sample = close_sample(window) - 1;
    wait (accepted > sample);
    repeat (delay_cycles) @(posedge smp_clk);
    stop_and_restart(300.0, ack_cycles);
    if (!presetn && close_cycle[window] >= 0 && close_cycle[window] < stop_ack_cycle) begin
      after_close = stop_ack_cycle - close_cycle[window];
      if (after_close < CLOSE_TO_IDLE_CYCLES + INPUT_SETTLE)
        fail($sformatf("stop_ack rose %0d cycles after the close of window %0d, before stride control is idle at %0d and the input has settled",
                       after_close, window, CLOSE_TO_IDLE_CYCLES));
    end
  endtask

  localparam int CLOSE_STOP_DELAYS = 3;

  task automatic run_stop_in_preset();
    int ack_cycles;
    int sample;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << CANDIDATES) - 64'd1;
    cuts_allowed = 1;

    step = "reset";
    reset_all(0);
    load_references();
    reference_pass();

    step = "stop with presetn held, released in the stop";
    stop_in_pclk_reset(1, 0, 1);
    step = "stop with presetn held, released after the stop";
    stop_in_pclk_reset(4, 0, 0);
    step = "stop with presetn held over an abandoned reference read";
    stop_in_pclk_reset(10, 1, 1);
    check_spectrum(4);

    step = "stop with vclk_rst_n held";
    @(posedge vclk);
    #5;
    vclk_rst_n = 0;
    repeat (3) @(posedge pclk);
    stop_and_restart(300.0, ack_cycles);
    @(posedge vclk);
    #5;
    vclk_rst_n = 1;

    // presetn falls about ten pclk cycles before the closing sample of window 1 and is held
    // over stops around the closes of windows 1 to 3. Its release commits ENABLE = 0, so
    // sweep 0 is cut, and processing is enabled again within sweep 1 to start at sweep 2.
    commit_configuration(1);
    start_stream(STREAM_SAMPLES);
    hold_check = 1;
    step = "stops at closing samples with presetn held";
    sample = close_sample(1) - 10;
    wait (accepted > sample);
    presetn = 0;
    for (int k = 0; k < CLOSE_STOP_DELAYS; k++) stop_near_close(k + 1, k);
    @(posedge pclk);
    #10;
    presetn = 1;
    wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "status after presetn");
    check_register(ENABLE_ADDR, 0);
    hold_check = 0;
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT after presetn");
    wait (accepted > SWEEP1_START + 100);
    step = "enable for sweep 2";
    commit_configuration(1);
    if (accepted > SWEEP2_START - 16) fail("the commit ended too late for sweep 2");
    wait_stream_end();

    step = "stop_in_preset end";
    expect_delivery(from2(2), from0(0));
    check_register(DROP_COUNT_ADDR, 1, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // vclk_rst_n pulses during a stop, with smp_clk switched off or left running behind the
  // closed gate. Nothing may reach the port after the reset until a later sweep's vid_first.
  task automatic vclk_reset_in_stop(input string name, input int sweep, input int reset_cycles, input bit clock_off);
    int ack_cycles;
    int restart_cycles;
    int words_before;
    wait (sweeps_started == sweep + 1 && word_index >= 300);
    step = name;
    request_stop(ack_cycles);
    $display("stop %0d (%s) at word %0d of the sweep: stop_ack after %0d cycles", stops, step, word_index, ack_cycles);
    if (clock_off) begin
      repeat (2) @(posedge smp_clk);
      smp_clock_on = 0;
    end
    @(posedge vclk);
    #5;
    vclk_rst_n = 0;
    words_before = words_delivered;
    repeat (reset_cycles) @(posedge vclk);
    #5;
    vclk_rst_n = 1;
    repeat (100) @(posedge vclk);
    if (words_delivered != words_before)
      fail($sformatf("%0d words delivered during the stop after vclk_rst_n", words_delivered - words_before));
    if (!stop_ack) fail("stop_ack fell during the stop");
    smp_clock_on = 1;
    repeat (4) @(posedge smp_clk);
    release_stop(restart_cycles);
    step = {step, ", after the restart"};
  endtask

  task automatic run_reset_vclk_in_stop();
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    vclk_reset_in_stop("vclk_rst_n with smp_clk stopped", 0, 1, 1);
    vclk_reset_in_stop("vclk_rst_n with smp_clk behind the closed gate", 1, 20, 0);
    wait_stream_end();

    step = "reset_vclk_in_stop end";
    expect_delivery(from0(2), from0(0) | from0(1));
    check_register(DROP_COUNT_ADDR, 2, 32'hFFFF);
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // Two cuts in a row. vclk stops, the FIFO fills and the sweep is cut, and vclk then runs
  // for DISCARD_RUN_CYCLES, so that the reader meets the cut and discards some of its words,
  // before it stops again. The next sweep writes its first words into the freed entries and
  // is cut as well. The reader must go on discarding over both.
  localparam int DISCARD_RUN_CYCLES = 12;

  task automatic run_discard(input int run_cycles);
    restart_vclk(restart_phase(3));
    repeat (run_cycles) @(posedge vclk);
    vclk_on = 0;
  endtask

  // vclk stops after the last word of sweep 0, so sweeps 1 and 2 are cut and no word may
  // follow.
  task automatic run_double_cut();
    int words_before;
    int sample;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    step = "vclk stopped between sweeps";
    wait (delivered_whole[0]);
    vclk_free_phase = 1;
    vclk_on = 0;
    words_before = words_delivered;
    sample = close_sample(STRIDES_PER_SWEEP + 1);
    wait (accepted > sample);
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT with sweep 1 cut");
    run_discard(DISCARD_RUN_CYCLES);
    sample = close_sample(2 * STRIDES_PER_SWEEP + 1);
    wait (accepted > sample);
    wait_counter(DROP_COUNT_ADDR, 2, "DROP_COUNT with sweep 2 cut");
    step = "vclk running after the second cut";
    restart_vclk(restart_phase(6));
    wait_stream_end();

    step = "double_cut end";
    if (words_delivered != words_before)
      fail($sformatf("%0d words delivered after the two cuts", words_delivered - words_before));
    expect_delivery(from0(0), 0);
    check_register(DROP_COUNT_ADDR, 2, 32'hFFFF);
  endtask

  // vclk stops at word 100 of sweep 0, so the reader is inside the first cut sweep. Sweeps 0
  // and 1 are cut, and delivery resumes with sweep 2.
  task automatic run_double_cut_in_sweep();
    int taken;
    int held_words;
    int sample;
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    step = "vclk stopped in mid-sweep";
    wait (sweeps_started == 1 && word_index >= 100);
    taken = word_index;
    vclk_free_phase = 1;
    vclk_on = 0;
    #25;
    held_words = vid_valid ? 1 : 0;
    sample = close_sample(taken / WINDOW_WORDS + 1);
    wait (accepted > sample);
    wait_counter(DROP_COUNT_ADDR, 1, "DROP_COUNT with sweep 0 cut");
    run_discard(2 * DISCARD_RUN_CYCLES);
    sample = close_sample(STRIDES_PER_SWEEP + 1);
    wait (accepted > sample);
    wait_counter(DROP_COUNT_ADDR, 2, "DROP_COUNT with sweep 1 cut");
    step = "vclk running after the second cut";
    restart_vclk(restart_phase(6));
    wait_stream_end();

    step = "double_cut_in_sweep end";
    if (partial_words >= 0 && (partial_words < taken || partial_words > taken + held_words + 3))
      fail($sformatf("%0d words of the cut sweep 0 delivered, expected %0d, %0d held on the bus and at most 3 more",
                     partial_words, taken, held_words));
    expect_delivery(from0(2), from0(0));
    check_register(DROP_COUNT_ADDR, 2, 32'hFFFF);
  endtask

  // vid_last waits on the bus with vid_ready low when vclk_rst_n falls, so the sweep never
  // reaches the display whole.
  task automatic vclk_reset_at_last_word(input int sweep, input int reset_cycles, input bit in_stop);
    int ack_cycles;
    int restart_cycles;
    wait (sweeps_started == sweep + 1 && word_index == WORDS_PER_SWEEP - 1);
    #1;
    vid_ready = 0;
    wait (vid_valid && vid_last);
    if (in_stop) begin
      request_stop(ack_cycles);
      $display("stop %0d (%s): stop_ack after %0d cycles", stops, step, ack_cycles);
      repeat (2) @(posedge smp_clk);
      smp_clock_on = 0;
    end
    @(posedge vclk);
    #5;
    vclk_rst_n = 0;
    repeat (reset_cycles) @(posedge vclk);
    #5;
    vclk_rst_n = 1;
    @(posedge vclk);
    #1;
    vid_ready = 1;
    if (in_stop) begin
      #1000;
      smp_clock_on = 1;
      repeat (4) @(posedge smp_clk);
      release_stop(restart_cycles);
    end
  endtask

  task automatic run_reset_vclk_last();
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    step = "vclk_rst_n with vid_last on the bus";
    vclk_reset_at_last_word(0, 1, 0);
    vclk_reset_at_last_word(1, 8, 0);
    wait_counter(DROP_COUNT_ADDR, 2, "DROP_COUNT after two resets");

    step = "vclk_rst_n with vid_last on the bus, smp_clk stopped";
    vclk_reset_at_last_word(2, 4, 1);
    wait_stream_end();

    step = "reset_vclk_last end";
    expect_delivery(0, from0(0) | from0(1) | from0(2));
    wait_counter(DROP_COUNT_ADDR, 3, "DROP_COUNT");
  endtask

  // The writer has finished the sweep and the display takes its tail, vid_last included,
  // during a stop. vclk_rst_n follows with the gate still closed. The sweep arrived whole, so
  // DROP_COUNT must not move, whether the power manager switches smp_clk off or not.
  localparam int TAKEN_STOP_DELAY = 400;
  localparam int TAKEN_TAIL_LIMIT = 200;

  task automatic check_drop_count(input int expected, input string when);
    logic [31:0] data;
    read_register(DROP_COUNT_ADDR, data);
    if (data[15:0] != 16'(expected))
      fail($sformatf("DROP_COUNT %0d %s, expected %0d", data[15:0], when, expected));
  endtask

  // A negative clock_off_cycles leaves smp_clk running behind the closed gate.
  task automatic vclk_reset_after_taken_tail(input int sweep, input int taken, input int clock_off_cycles,
                                             input int reset_delay, input int reset_cycles);
    int ack_cycles;
    int restart_cycles;
    int words_before;
    wait (sweeps_started == sweep + 1 && word_index >= taken);
    #1;
    vid_ready = 0;

    repeat (TAKEN_STOP_DELAY) @(posedge smp_clk);
    request_stop(ack_cycles);
    $display("stop %0d (%s) with %0d words of sweep %0d taken: stop_ack after %0d cycles",
             stops, step, word_index, sweep, ack_cycles);
    if (clock_off_cycles >= 0) begin
      repeat (clock_off_cycles) @(posedge smp_clk);
      smp_clock_on = 0;
    end

    // Tail taken in the stop
    @(posedge vclk);
    #1;
    vid_ready = 1;
    for (int i = 0; i < TAKEN_TAIL_LIMIT && !delivered_whole[sweep]; i++) @(negedge vclk);
    if (!delivered_whole[sweep])
      fail($sformatf("sweep %0d did not end with vid_last within %0d vclk cycles of vid_ready rising in the stop",
                     sweep, TAKEN_TAIL_LIMIT));

    repeat (reset_delay) @(posedge vclk);
    #5;
    vclk_rst_n = 0;
    words_before = words_delivered;
    repeat (reset_cycles) @(posedge vclk);
    #5;
    vclk_rst_n = 1;
    repeat (100) @(posedge vclk);
    if (words_delivered != words_before)
      fail($sformatf("%0d words delivered during the stop after vclk_rst_n", words_delivered - words_before));
    if (!stop_ack) fail("stop_ack fell during the stop");
    if (!smp_clock_on) begin
      smp_clock_on = 1;
      repeat (4) @(posedge smp_clk);
    end
    release_stop(restart_cycles);

    #2000;
    check_drop_count(0, $sformatf("after the stop at the end of sweep %0d, which was delivered whole", sweep));
  endtask

  task automatic run_reset_vclk_taken();
    arm_watchdog(1500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    step = "vclk_rst_n after vid_last, smp_clk off at stop_ack";
    vclk_reset_after_taken_tail(0, 1000, 0, 0, 1);

    step = "vclk_rst_n after vid_last, smp_clk off 10 cycles after stop_ack";
    vclk_reset_after_taken_tail(1, 1020, 10, 30, 20);

    step = "vclk_rst_n after vid_last, smp_clk running";
    vclk_reset_after_taken_tail(2, 1010, -1, 15, 8);
    wait_stream_end();

    step = "reset_vclk_taken end";
    expect_delivery((64'd1 << SWEEPS) - 64'd1, 0);
    check_drop_count(0, "at the end of the run");
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // smp_rst_n cuts the sweep that the display is taking, with vclk_rst_n inside it or just
  // after it, or with a second smp_rst_n soon after. Each cut is followed by a new reference
  // pass and the stream again from its first sample, and the next cut falls in sweep 2 of
  // that stream.
  localparam int CUT_COUNT_SETTLE = 16;

  int cut_sweep = 0;

  // smp_rst_n falls 5 ns after a rising vclk edge, where the bench also drives vclk_rst_n. A
  // vclk reset after the falling edge would clear a word that the monitor has already
  // sampled there, and the monitor would then take it at the next rising edge.
  task automatic smp_reset_at_word(input int taken);
    wait (sweeps_started == cut_sweep + 1 && word_index >= taken);
    @(posedge vclk);
    #5;
    smp_rst_n = 0;
    halt_stream();
  endtask

  // A delay of 0 puts the fall in the calling time step.
  task automatic pulse_vclk_reset(input int delay, input int cycles);
    if (delay > 0) begin
      repeat (delay) @(posedge vclk);
      #5;
    end
    vclk_rst_n = 0;
    repeat (cycles) @(posedge vclk);
    #5;
    vclk_rst_n = 1;
  endtask

  task automatic cut_with_vclk_reset_inside(input int taken, input int vclk_delay, input int vclk_cycles,
                                            input int release_cycles);
    smp_reset_at_word(taken);
    pulse_vclk_reset(vclk_delay, vclk_cycles);
    repeat (release_cycles) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
  endtask

  // The smp reset is counted in vclk cycles here, so that a vclk reset in the step of its
  // release keeps to the same place.
  task automatic cut_with_vclk_reset_after(input int taken, input int smp_vclk_cycles, input int vclk_delay,
                                           input int vclk_cycles);
    smp_reset_at_word(taken);
    repeat (smp_vclk_cycles) @(posedge vclk);
    #5;
    smp_rst_n = 1;
    pulse_vclk_reset(vclk_delay, vclk_cycles);
  endtask

  // pulse_smp_reset waits for one more edge, so the new reset falls gap_cycles edges after
  // the release.
  task automatic second_smp_reset(input int gap_cycles, input int cycles);
    repeat (gap_cycles - 1) @(posedge smp_clk);
    pulse_smp_reset(cycles);
  endtask

  // DROP_COUNT is read a few pclk cycles after the smp side leaves reset, after the new
  // reference pass, and once sweeps 0 and 1 of the new stream have come whole.
  task automatic check_cut_count(input int expected, input bit last);
    string name;
    logic [31:0] after_release;
    logic [31:0] after_pass;
    logic [31:0] after_sweeps;
    name = step;
    wait_register(STATUS_ADDR, 32'hF, 32'h0, 100, "status after smp_rst_n");
    repeat (CUT_COUNT_SETTLE) @(posedge pclk);
    read_register(DROP_COUNT_ADDR, after_release);

    load_references();
    reference_pass();
    commit_configuration(1);
    read_register(DROP_COUNT_ADDR, after_pass);

    // Stream again from sample 0
    step = name;
    if (in_sweep) close_partial();
    expect_delivery((cut_sweep == 0) ? 64'd0 : from0(0) | from0(1), from0(cut_sweep));
    delivered_whole = 0;
    delivered_partial = 0;
    lowest_candidate = 0;
    sweeps_started = 0;
    partial_words = -1;
    wait (!rx_valid);
    stream_end = 0;
    skip_stream(0);
    if (last) begin
      start_stream(SWEEP2_START + TAIL);
      wait_stream_end();
      expect_delivery(from0(0) | from0(1), 0);
    end else begin
      start_stream(STREAM_SAMPLES);
      wait (delivered_whole[1] || sweeps_started > 2);
    end
    read_register(DROP_COUNT_ADDR, after_sweeps);
    cut_sweep = 2;

    step = name;
    $display("smp_rst_n cut (%s): DROP_COUNT %0d after the release, %0d after the reference pass, %0d after two sweeps",
             name, after_release[15:0], after_pass[15:0], after_sweeps[15:0]);
    if (after_release[15:0] != 16'(expected) || after_pass[15:0] != 16'(expected) ||
        after_sweeps[15:0] != 16'(expected))
      fail($sformatf("DROP_COUNT %0d after the release, %0d after the reference pass and %0d after two sweeps, expected %0d",
                     after_release[15:0], after_pass[15:0], after_sweeps[15:0], expected));
  endtask

  task automatic run_reset_smp_cut();
    arm_watchdog(6000.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    cut_sweep = 0;
    start_stream(STREAM_SAMPLES);

    // vclk_rst_n inside smp_rst_n
    step = "vclk_rst_n with smp_rst_n at word 300";
    cut_with_vclk_reset_inside(300, 0, 4, 10);
    check_cut_count(1, 0);

    step = "vclk_rst_n 3 vclk cycles into smp_rst_n at word 50";
    cut_with_vclk_reset_inside(50, 3, 1, 2);
    check_cut_count(1, 0);

    step = "vclk_rst_n 300 vclk cycles into smp_rst_n at word 900";
    cut_with_vclk_reset_inside(900, 300, 20, 40);
    check_cut_count(1, 0);

    // vclk_rst_n after a short smp_rst_n
    step = "vclk_rst_n at the release of a 40 ns smp_rst_n at word 600";
    cut_with_vclk_reset_after(600, 2, 0, 3);
    check_cut_count(1, 0);

    step = "vclk_rst_n 1 vclk cycle after a 100 ns smp_rst_n at word 150";
    cut_with_vclk_reset_after(150, 5, 1, 6);
    check_cut_count(1, 0);

    // Second smp_rst_n before the count can be read
    step = "second smp_rst_n 12 cycles after one alone at word 450";
    smp_reset_at_word(450);
    repeat (20) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
    second_smp_reset(12, 20);
    check_cut_count(0, 0);

    step = "second smp_rst_n 25 cycles after one with vclk_rst_n at word 750";
    cut_with_vclk_reset_inside(750, 5, 4, 10);
    second_smp_reset(25, 6);
    check_cut_count(0, 1);

    step = "reset_smp_cut end";
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // presetn around an smp_rst_n that cuts the sweep in delivery. presetn clears the register
  // file, so check_cut_count writes the whole configuration again before its commit.
  // A delay of 0 puts the fall of presetn in the step of smp_rst_n.
  task automatic cut_with_pclk_reset_inside(input int taken, input int delay, input int cycles,
                                            input int release_cycles);
    smp_reset_at_word(taken);
    if (delay > 0) begin
      repeat (delay) @(posedge pclk);
      #10;
    end
    presetn = 0;
    repeat (cycles) @(posedge pclk);
    #10;
    presetn = 1;
    repeat (release_cycles) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
  endtask

  // smp_rst_n falls 15 ns after the pclk edge that ends the lead, so a lead of 0 keeps both
  // falls in one pclk cycle without sharing a step.
  task automatic cut_with_pclk_reset_ahead(input int taken, input int lead, input int cycles,
                                           input int release_cycles);
    wait (sweeps_started == cut_sweep + 1 && word_index >= taken);
    @(posedge pclk);
    #10;
    presetn = 0;
    repeat (lead) @(posedge pclk);
    #25;
    smp_rst_n = 0;
    halt_stream();
    repeat (cycles) @(posedge pclk);
    #10;
    presetn = 1;
    repeat (release_cycles) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
  endtask

  task automatic cut_with_pclk_reset_after(input int taken, input int release_cycles);
    smp_reset_at_word(taken);
    repeat (release_cycles) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
    #40;
    presetn = 0;
    #40;
    presetn = 1;
  endtask

  task automatic run_reset_smp_cut_preset();
    arm_watchdog(6000.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    cut_sweep = 0;
    start_stream(STREAM_SAMPLES);

    // presetn inside smp_rst_n
    step = "1-cycle presetn with smp_rst_n at word 300";
    cut_with_pclk_reset_inside(300, 0, 1, 2);
    check_cut_count(1, 0);

    step = "5-cycle presetn 3 pclk cycles into smp_rst_n at word 50";
    cut_with_pclk_reset_inside(50, 3, 5, 40);
    check_cut_count(1, 0);

    step = "20-cycle presetn 300 pclk cycles into smp_rst_n at word 900";
    cut_with_pclk_reset_inside(900, 300, 20, 17);
    check_cut_count(1, 0);

    // presetn ahead of smp_rst_n
    step = "presetn in the pclk cycle of smp_rst_n at word 600";
    cut_with_pclk_reset_ahead(600, 0, 3, 10);
    check_cut_count(1, 0);

    step = "presetn 4 pclk cycles ahead of smp_rst_n at word 150";
    cut_with_pclk_reset_ahead(150, 4, 8, 25);
    check_cut_count(1, 0);

    // presetn after the release
    step = "1-cycle presetn 1 pclk cycle after a 20-cycle smp_rst_n at word 450";
    cut_with_pclk_reset_after(450, 20);
    check_cut_count(1, 1);

    step = "reset_smp_cut_preset end";
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // The display has taken all but the last few words of a sweep and then holds vid_ready
  // low. The writer finishes the sweep into the FIFO, and smp_rst_n falls in the gap before
  // the next sweep's first word, so the sweep is cut with its tail unread.
  // The tail is all written once the stride of the sweep's last output window is idle, and
  // the next sweep's first word is written no sooner than 4N cycles after its window 0
  // closes.
  function automatic void check_tail_gap(input int sweep);
    int last_window;
    int next_window;
    last_window = STRIDES_PER_SWEEP * sweep + OUTPUT_WINDOWS - 1;
    next_window = STRIDES_PER_SWEEP * (sweep + 1);
    if (close_cycle[last_window] < 0 || accepted <= close_sample(last_window)) begin
      fail($sformatf("window %0d of sweep %0d has not closed", OUTPUT_WINDOWS - 1, sweep));
      return;
    end
    if (smp_cycles < close_cycle[last_window] + CLOSE_TO_IDLE_CYCLES)
      fail($sformatf("smp_rst_n %0d cycles after the last window of sweep %0d closed, before its stride is idle (%0d)",
                     smp_cycles - close_cycle[last_window], sweep, CLOSE_TO_IDLE_CYCLES));
    if (accepted > close_sample(next_window) &&
        smp_cycles >= close_cycle[next_window] + 4 * TRANSFORM_LENGTH)
      fail($sformatf("smp_rst_n %0d cycles after window 0 of sweep %0d closed, when its first word may be written",
                     smp_cycles - close_cycle[next_window], sweep + 1));
    $display("smp_rst_n on the tail of sweep %0d (%s): %0d cycles after its last window closed, %0d samples before window 0 of the next sweep closes",
             sweep, step, smp_cycles - close_cycle[last_window], close_sample(next_window) + 1 - accepted);
  endfunction

  task automatic smp_reset_on_tail(input int taken, input int delay_cycles, input int reset_cycles,
                                   input int ready_delay, input bit last);
    int sweep;
    int taken_words;
    int held_words;
    int words_before;
    sweep = cut_sweep;
    wait (sweeps_started == sweep + 1 && word_index >= taken);
    @(posedge vclk);
    #1;
    vid_ready = 0;
    taken_words = word_index;
    words_before = words_delivered;

    repeat (delay_cycles) @(posedge smp_clk);
    #3;
    check_tail_gap(sweep);
    held_words = vid_valid ? 1 : 0;
    smp_rst_n = 0;
    halt_stream();
    repeat (reset_cycles) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;

    // The count is read while the tail would still drain.
    fork
      check_cut_count(1, last);
      begin
        repeat (ready_delay) @(posedge vclk);
        #1;
        vid_ready = 1;
        repeat (200) @(posedge vclk);
        if (delivered_whole[sweep]) fail($sformatf("sweep %0d ended with vid_last after smp_rst_n", sweep));
        if (words_delivered - words_before > held_words + 3)
          fail($sformatf("%0d words of sweep %0d delivered after smp_rst_n, %0d held on the bus and at most 3 more",
                         words_delivered - words_before, sweep, held_words));
        $display("sweep %0d cut by smp_rst_n after %0d words, %0d more delivered", sweep, taken_words,
                 words_delivered - words_before);
      end
    join
  endtask

  task automatic run_reset_smp_tail();
    arm_watchdog(3500.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    cut_sweep = 0;
    start_stream(STREAM_SAMPLES);

    step = "40-cycle smp_rst_n 400 cycles after word 1000";
    smp_reset_on_tail(1000, 400, 40, 200, 0);

    step = "2-cycle smp_rst_n 380 cycles after word 1010";
    smp_reset_on_tail(1010, 380, 2, 0, 0);

    step = "17-cycle smp_rst_n 360 cycles after word 1020";
    smp_reset_on_tail(1020, 360, 17, 30, 1);

    step = "reset_smp_tail end";
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // smp_rst_n after the display has taken a sweep whole in a stop, and with the tail of one
  // sweep and the head of the next in the FIFO. DROP_COUNT must count none in the first case
  // and both sweeps in the second.
  localparam int FIFO_DEPTH = 32;
  localparam int HEAD_MARGIN = 6;
  localparam int PORT_DELAY_LIMIT = 16;

  task automatic restream(input int last_sample);
    if (in_sweep) close_partial();
    delivered_whole = 0;
    delivered_partial = 0;
    lowest_candidate = 0;
    sweeps_started = 0;
    partial_words = -1;
    wait (!rx_valid);
    stream_end = 0;
    skip_stream(0);
    start_stream(last_sample);
  endtask

  task automatic restart_after_smp_reset(output logic [15:0] after_release, output logic [15:0] after_pass);
    logic [31:0] data;
    wait_register(STATUS_ADDR, 32'hF, 32'h0, 100, "status after smp_rst_n");
    repeat (CUT_COUNT_SETTLE) @(posedge pclk);
    read_register(DROP_COUNT_ADDR, data);
    after_release = data[15:0];

    load_references();
    reference_pass();
    commit_configuration(1);
    read_register(DROP_COUNT_ADDR, data);
    after_pass = data[15:0];
  endtask

  // The count is read as check_cut_count reads it, with the sweeps delivered before the
  // reset given by the caller. With last set the stream ends after its two sweeps. A highest
  // at or above expected lets the three reads give any one value from expected to highest.
  task automatic check_reset_count(input int expected, input bit [63:0] whole, input bit [63:0] partial,
                                   input bit last, input int highest = -1);
    string name;
    logic [15:0] after_release;
    logic [15:0] after_pass;
    logic [31:0] after_sweeps;
    name = step;
    restart_after_smp_reset(after_release, after_pass);

    step = name;
    expect_delivery(whole, partial);
    if (last) begin
      restream(SWEEP2_START + TAIL);
      wait_stream_end();
    end else begin
      restream(STREAM_SAMPLES);
      wait (delivered_whole[1] || sweeps_started > 2);
    end
    expect_delivery(from0(0) | from0(1), 0);
    read_register(DROP_COUNT_ADDR, after_sweeps);

    step = name;
    $display("smp_rst_n (%s): DROP_COUNT %0d after the release, %0d after the reference pass, %0d after two sweeps",
             name, after_release, after_pass, after_sweeps[15:0]);
    if (highest < expected) begin
      if (after_release != 16'(expected) || after_pass != 16'(expected) || after_sweeps[15:0] != 16'(expected))
        fail($sformatf("DROP_COUNT %0d after the release, %0d after the reference pass and %0d after two sweeps, expected %0d",
                       after_release, after_pass, after_sweeps[15:0], expected));
    end else if (after_pass != after_release || after_sweeps[15:0] != after_release ||
                 after_release < 16'(expected) || after_release > 16'(highest))
      fail($sformatf("DROP_COUNT %0d after the release, %0d after the reference pass and %0d after two sweeps, expected one value from %0d to %0d",
                     after_release, after_pass, after_sweeps[15:0], expected, highest));
  endtask

  // The display takes the tail of the sweep, vid_last included, during a stop, and smp_rst_n
  // follows inside the same stop. A negative clock_off_cycles leaves smp_clk running behind
  // the closed gate. Otherwise the source is off through the reset, so its width is timed in
  // ns, and the source starts again restart_ns after the release.
  task automatic smp_reset_after_taken_tail(input int sweep, input int taken, input int clock_off_cycles,
                                            input int reset_delay, input int reset_cycles, input real restart_ns);
    int ack_cycles;
    int restop_cycles;
    int restart_cycles;
    int words_before;
    wait (sweeps_started == sweep + 1 && word_index >= taken);
    #1;
    vid_ready = 0;

    repeat (TAKEN_STOP_DELAY) @(posedge smp_clk);
    request_stop(ack_cycles);
    $display("stop %0d (%s) with %0d words of sweep %0d taken: stop_ack after %0d cycles",
             stops, step, word_index, sweep, ack_cycles);
    if (clock_off_cycles >= 0) begin
      repeat (clock_off_cycles) @(posedge smp_clk);
      smp_clock_on = 0;
    end

    // Tail taken in the stop
    @(posedge vclk);
    #1;
    vid_ready = 1;
    for (int i = 0; i < TAKEN_TAIL_LIMIT && !delivered_whole[sweep]; i++) @(negedge vclk);
    if (!delivered_whole[sweep])
      fail($sformatf("sweep %0d did not end with vid_last within %0d vclk cycles of vid_ready rising in the stop",
                     sweep, TAKEN_TAIL_LIMIT));

    // smp_rst_n in the stop
    repeat (reset_delay) @(posedge vclk);
    #5;
    smp_rst_n = 0;
    halt_stream();
    words_before = words_delivered;
    #1;
    if (stop_ack) fail("stop_ack did not fall with smp_rst_n");
    #(12.5 * reset_cycles - 1.0);
    smp_rst_n = 1;

    // Restart
    if (!smp_clock_on) begin
      #(restart_ns);
      smp_clock_on = 1;
    end
    restop_cycles = 0;
    do begin
      @(posedge smp_clk);
      restop_cycles++;
      @(negedge smp_clk);
    end while (!stop_ack && restop_cycles <= 100);
    if (restop_cycles > RESTOP_BOUND)
      fail($sformatf("stop_ack rose %0d smp_clk cycles after smp_rst_n with stop_req high, bound %0d",
                     restop_cycles, RESTOP_BOUND));
    release_stop(restart_cycles);
    $display("stop after smp_rst_n (%s): stop_ack after %0d cycles, rx_ready after %0d cycles",
             step, restop_cycles, restart_cycles);
    repeat (100) @(posedge vclk);
    if (words_delivered != words_before)
      fail($sformatf("%0d words delivered after smp_rst_n", words_delivered - words_before));
  endtask

  task automatic run_reset_smp_taken();
    arm_watchdog(4000.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    step = "smp_rst_n after vid_last in a stop, smp_clk off at stop_ack";
    smp_reset_after_taken_tail(0, 1000, 0, 3, 2, 100.0);
    check_reset_count(0, from0(0), 0, 0);

    step = "smp_rst_n after vid_last in a stop, smp_clk off 10 cycles after stop_ack";
    smp_reset_after_taken_tail(2, 1020, 10, 60, 40, 1000.0);
    check_reset_count(0, from0(0) | from0(1) | from0(2), 0, 0);

    step = "smp_rst_n after vid_last in a stop, smp_clk running";
    smp_reset_after_taken_tail(2, 1010, -1, 20, 20, 0.0);
    check_reset_count(0, from0(0) | from0(1) | from0(2), 0, 1);

    step = "reset_smp_taken end";
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // vid_ready falls with the given words of the sweep taken and stays low, so the rest of
  // the sweep waits in the FIFO. Its first word reached the port first_word_cycles after its
  // window 0 closed, and smp_rst_n falls HEAD_MARGIN cycles after the same time in the next
  // sweep. That sweep has then written its first few words, and the FIFO is not yet full. A
  // cut of it on a full FIFO would be counted before the reset, which clears the count, and
  // DROP_COUNT would read 1.
  task automatic smp_reset_over_two_sweeps(input int sweep, input int taken, input int reset_cycles,
                                           input int ready_delay);
    int first_word_cycles;
    int head_window;
    int reset_delay;
    int head_words;
    if (sweeps_started > sweep) fail($sformatf("sweep %0d began before its first word could be timed", sweep));
    wait (sweeps_started == sweep + 1);
    first_word_cycles = smp_cycles - close_cycle[STRIDES_PER_SWEEP * sweep];
    wait (word_index >= taken);
    #1;
    vid_ready = 0;

    // Head of the next sweep
    head_window = STRIDES_PER_SWEEP * (sweep + 1);
    wait_close(head_window);
    while (smp_cycles < close_cycle[head_window] + first_word_cycles + HEAD_MARGIN) @(posedge smp_clk);
    @(posedge vclk);
    #5;
    smp_rst_n = 0;
    halt_stream();

    // The head's first word is written no later than its port time a sweep earlier, and
    // no earlier than PORT_DELAY_LIMIT cycles before it, one word every two cycles after it.
    reset_delay = smp_cycles - close_cycle[head_window];
    head_words = 1 + (reset_delay - first_word_cycles + PORT_DELAY_LIMIT) / 2;
    $display("smp_rst_n (%s) %0d cycles after the close of window 0 of sweep %0d, whose first word reached the port %0d cycles after the close a sweep earlier",
             step, reset_delay, sweep + 1, first_word_cycles);
    if (reset_delay < first_word_cycles || WORDS_PER_SWEEP - taken + head_words >= FIFO_DEPTH)
      fail($sformatf("smp_rst_n may come before the first word of sweep %0d or after the FIFO filled (%0d and up to %0d words)",
                     sweep + 1, WORDS_PER_SWEEP - taken, head_words));

    repeat (reset_cycles) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;
    repeat (ready_delay) @(posedge vclk);
    #1;
    vid_ready = 1;
  endtask

  task automatic run_reset_smp_two_cuts();
    logic [15:0] after_release;
    logic [15:0] after_pass;
    arm_watchdog(4000.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    cuts_allowed = 1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    step = "smp_rst_n with 16 words of sweep 0 and the head of sweep 1 in the FIFO";
    smp_reset_over_two_sweeps(0, 1008, 2, 0);
    check_reset_count(2, 0, from0(0), 1);

    // The stream has ended between sweeps, so this reset counts nothing.
    step = "smp_rst_n between sweeps";
    pulse_smp_reset(20);
    restart_after_smp_reset(after_release, after_pass);
    if (after_release != 0 || after_pass != 0)
      fail($sformatf("DROP_COUNT %0d after the release and %0d after the reference pass, expected 0",
                     after_release, after_pass));
    restream(STREAM_SAMPLES);

    step = "smp_rst_n with 4 words of sweep 1 and the head of sweep 2 in the FIFO";
    smp_reset_over_two_sweeps(1, 1020, 40, 200);
    check_reset_count(2, from0(0), from0(1), 1);

    step = "reset_smp_two_cuts end";
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // A sweep whose last word reached the output register less than three pclk cycles before
  // smp_rst_n may still be counted, so a reset fewer than this many vclk cycles after the
  // offer may read DROP_COUNT 1 as well as 0.
  localparam int MOVE_WINDOW_VCLK = 6;

  // The display takes every word of the sweep but the last and then holds vid_ready low, so
  // the last word waits on the bus when smp_rst_n falls. The display takes it after the
  // release, so the sweep came whole and DROP_COUNT must stay 0 outside the move window, and
  // read one value of 0 or 1 inside it. The earlier steps left sweeps 0 to sweep - 1 whole.
  task automatic smp_reset_on_held_last(input int sweep, input int reset_delay, input int reset_cycles,
                                        input int ready_delay, input bit last);
    int next_window;
    int words_before;
    bit in_window;
    string side;
    wait (sweeps_started == sweep + 1 && word_index == WORDS_PER_SWEEP - 1);
    #1;
    vid_ready = 0;
    wait (vid_valid && vid_last);
    words_before = words_delivered;

    // smp_rst_n with the last word held
    repeat (reset_delay) @(posedge vclk);
    #5;
    next_window = STRIDES_PER_SWEEP * (sweep + 1);
    if (accepted > close_sample(next_window) && smp_cycles >= close_cycle[next_window] + 4 * TRANSFORM_LENGTH)
      fail($sformatf("smp_rst_n %0d cycles after window 0 of sweep %0d closed, when its first word may be written",
                     smp_cycles - close_cycle[next_window], sweep + 1));
    in_window = reset_delay < MOVE_WINDOW_VCLK;
    if (in_window) side = "inside";
    else side = "outside";
    $display("smp_rst_n on the held last word of sweep %0d (%s): %0d cycles after its last window closed, %s the %0d-vclk-cycle move window",
             sweep, step, smp_cycles - close_cycle[STRIDES_PER_SWEEP * sweep + OUTPUT_WINDOWS - 1], side, MOVE_WINDOW_VCLK);
    smp_rst_n = 0;
    halt_stream();
    repeat (reset_cycles) @(posedge smp_clk);
    #3;
    smp_rst_n = 1;

    fork
      if (in_window) check_reset_count(0, from0(sweep + 1) - 64'd1, 0, last, 1);
      else check_reset_count(0, from0(sweep + 1) - 64'd1, 0, last);
      begin
        repeat (ready_delay) @(posedge vclk);
        #1;
        if (!vid_valid || !vid_last) fail($sformatf("the last word of sweep %0d left the bus before vid_ready rose", sweep));
        vid_ready = 1;
        for (int i = 0; i < TAKEN_TAIL_LIMIT && !delivered_whole[sweep]; i++) @(negedge vclk);
        if (!delivered_whole[sweep])
          fail($sformatf("sweep %0d did not end with vid_last within %0d vclk cycles of vid_ready rising",
                         sweep, TAKEN_TAIL_LIMIT));
        if (words_delivered - words_before != 1)
          fail($sformatf("%0d words delivered after smp_rst_n, expected the held last word alone",
                         words_delivered - words_before));
      end
    join
  endtask

  task automatic run_reset_smp_held_last();
    logic [15:0] after_release;
    logic [15:0] after_pass;
    arm_watchdog(6000.0);
    allowed_candidates = (64'd1 << SWEEPS) - 64'd1;
    standard_setup(0);
    start_stream(STREAM_SAMPLES);

    step = "2-cycle smp_rst_n 1 vclk cycle into the held last word of sweep 0, taken at the release";
    smp_reset_on_held_last(0, 1, 2, 0, 0);

    step = "40-cycle smp_rst_n 300 vclk cycles into the held last word of sweep 2, taken 200 cycles after";
    smp_reset_on_held_last(2, 300, 40, 200, 0);

    step = $sformatf("40-cycle smp_rst_n %0d vclk cycles into the held last word of sweep 2, taken 200 cycles after",
                     MOVE_WINDOW_VCLK);
    smp_reset_on_held_last(2, MOVE_WINDOW_VCLK, 40, 200, 0);

    step = "2-cycle smp_rst_n 300 vclk cycles into the held last word of sweep 2, taken at the release";
    smp_reset_on_held_last(2, 300, 2, 0, 1);

    // The last step ended the stream after two sweeps, so it starts again from sample 0
    // behind a reset between sweeps, which must count nothing.
    step = "smp_rst_n between sweeps";
    pulse_smp_reset(20);
    restart_after_smp_reset(after_release, after_pass);
    if (after_release != 0 || after_pass != 0)
      fail($sformatf("DROP_COUNT %0d after the release and %0d after the reference pass, expected 0",
                     after_release, after_pass));
    restream(STREAM_SAMPLES);

    step = "40-cycle smp_rst_n 1 vclk cycle into the held last word of sweep 2, taken 200 cycles after";
    smp_reset_on_held_last(2, 1, 40, 200, 0);

    step = "reset_smp_held_last end";
    check_register(SWEEP_ERRORS_ADDR, 0, 32'hFFFF);
  endtask

  // presetn falls in 3 ns steps from 1 ns after a COMMIT of the configuration already in
  // force, so that some falls land between the smp_clk edge that sees the commit request and
  // the edge that loads the held bank. Until the reset bank is sent after the release, the
  // bank in force must stay the committed one. An rx_sweep during presetn then starts a
  // stream, and a second rx_sweep ten samples later counts in SWEEP_ERRORS. The samples come
  // from the stream's preroll, which has no sweep start.
  localparam int  COMMIT_RESET_POINTS = 12;
  localparam real COMMIT_RESET_START = 1.0;
  localparam real COMMIT_RESET_STEP = 3.0;

  task automatic run_commit_in_preset();
    int outcome;
    int first;
    logic [31:0] errors_before;
    arm_watchdog(1000.0);
    allowed_candidates = from0(0);
    standard_setup(0);

    step = "presetn in the commit handshake";
    for (int i = 0; i < COMMIT_RESET_POINTS; i++) begin
      read_register(SWEEP_ERRORS_ADDR, errors_before);
      write_configuration(1);
      apb_transfer(1, COMMIT_ADDR, 32'h1, 0, outcome);
      check_outcome("write", COMMIT_ADDR, outcome, 0);
      #(COMMIT_RESET_START + COMMIT_RESET_STEP * i);
      presetn = 0;
      first = 100 + 25 * i;
      spurious_sweep[0] = first + 4;
      spurious_sweep[1] = first + 14;
      skip_stream(first);
      start_stream(first + 20);
      wait (accepted >= stream_end);
      repeat (20) @(posedge smp_clk);
      @(posedge pclk);
      #10;
      presetn = 1;
      wait_register(STATUS_ADDR, 32'h7, 32'h0, 50, "status after presetn in a commit");
      wait_counter(SWEEP_ERRORS_ADDR, errors_before[15:0] + 1, $sformatf("SWEEP_ERRORS after presetn %0.1f ns after a COMMIT",
                                                         COMMIT_RESET_START + COMMIT_RESET_STEP * i));
      check_register(SMP_STATUS_ADDR, 32'h2, 32'h7);
      check_register(ENABLE_ADDR, 0);
      commit_configuration(1);
      step = "presetn in the commit handshake";
    end
    spurious_sweep[0] = -1;
    spurious_sweep[1] = -1;

    step = "sweep 0 after the commits";
    start_stream(SWEEP1_START + TAIL);
    wait_stream_end();

    step = "commit_in_preset end";
    expect_delivery(from0(0), 0);
    check_register(SMP_STATUS_ADDR, 32'h3, 32'h7);
    check_register(DROP_COUNT_ADDR, 0, 32'hFFFF);
  endtask

  // Between chained tests every port comes back to rest and the bench's records are cleared,
  // so that the next test starts from its own reset.
  task automatic begin_next_test();
    step = "next test";
    stop_polling();
    halt_stream();
    wait (!rx_valid);
    stream_on = 0;
    ready_random = 0;
    vid_ready = 1;
    vclk_free_phase = 0;
    vclk_on = 1;
    smp_clock_on = 1;
    monitor_on = 0;
    load_cases();

    accepted = 0;
    stream_end = 0;
    spurious_sweep = '{-1, -1};
    hold_check = 0;
    measure_busy = 0;
    measure_hold = 0;
    extra_gap_limit = 0;
    late_sample = -1;
    band_b_close_sample = -1;
    band_b_close_cycle = -1;
    stalls = 0;
    for (int j = 0; j < STRIDES_PER_SWEEP * SWEEPS; j++) close_cycle[j] = -1;
    ready_hold_worst = 0;
    ready_holds = 0;
    ready_hold_end = -1;
    windows_paced = 0;

    cuts_allowed = 0;
    allowed_candidates = 0;
    alive = 0;
    delivered_whole = 0;
    delivered_partial = 0;
    lowest_candidate = 0;
    partial_words = -1;
    in_sweep = 0;
    resync = 0;
    word_index = 0;
    sweeps_started = 0;
    words_delivered = 0;
    stride_busy_worst = -1;
    windows_measured = 0;
    hold_pending = 0;
    holds = 0;
    refusal_required = 0;
    stop_ack_cycle = -1;
  endtask

  // Each test runs in a process of its own, which the selection below starts by number and waits
  // for. With every test called from one process, that process made one coroutine of all the tests'
  // inlined tasks, whose C++ took over an hour to compile.
  int test_request = 0;
  bit test_running = 0;

  task automatic run_test(input string test);
    int number;
    case (test)
      "workload":              number = 1;
      "slow_input":            number = 2;
      "stop":                  number = 3;
      "vclk":                  number = 4;
      "vclk_stall":            number = 5;
      "reset_smp":             number = 6;
      "reset_pclk":            number = 7;
      "reset_vclk":            number = 8;
      "reset_vclk_tail":       number = 9;
      "reset_dac":             number = 10;
      "apb":                   number = 11;
      "config2":               number = 12;
      "stop_paused":           number = 13;
      "disable_paused":        number = 14;
      "stop_in_preset":        number = 15;
      "reset_vclk_in_stop":    number = 16;
      "double_cut":            number = 17;
      "double_cut_in_sweep":   number = 18;
      "reset_vclk_last":       number = 19;
      "reset_vclk_taken":      number = 20;
      "reset_smp_cut":         number = 21;
      "reset_smp_cut_preset":  number = 22;
      "reset_smp_tail":        number = 23;
      "reset_smp_taken":       number = 24;
      "reset_smp_two_cuts":    number = 25;
      "commit_in_preset":      number = 26;
      "reset_smp_held_last":   number = 27;
      default: begin
        fail({"unknown test ", test});
        return;
      end
    endcase
    test_running = 1;
    test_request = number;
    wait (!test_running);
  endtask

  initial forever begin
    wait (test_request == 1);
    test_request = 0;
    run_workload();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 2);
    test_request = 0;
    run_slow_input();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 3);
    test_request = 0;
    run_stop();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 4);
    test_request = 0;
    run_vclk();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 5);
    test_request = 0;
    run_vclk_stall();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 6);
    test_request = 0;
    run_reset_smp();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 7);
    test_request = 0;
    run_reset_pclk();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 8);
    test_request = 0;
    run_reset_vclk();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 9);
    test_request = 0;
    run_reset_vclk_tail();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 10);
    test_request = 0;
    run_reset_dac();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 11);
    test_request = 0;
    run_apb();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 12);
    test_request = 0;
    run_config2();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 13);
    test_request = 0;
    run_stop_paused();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 14);
    test_request = 0;
    run_disable_paused();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 15);
    test_request = 0;
    run_stop_in_preset();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 16);
    test_request = 0;
    run_reset_vclk_in_stop();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 17);
    test_request = 0;
    run_double_cut();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 18);
    test_request = 0;
    run_double_cut_in_sweep();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 19);
    test_request = 0;
    run_reset_vclk_last();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 20);
    test_request = 0;
    run_reset_vclk_taken();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 21);
    test_request = 0;
    run_reset_smp_cut();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 22);
    test_request = 0;
    run_reset_smp_cut_preset();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 23);
    test_request = 0;
    run_reset_smp_tail();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 24);
    test_request = 0;
    run_reset_smp_taken();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 25);
    test_request = 0;
    run_reset_smp_two_cuts();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 26);
    test_request = 0;
    run_commit_in_preset();
    test_running = 0;
  end

  initial forever begin
    wait (test_request == 27);
    test_request = 0;
    run_reset_smp_held_last();
    test_running = 0;
  end

  // Test selection
  // +test=A,B runs test A and then test B, each from its own reset, in one run.
  initial begin
    string tests;
    int first;
    load_cases();
    if (!$value$plusargs("test=%s", tests)) begin
      fail("no +test=NAME given");
      tests = "";
    end
    first = 0;
    if (errors == 0) begin
      for (int i = 0; i <= tests.len(); i++) begin
        if (i == tests.len() || tests[i] == ",") begin
          if (first > 0) begin_next_test();
          run_test(tests.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    if (dac_check_on && dac_words_checked == 0) fail("no DAC word was checked");

    // Every run that stops smp_clk gives its worst, so that sign-off takes the worst over
    // all runs as well as the stop run's.
    if (stops > 0) begin
      $display("%0d stops of smp_clk", stops);
      if (stop_ack_worst >= 0) $display("FIGURE stop_ack_cycles %0d", stop_ack_worst);
      $display("FIGURE restart_cycles %0d", restart_worst);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
