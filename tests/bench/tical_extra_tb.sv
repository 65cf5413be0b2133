// =============================================================================
// tical_extra_tb.sv
// Extra testbench for test-mode resets and rate switches
// =============================================================================

`timescale 1ns/1ps

module tical_extra_tb;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        clk_smp_a  = 1'b0;
  logic        clk_smp_b  = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        clk_test   = 1'b0;
  logic [47:0] adc_data   = '0;
  logic [3:0]  adc_ovr    = '0;
  logic [55:0] cor_data;
  logic [3:0]  cor_ovr;
  logic        cor_valid;
  logic        rst_cfg_n  = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  tical dut (.*);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] AddrId         = 16'h0000;
  localparam logic [15:0] AddrControl    = 16'h0001;
  localparam logic [15:0] AddrStatus     = 16'h0002;
  localparam logic [15:0] AddrCommand    = 16'h0100;
  localparam logic [15:0] AddrCoreStatus = 16'h0101;

  localparam logic [31:0] IdValue       = 32'h5449_4341;
  localparam logic [31:0] CmdCapture    = 32'h0000_0001;
  localparam logic [31:0] CmdApply      = 32'h0000_0004;
  localparam logic [31:0] CmdSweepLane0 = 32'h0000_0102;
  localparam logic [31:0] CaptureBusy   = 32'h0000_0001;
  localparam logic [31:0] CaptureDone   = 32'h0000_0010;
  localparam logic [31:0] CommandError  = 32'h0000_0040;
  localparam logic [31:0] CoreReady     = 32'h0000_0001;
  localparam logic [31:0] RateActive    = 32'h0000_0002;
  localparam logic [31:0] RatePending   = 32'h0000_0008;

  function automatic logic [15:0] sum_address(int lane, int index, int high);
    return 16'h0200 + 16'(32 * lane + 2 * index + high);
  endfunction

  function automatic logic [15:0] delay_address(int lane);
    return 16'h0112 + 16'(4 * lane);
  endfunction

  function automatic logic [15:0] record_address(int lane, int word);
    return 16'h1000 + 16'(1024 * lane + word);
  endfunction

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string test_name    = "";
  int    errors       = 0;
  real   run_limit_ns = 400000.0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, errors);
    $finish;
  endtask

  initial forever begin
    #5000;
    if ($realtime > run_limit_ns) begin
      fail($sformatf("watchdog, run longer than %0.0f ns", run_limit_ns));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam real PeriodB = 10.0;

  real period_a = 8.0;
  real phase_a  = 1.3;
  real cfg_slip = 0.0;
  bit  run_test = 1'b0;

  // Start phases chosen so that no two clock edges coincide. clk_smp_a is
  // placed at absolute times, because a half period that is not a whole
  // number of picoseconds would otherwise drift against clk_smp_b. The run
  // selection sets period_a and phase_a at time zero.
  initial begin
    longint half = 1;
    #0.5;
    forever begin
      #(phase_a + half * period_a / 2.0 - $realtime);
      clk_smp_a = !clk_smp_a;
      half++;
    end
  end

  initial begin
    #2.9;
    forever #(PeriodB / 2.0) clk_smp_b = !clk_smp_b;
  end

  // cfg_slip lengthens one low phase, which moves every later clk_cfg edge
  // against the sample clocks
  initial begin
    #6.1;
    forever begin
      #12.5;
      clk_cfg = !clk_cfg;
      if (!clk_cfg && cfg_slip > 0.0) begin
        #(cfg_slip);
        cfg_slip = 0.0;
      end
    end
  end

  initial begin
    #11.7;
    forever #20.0 clk_test = run_test ? !clk_test : 1'b0;
  end

  int cfg_edges = 0;

  always @(posedge clk_cfg) cfg_edges++;

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------

  bit named_stream = 1'b0;

  // A counting stream without overrange bits, so that every recorded sample
  // adds to the sums in a sweep
  always @(posedge clk_smp_a) begin
    if (!named_stream) begin
      #1;
      adc_data = {adc_data[35:0], 12'(adc_data[11:0] + 12'd37)};
      adc_ovr  = '0;
    end
  end

  // Named stream. After every rising edge of either sample clock the word
  // for the next rising edge of both is driven, and it names that edge:
  // lane 0 holds the clock (0 A, 1 B) and bits 10:0 of its edge count, lane 1
  // bits 22:11, lanes 2 and 3 a mix of both. A word is therefore the word of
  // exactly one edge, whichever clock clk_core runs from.
  int  edge_count [2] = '{0, 0};
  real edge_time  [2] = '{-100.0, -100.0};

  function automatic logic [47:0] named_word(bit clock, int index);
    logic [11:0] mix_low;
    logic [11:0] mix_high;
    mix_low  = 12'(index * 1103 + (clock ? 1229 : 0));
    mix_high = 12'(index * 2741 + (clock ? 611 : 1777));
    return {mix_high, mix_low, 12'(index >> 11), clock, 11'(index)};
  endfunction

  function automatic string clock_name(bit clock);
    return clock ? "clk_smp_b" : "clk_smp_a";
  endfunction

  task automatic stream_edge(bit clock);
    real next_a;
    real next_b;
    bit  next_clock;
    edge_count[clock]++;
    edge_time[clock] = $realtime;
    if (!named_stream) return;

    #0.1;
    check_output(clock, edge_count[clock]);

    next_a = edge_time[0] + period_a;
    next_b = edge_time[1] + PeriodB;
    if (next_a - next_b < 0.3 && next_b - next_a < 0.3)
      fail($sformatf("sample clock edges at %0.3f and %0.3f ns are too close for the named stream", next_a, next_b));
    next_clock = next_b < next_a;
    adc_data   = named_word(next_clock, edge_count[next_clock] + 1);
    adc_ovr    = '0;
  endtask

  always @(posedge clk_smp_a) stream_edge(1'b0);
  always @(posedge clk_smp_b) stream_edge(1'b1);

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  // Reset coefficients, except for a delay on lanes 1 to 3, so that each
  // corrected word depends on the words on either side. Lane 0 has no delay
  // and leaves as four times its input, which names the edge it was taken on.
  localparam logic [15:0] DelayValue [4] = '{16'h0000, 16'h4000, 16'hD000, 16'h2800};

  // Unit gain and zero offset leave z = 16 x (Snowfall-TICAL calibration
  // engine, section 2.1)
  function automatic logic [13:0] corrected_sample(logic [143:0] samples, int lane);
    longint z [12];
    longint d;
    longint e;
    longint f;
    longint w;
    int     m;
    for (int j = 0; j < 12; j++) z[j] = 16 * longint'($signed(samples[12 * j +: 12]));
    m = 4 + lane;
    d = 49 * (z[m + 1] - z[m - 1]) - 10 * (z[m + 2] - z[m - 2]) + (z[m + 3] - z[m - 3]);
    e = (d + 32) >>> 6;
    f = (e * longint'($signed(DelayValue[lane])) + 16384) >>> 15;
    w = (z[m] + f + 2) >>> 2;
    if (w > 8191) w = 8191;
    if (w < -8192) w = -8192;
    return 14'(w);
  endfunction

  function automatic logic [55:0] corrected_word(bit clock, int index);
    logic [143:0] samples;
    logic [55:0]  word;
    samples = {named_word(clock, index + 1), named_word(clock, index), named_word(clock, index - 1)};
    for (int lane = 0; lane < 4; lane++) word[14 * lane +: 14] = corrected_sample(samples, lane);
    return word;
  endfunction

  bit          armed      = 1'b0;
  bit          seen_valid = 1'b0;
  logic [55:0] seen_data  = '0;
  bit          gap_seen   = 1'b0;
  bit          run_clock  = 1'b0;
  int          run_length = 0;

  // A valid word that differs from the last one seen was loaded at edge
  // index, so it is presented for the next edge. It must be the word of the
  // edge eleven edges before that one on the same clock, corrected with the
  // words of the edges on either side of it.
  task automatic check_output(bit clock, int index);
    bit          taken_clock;
    int          taken_index;
    logic [55:0] expected;
    if (!armed) return;
    if (!cor_valid) begin
      if (cor_data != '0 || cor_ovr != '0)
        fail($sformatf("cor_data %014h cor_ovr %h nonzero while cor_valid is low", cor_data, cor_ovr));
      seen_valid = 1'b0;
      gap_seen   = 1'b1;
      run_length = 0;
      return;
    end
    if (seen_valid && cor_data == seen_data) return;
    seen_valid  = 1'b1;
    seen_data   = cor_data;
    taken_clock = cor_data[13];
    taken_index = edge_count[taken_clock] - int'(11'(edge_count[taken_clock] - int'(cor_data[12:2])));
    if (taken_clock != clock || taken_index != index - 10) begin
      fail($sformatf("cor_valid for %0s edge %0d with the word of %0s edge %0d", clock_name(clock), index + 1,
                     clock_name(taken_clock), taken_index));
      run_length = 0;
      return;
    end
    expected = corrected_word(clock, index - 10);
    if (cor_data != expected || cor_ovr != '0) begin
      fail($sformatf("cor_data %014h for %0s edge %0d, expected %014h from edges %0d to %0d", cor_data,
                     clock_name(clock), index + 1, expected, index - 11, index - 9));
      run_length = 0;
      return;
    end
    if (run_length > 0 && run_clock == clock) run_length++;
    else run_length = 1;
    run_clock = clock;
  endtask

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------

  bit  port_on_test = 1'b0;
  real port_free_at = -1.0;

  task automatic port_edge();
    if (port_on_test) @(posedge clk_test);
    else @(posedge clk_cfg);
    #1;
  endtask

  // One handshake. The request stays high for the cycle after reg_ack, and a
  // transfer that follows at once starts in that cycle.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    if ($realtime != port_free_at) port_edge();
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = wdata;
    rdata     = '0;
    forever begin
      port_edge();
      waited++;
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
      if (waited > 4000) begin
        fail($sformatf("no reg_ack for 0x%04h", address));
        break;
      end
    end
    port_edge();
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    port_free_at = $realtime;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%0s (0x%04h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic wait_core_ready(string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(AddrStatus, data);
      if ((data & CoreReady) != '0) return;
    end
    fail($sformatf("CORE_READY not set %0s", what));
  endtask

  task automatic wait_capture_done();
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      reg_read(AddrCoreStatus, data);
      if ((data & CaptureDone) != '0) return;
    end
    fail("CAPTURE_DONE not set");
  endtask

  task automatic port_idle(int cycles);
    if (cycles == 0) return;
    repeat (cycles) port_edge();
    port_free_at = $realtime;
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(AddrStatus, data);
      if ((data & mask) == value) return;
    end
    fail($sformatf("STATUS never showed %0s (last 0x%0h)", what, data));
  endtask

  // Aligns to a clk_cfg edge every 200 ns, where all clock phases recur
  task automatic port_grid(int position = 0);
    port_edge();
    while (cfg_edges % 8 != position) port_edge();
    port_free_at = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Resets and test mode
  // ---------------------------------------------------------------------------

  // The resets start released, so that the power-up reset is a falling edge
  // on every domain reset from any start state. Assertions wait until the
  // reset has cleared the core, because clk_core runs on the start state
  // until the switch stops it.
  task automatic power_up();
    $assertoff;
    #200;
    rst_cfg_n  = 1'b0;
    rst_core_n = 1'b0;
    #150;
    $asserton;
    #100;
    rst_cfg_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    wait_core_ready("after power-up");
  endtask

  // Joint reset, test mode entered and both resets released while clk_test
  // is stopped, so that no clock edge reaches the core flops in the reset
  task automatic joint_reset_into_test();
    rst_core_n = 1'b0;
    #50;
    rst_cfg_n = 1'b0;
    #100;
    test_mode = 1'b1;
    #50;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #50;
  endtask

  task automatic leave_test();
    port_on_test = 1'b0;
    rst_core_n   = 1'b0;
    rst_cfg_n    = 1'b0;
    #100;
    run_test = 1'b0;
    #100;
    test_mode = 1'b0;
    #150;
    rst_cfg_n = 1'b1;
    #7;
    rst_core_n   = 1'b1;
    port_free_at = -1.0;
    wait_core_ready("after test mode");
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // A sweep of lane 0 is cut by a joint reset that is released in test mode
  // with clk_test stopped. The first clk_core edge then comes with scan_en
  // high, which opens every clock gate, so the adder operands take their
  // terms (term 0 of the count is always one). The add decoded before
  // clk_core stopped must not write them into the bank at the next edge, and
  // every sum of lane 0 must read zero. Three reset points one cycle apart
  // cover each add cycle of a sample.
  task automatic run_shift_edge();
    logic [31:0] data;

    power_up();
    reg_write(AddrCommand, CmdCapture);
    wait_capture_done();
    reg_write(AddrCoreStatus, CaptureDone);

    // The clk_test enable of the core switch clears only when test_mode
    // falls, so from a random start it may be set at the first entry. One
    // pass through test mode leaves it clear, and clk_core then starts on a
    // known clk_test edge at every point below.
    joint_reset_into_test();
    run_test = 1'b1;
    repeat (8) @(posedge clk_test);
    leave_test();

    for (int point = 0; point < 3; point++) begin
      port_grid();
      reg_write(AddrCommand, CmdSweepLane0);
      #(2000.0 + period_a * point);
      joint_reset_into_test();

      // The switch sets the clk_test enable on the second falling edge, so
      // clk_core takes its first edge from the third rising edge of clk_test
      scan_en  = 1'b1;
      run_test = 1'b1;
      repeat (3) @(posedge clk_test);
      @(negedge clk_test);
      scan_en = 1'b0;

      port_on_test = 1'b1;
      port_free_at = -1.0;
      reg_expect(AddrId, IdValue, "ID in test mode");
      for (int index = 0; index < 14; index++) begin
        reg_read(sum_address(0, index, 0), data);
        if (data != '0) fail($sformatf("SUM 0,%0d bits 31:0 read 0x%08h after a shift edge at point %0d", index, data,
                                       point));
        reg_read(sum_address(0, index, 1), data);
        if (data != '0) fail($sformatf("SUM 0,%0d bits 39:32 read 0x%08h after a shift edge at point %0d", index,
                                       data, point));
      end
      leave_test();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rate switch tasks
  // ---------------------------------------------------------------------------

  int phase_steps      = 16;
  int captures_taken   = 0;
  int captures_refused = 0;
  int captures_lost    = 0;

  task automatic set_control(bit enable, bit rate_b);
    reg_write(AddrControl, {30'd0, rate_b, enable});
  endtask

  task automatic start_named_stream();
    run_limit_ns = 2000000.0;
    power_up();
    named_stream = 1'b1;
    armed        = 1'b1;
    write_delays();
  endtask

  // Every sequence takes the correction off for a while, so a trial passes
  // once cor_valid has been low and a run of corrected words follows at the
  // expected rate
  task automatic wait_words(bit clock, string what);
    real start = $realtime;
    while (!(gap_seen && run_length >= 16 && run_clock == clock)) begin
      port_edge();
      if ($realtime - start > 10000.0) begin
        fail($sformatf("no corrected words at %0s %0s", clock_name(clock), what));
        return;
      end
    end
  endtask

  // Each pass moves clk_cfg by 1/phase_steps of the clk_core period and
  // starts its trials at the next of the eight clk_cfg edges of the 200 ns
  // clock pattern. 25 ns is 1 ns of an 8.0 ns period and half of a 10.0 or
  // 200/28 ns period, so 16 passes meet 16 distinct phases of clk_core at
  // either rate and grade, at eight points of the pattern.
  int grid_position = 0;

  task automatic next_phase(bit rate_b, int step);
    cfg_slip      = (rate_b ? PeriodB : period_a) / phase_steps;
    grid_position = step % 8;
    port_edge();
  endtask

  task automatic trial_start();
    port_grid(grid_position);
    gap_seen = 1'b0;
  endtask

  task automatic trial_end(string what);
    if (errors == 0) return;
    $display("BENCH NOTE failing trial: %0s", what);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Record check
  // ---------------------------------------------------------------------------

  // Lane 0 names the clock and the low index bits of each sample's edge,
  // lane 1 the high bits. A whole record is judged on samples 0 to 5 and
  // 2,040 to 2,047: consecutive edges of one clock at both ends, 2,047 edges
  // apart, leave no room for a sample of the other clock or a gap. An
  // abandoned record is judged on samples 0 to 7.
  task automatic check_record(bit whole, string what);
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [15:0] low_field;
    logic [15:0] high_field;
    int          sample;
    int          index;
    int          first_index;
    bit          first_clock;
    int          words [$];

    if (whole) words = '{0, 1, 2, 1020, 1021, 1022, 1023};
    else words = '{0, 1, 2, 3};
    foreach (words[part]) begin
      reg_read(record_address(0, words[part]), low_word);
      reg_read(record_address(1, words[part]), high_word);
      for (int half = 0; half < 2; half++) begin
        sample     = 2 * words[part] + half;
        low_field  = low_word[16 * half +: 16];
        high_field = high_word[16 * half +: 16];
        index      = {high_field[11:0], low_field[10:0]};
        if (low_field[15:12] != '0 || high_field[15:12] != '0)
          fail($sformatf("record sample %0d has overrange or upper bits set (0x%04h 0x%04h) %0s", sample, low_field,
                         high_field, what));
        if (sample == 0) begin
          first_clock = low_field[11];
          first_index = index;
        end else if (low_field[11] != first_clock || index != first_index + sample) begin
          fail($sformatf("record sample %0d is %0s edge %0d, sample 0 %0s edge %0d %0s", sample,
                         clock_name(low_field[11]), index, clock_name(first_clock), first_index, what));
        end
      end
    end
  endtask

  task automatic write_delays();
    for (int lane = 1; lane < 4; lane++) reg_write(delay_address(lane), {16'd0, DelayValue[lane]});
    reg_write(AddrCommand, CmdApply);
  endtask

  // A CAPTURE is either refused with COMMAND_ERROR and starts nothing, or
  // accepted and records 2,048 words of one clock. Only the first accepted
  // CAPTURE at each rate runs to CAPTURE_DONE, because a whole record costs
  // 2,049 cycles. Every later one is abandoned by a core reset, which leaves
  // the record's first words in place. The CORE_STATUS read that found it
  // busy outlasts the eight samples that are then checked. The correction is
  // taken off before that reset, since the reset clears the delays that the
  // output check expects.
  bit whole_taken [2] = '{1'b0, 1'b0};

  task automatic judge_capture(bit rate_b, bit enable, string what);
    logic [31:0] data;
    reg_read(AddrCoreStatus, data);
    if ((data & CommandError) != '0) begin
      if ((data & (CaptureBusy | CaptureDone)) != '0)
        fail($sformatf("CORE_STATUS 0x%02h after a refused CAPTURE %0s", data, what));
      reg_write(AddrCoreStatus, CommandError);
      captures_refused++;
      return;
    end
    if ((data & (CaptureBusy | CaptureDone)) == '0) begin
      fail($sformatf("CORE_STATUS 0x%02h, CAPTURE neither refused nor started %0s", data, what));
      return;
    end
    captures_taken++;

    if (!whole_taken[rate_b]) begin
      whole_taken[rate_b] = 1'b1;
      wait_capture_done();
      reg_read(AddrCoreStatus, data);
      if ((data & CommandError) != '0) fail($sformatf("COMMAND_ERROR set by an accepted CAPTURE %0s", what));
      check_record(1'b1, what);
      reg_write(AddrCoreStatus, CaptureDone | CommandError);
      return;
    end

    if (enable) set_control(1'b0, rate_b);
    rst_core_n = 1'b0;
    #150;
    rst_core_n = 1'b1;
    wait_core_ready("after a core reset");
    check_record(1'b0, what);
    write_delays();
  endtask

  // ---------------------------------------------------------------------------
  // rate_return
  // ---------------------------------------------------------------------------

  // The host rule kept: with the correction active at rate r, CONTROL
  // {0, r}, then {0, not r} after 0 to 3 idle clk_cfg cycles, then {1, r}
  // after 0 to 2 more. Every pass moves clk_cfg by 1/phase_steps of the
  // clk_core period, so the passes at each rate cover every phase of the
  // CONTROL loads against clk_core in those steps.
  task automatic run_rate_return();
    string what;
    start_named_stream();
    for (int rate = 0; rate < 2; rate++) begin
      trial_start();
      set_control(1'b1, rate[0]);
      wait_words(rate[0], "after the first enable");
      for (int step = 0; step < phase_steps; step++) begin
        next_phase(rate[0], step);
        for (int first_gap = 0; first_gap < 4; first_gap++) begin
          for (int second_gap = 0; second_gap < 3; second_gap++) begin
            what = $sformatf("rate %0s, step %0d, idle %0d and %0d", rate ? "B" : "A", step, first_gap, second_gap);
            trial_start();
            set_control(1'b0, rate[0]);
            port_idle(first_gap);
            set_control(1'b0, !rate[0]);
            port_idle(second_gap);
            set_control(1'b1, rate[0]);
            wait_words(rate[0], $sformatf("after %0s", what));
            trial_end(what);
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // rate_burst
  // ---------------------------------------------------------------------------

  // The correction left on: a rate write and one back 0 to 4 idle clk_cfg
  // cycles later, and bursts of three to five alternating rate writes 0, 2,
  // 3 or 4 idle cycles apart, over the phase steps of rate_return. The last
  // pattern, a single rate change, makes each pass start at the other rate.
  task automatic run_rate_burst();
    string what;
    int    writes [18] = '{2, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 1};
    int    gaps   [18] = '{0, 1, 2, 3, 4, 0, 2, 3, 4, 0, 2, 3, 4, 0, 2, 3, 4, 0};
    bit    rate = 1'b0;
    start_named_stream();
    trial_start();
    set_control(1'b1, rate);
    wait_words(rate, "after the first enable");
    for (int step = 0; step < phase_steps; step++) begin
      next_phase(rate, step);
      foreach (writes[pattern]) begin
        what = $sformatf("from rate %0s, step %0d, %0d writes %0d idle apart", rate ? "B" : "A", step,
                         writes[pattern], gaps[pattern]);
        trial_start();
        for (int write = 0; write < writes[pattern]; write++) begin
          if (write > 0) port_idle(gaps[pattern]);
          set_control(1'b1, rate ^ !write[0]);
        end
        if (writes[pattern] % 2 == 1) rate = !rate;
        wait_words(rate, $sformatf("after %0s", what));
        trial_end(what);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // capture_rate
  // ---------------------------------------------------------------------------

  // A CAPTURE 0 to 3 idle clk_cfg cycles behind a CONTROL write that changes
  // the rate, with the enable cleared by that write or left on. The rate
  // changes in every trial, and the pattern order turns by one each pass, so
  // each pattern starts from either rate at every other pass, 8 of the 16
  // phases of rate_return. clk_cfg is also held back between the two writes
  // by (5 x pass mod 16)/16 of the clk_core period, so the delay from the
  // CONTROL load to the CAPTURE load takes 8 distinct fractions of a period
  // on top of the idle cycles.
  task automatic run_capture_rate();
    string what;
    bit    rate = 1'b0;
    real   lag;
    start_named_stream();
    trial_start();
    set_control(1'b1, rate);
    wait_words(rate, "after the first enable");
    for (int step = 0; step < phase_steps; step++) begin
      next_phase(rate, step);
      for (int trial = 0; trial < 8; trial++) begin
        int pattern = (trial + step) % 8;
        bit enable  = pattern[2];
        int gap     = pattern % 4;
        lag     = (rate ? PeriodB : period_a) * ((5 * step) % phase_steps) / phase_steps;
        what = $sformatf("from rate %0s, step %0d, enable %0d, CAPTURE %0d idle and %0.3f ns behind", rate ? "B" : "A",
                         step, enable, gap, lag);
        trial_start();
        set_control(enable, !rate);
        cfg_slip = lag;
        port_idle(gap);
        reg_write(AddrCommand, CmdCapture);
        judge_capture(!rate, enable, what);
        rate = !rate;
        set_control(1'b1, rate);
        wait_words(rate, $sformatf("after %0s", what));
        trial_end(what);
      end
    end
    $display("BENCH NOTE %0d captures taken, %0d refused", captures_taken, captures_refused);
  endtask

  // ---------------------------------------------------------------------------
  // capture_reset
  // ---------------------------------------------------------------------------

  // At rate B with the correction off and the pipeline empty, rst_cfg_n is
  // asserted at a point of a CAPTURE transfer, which clears CONTROL and so
  // requests rate A. The points run from the request to past its
  // acknowledge in steps of reset_step ns.
  real reset_step = 3.0;

  task automatic run_capture_reset();
    string       what;
    logic [31:0] data;
    bit          acked;
    start_named_stream();
    set_control(1'b0, 1'b1);
    wait_status(RateActive | RatePending, RateActive, "rate B");
    for (real point = 0.0; point < 160.0; point += reset_step) begin
      what = $sformatf("with rst_cfg_n asserted %0.1f ns into the CAPTURE transfer", point);
      port_grid();
      port_edge();
      reg_req   = 1'b1;
      reg_we    = 1'b1;
      reg_addr  = AddrCommand;
      reg_wdata = CmdCapture;
      acked     = 1'b0;
      fork
        begin
          #(point);
          rst_cfg_n = 1'b0;
          #120;
          rst_cfg_n = 1'b1;
        end
      join_none
      while (rst_cfg_n && !acked) begin
        port_edge();
        acked = reg_ack;
      end
      if (acked) port_edge();
      reg_req   = 1'b0;
      reg_we    = 1'b0;
      reg_addr  = '0;
      reg_wdata = '0;
      wait (rst_cfg_n == 1'b0);
      wait (rst_cfg_n == 1'b1);
      repeat (4) port_edge();
      port_free_at = -1.0;
      reg_read(AddrCoreStatus, data);
      if ((data & (CaptureBusy | CaptureDone | CommandError)) == '0) captures_lost++;
      else judge_capture(1'b1, 1'b0, what);
      set_control(1'b0, 1'b1);
      wait_status(RateActive | RatePending, RateActive, $sformatf("rate B again after a reset %0s", what));
      trial_end(what);
    end
    $display("BENCH NOTE %0d captures taken, %0d refused, %0d not made", captures_taken, captures_refused,
             captures_lost);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "shift_edge";
    if (!$value$plusargs("smp_a_ns=%f", period_a) && !$value$plusargs("period_ns=%f", period_a)) period_a = 8.0;
    void'($value$plusargs("phase_steps=%d", phase_steps));
    void'($value$plusargs("reset_step=%f", reset_step));

    // The named stream needs the rising edges of the sample clocks apart:
    // this phase keeps them 0.86 ns apart at 8.0 ns and 0.71 ns at 200/28 ns
    if (test_name != "shift_edge") phase_a = 5.043;
    if (test_name == "shift_edge") run_shift_edge();
    else if (test_name == "rate_return") run_rate_return();
    else if (test_name == "rate_burst") run_rate_burst();
    else if (test_name == "capture_rate") run_capture_rate();
    else if (test_name == "capture_reset") run_capture_reset();
    else fail($sformatf("unknown test %0s", test_name));
    finish_run();
  end

endmodule
