// =============================================================================
// tical_tb.sv
// Self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module tical_tb;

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
  // Released at time zero, so that the power-up assertion is an edge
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
  localparam logic [15:0] AddrIrqEnable  = 16'h0102;
  localparam logic [15:0] AddrTimestamp  = 16'h0103;
  localparam logic [15:0] AddrTheta0     = 16'h0104;
  localparam logic [15:0] AddrOmega      = 16'h0105;

  localparam logic [31:0] IdValue = 32'h5449_4341;

  localparam logic [31:0] CmdCapture   = 32'h1;
  localparam logic [31:0] CmdSweep     = 32'h2;
  localparam logic [31:0] CmdApply     = 32'h4;
  localparam logic [31:0] CmdClearSums = 32'h8;

  localparam logic [31:0] CaptureBusy  = 32'h01;
  localparam logic [31:0] SweepBusy    = 32'h02;
  localparam logic [31:0] ApplyBusy    = 32'h04;
  localparam logic [31:0] CaptureDone  = 32'h10;
  localparam logic [31:0] SweepDone    = 32'h20;
  localparam logic [31:0] CommandError = 32'h40;

  localparam logic [3:0] CoreReady     = 4'b0001;
  localparam logic [3:0] RateActive    = 4'b0010;
  localparam logic [3:0] CorrectActive = 4'b0100;
  localparam logic [3:0] RatePending   = 4'b1000;

  function automatic logic [15:0] addr_coef(int lane, int field);
    return 16'h0110 + 16'(4 * lane + field);
  endfunction

  function automatic logic [15:0] addr_estimate(int lane, int field);
    return 16'h0120 + 16'(4 * lane + field);
  endfunction

  function automatic logic [15:0] addr_sum(int lane, int index, int high);
    return 16'h0200 + 16'(32 * lane + 2 * index + high);
  endfunction

  function automatic logic [15:0] addr_record(int lane, int word);
    return 16'h1000 + 16'(1024 * lane + word);
  endfunction

  function automatic logic [31:0] sweep_command(logic [3:0] lanes);
    return CmdSweep | {20'b0, lanes, 8'b0};
  endfunction

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string test_name    = "";
  string vectors_path = "tests/cases/fit_vectors.hex";
  int    errors       = 0;
  int    seed         = 1;
  real   run_limit_ns = 3.0e6;
  bit    armed        = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", test_name, $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note %s at %0t: %s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, errors);
    $finish;
  endtask

  initial forever begin
    #10000;
    if ($realtime > run_limit_ns) begin
      fail($sformatf("watchdog, run longer than %0.0f ns", run_limit_ns));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam real PeriodB    = 10.0;
  localparam real PeriodCfg  = 25.0;
  localparam real PeriodTest = 40.0;

  real period_a = 8.0;
  bit  run_a    = 1'b1;
  bit  run_b    = 1'b1;
  bit  run_cfg  = 1'b1;
  bit  run_test = 1'b0;

  // The start phases make no two clock edges, or bench points 1 ns after
  // them, fall on the same instant.
  initial begin
    #0.9;
    forever begin
      #(period_a / 2.0);
      clk_smp_a = run_a ? !clk_smp_a : 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(PeriodB / 2.0);
      clk_smp_b = run_b ? !clk_smp_b : 1'b0;
    end
  end

  initial begin
    #7.7;
    forever begin
      #(PeriodCfg / 2.0);
      clk_cfg = run_cfg ? !clk_cfg : 1'b0;
    end
  end

  initial begin
    #13.1;
    forever begin
      #(PeriodTest / 2.0);
      clk_test = run_test ? !clk_test : 1'b0;
    end
  end

  longint count_a   = 0;
  longint count_b   = 0;
  longint count_cfg = 0;

  always @(posedge clk_smp_a) count_a++;
  always @(posedge clk_smp_b) count_b++;
  always @(posedge clk_cfg)   count_cfg++;

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------

  localparam int HistSize = 65536;
  localparam int HistMask = HistSize - 1;
  localparam int Latency  = 11;
  localparam int Never    = 32'h7FFF_FFFF;

  typedef enum int {ModeRandom, ModeRails, ModeGolden} stream_mode_t;

  logic [51:0]  hist [HistSize];
  real          edge_time [HistSize];
  logic [63:0]  golden [8774];
  int           stream_index = 0;
  bit           stream_on_b  = 1'b0;
  stream_mode_t stream_mode  = ModeRandom;
  int           ovr_percent  = 0;
  bit   [3:0]   lane_fixed   = '0;
  logic [12:0]  lane_value [4];
  int           golden_start = Never;
  logic [3:0]   ovr_pulses [int];
  event         stream_tick;

  initial begin
    for (int j = 0; j < HistSize; j++) hist[j] = '0;
    for (int j = 0; j < HistSize; j++) edge_time[j] = 0.0;
    for (int k = 0; k < 4; k++) lane_value[k] = '0;
  end

  function automatic logic [12:0] random_sample();
    logic [11:0] value;
    logic        ovr;
    int          pick;
    value = 12'($urandom);
    ovr   = ($urandom_range(99) < ovr_percent);
    if (stream_mode == ModeRails) begin
      pick = $urandom_range(9);
      if (pick < 3) value = 12'h800;
      else if (pick < 6) value = 12'h7FF;
    end
    return {ovr, value};
  endfunction

  function automatic logic [51:0] make_word(int index);
    logic [12:0] sample;
    logic [51:0] word;
    for (int k = 0; k < 4; k++) begin
      if (lane_fixed[k]) sample = lane_value[k];
      else if (stream_mode == ModeGolden && index >= golden_start && index < golden_start + 2048)
        sample = golden[526 + 4 * (index - golden_start) + k][12:0];
      else sample = random_sample();
      word[12 * k +: 12] = sample[11:0];
      word[48 + k]       = sample[12];
    end
    if (ovr_pulses.exists(index)) begin
      word[51:48] = word[51:48] | ovr_pulses[index];
      ovr_pulses.delete(index);
    end
    return word;
  endfunction

  // Each step runs 1 ns after an edge of the stream clock: it judges the
  // outputs of edge stream_index and drives the word for the next edge.
  task automatic stream_step();
    logic [51:0] word;
    #1;
    stream_index++;
    edge_time[stream_index & HistMask] = $realtime - 1.0;
    score_output(stream_index);
    word = make_word(stream_index + 1);
    hist[(stream_index + 1) & HistMask] = word;
    adc_data = word[47:0];
    adc_ovr  = word[51:48];
    -> stream_tick;
  endtask

  always @(posedge clk_smp_a) if (!stream_on_b) stream_step();
  always @(posedge clk_smp_b) if (stream_on_b) stream_step();

  task automatic wait_stream(int cycles);
    repeat (cycles) @(stream_tick);
  endtask

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  `include "tical_tb_model.sv"

  // ---------------------------------------------------------------------------
  // Overrange flags
  // ---------------------------------------------------------------------------

  // Entry i of flag_sets holds the lanes set at edge i, one edge after the
  // word appeared on cor_*. Each lane counts sets from its flag_clear edge.
  logic [3:0] flag_sets  [HistSize];
  int         flag_clear [4] = '{Never, Never, Never, Never};
  int         flag_first [4] = '{Never, Never, Never, Never};

  initial for (int j = 0; j < HistSize; j++) flag_sets[j] = '0;

  function automatic void record_overrange(int point);
    logic [3:0] lanes;
    lanes = (cor_valid && rst_core_n) ? cor_ovr : 4'b0;
    flag_sets[(point + 1) & HistMask] = lanes;
    for (int k = 0; k < 4; k++)
      if (lanes[k] && flag_first[k] == Never && point + 1 >= flag_clear[k]) flag_first[k] = point + 1;
  endfunction

  // flags seen by a read made at edge `at`
  function automatic logic [3:0] flags_at(int at);
    logic [3:0] flags;
    for (int k = 0; k < 4; k++) flags[k] = (flag_first[k] <= at - 1);
    return flags;
  endfunction

  // A write made at edge `at` keeps a set from the word that leaves in its
  // own cycle, which lands on edge `at`.
  function automatic void flags_clear(logic [3:0] lanes, int at);
    int from;
    for (int k = 0; k < 4; k++) begin
      if (!lanes[k] || flag_clear[k] == Never) continue;
      from = (at > flag_clear[k]) ? at : flag_clear[k];
      if (stream_index + 1 - from > 1024) fail($sformatf("bench: overrange clear at edge %0d is %0d edges old", at,
                                                         stream_index + 1 - from));
      flag_clear[k] = from;
      flag_first[k] = Never;
      for (int i = from; i <= stream_index + 1 && flag_first[k] == Never; i++)
        if (flag_sets[i & HistMask][k]) flag_first[k] = i;
    end
  endfunction

  // The core flops clear some cycles into the reset, so every set from its
  // start to its release is dropped.
  function automatic void flags_reset(int from);
    for (int k = 0; k < 4; k++) begin
      flag_clear[k] = from;
      flag_first[k] = Never;
    end
  endfunction

  always @(negedge rst_core_n) flags_reset(Never);
  always @(posedge rst_core_n) flags_reset(stream_index + 1);

  // ---------------------------------------------------------------------------
  // Output scoreboard
  // ---------------------------------------------------------------------------

  coef_set_t   shadow;
  int          switch_word     = 0;
  bit          apply_pending   = 1'b0;
  bit          apply_hi_known  = 1'b0;
  int          apply_lo        = 0;
  int          apply_hi        = 0;
  logic [63:0] apply_candidates;
  int          apply_checks    = 0;
  int          applies_checked = 0;
  int          apply_alive     = 0;

  bit          measure_latency = 1'b0;
  int          latency_seen    = 0;
  int          checked_words   = 0;
  int          saturated_seen  = 0;
  int          overrange_seen  = 0;
  int          last_valid_word = -1;
  int          first_valid_at  = -1;
  int          valid_from      = Never;
  int          valid_until     = Never;
  int          forbid_from     = Never;
  int          pause_until     = -1;

  initial begin
    set_old = reset_coefficients();
    set_new = reset_coefficients();
    shadow  = reset_coefficients();
    apply_candidates = '0;
  end

  function automatic string word_text(logic [59:0] word);
    string text = "";
    for (int k = 3; k >= 0; k--)
      text = {text, $sformatf("%0s%0d:%04h/%0d", k == 3 ? "" : " ", k, word[14 * k +: 14], word[56 + k])};
    return text;
  endfunction

  task automatic resolve_apply();
    int chosen = -1;
    int alive  = 0;
    for (int b = 0; b < 64; b++)
      if (apply_candidates[b]) begin
        alive++;
        if (chosen < 0) chosen = apply_lo + b;
      end
    if (apply_checks > 0) applies_checked++;
    apply_alive = alive;
    if (alive > 1 && apply_checks > 0) note($sformatf("APPLY switch-over word not unique (%0d candidates)", alive));
    switch_word   = (chosen < 0) ? apply_hi + 1 : chosen;
    apply_pending = 1'b0;
  endtask

  task automatic score_output(int point);
    logic [59:0] seen;
    logic [59:0] expected;
    int          word;
    bit          found;

    word = point + 1 - Latency;
    seen = {cor_ovr, cor_data};
    record_overrange(point);

    if (apply_pending && apply_hi_known && word - 1 > apply_hi + 1) resolve_apply();
    if (!armed || word < 4) return;

    if (!cor_valid) begin
      if (word >= valid_from && word <= valid_until && word > pause_until)
        fail($sformatf("word %0d left without cor_valid while the correction was active", word));
      return;
    end

    if (first_valid_at < 0) first_valid_at = point;
    if (word >= forbid_from)
      fail($sformatf("cor_valid high for word %0d, taken after the correction was disabled", word));
    if (word <= pause_until) return;

    // latency from the first valid word
    if (measure_latency && latency_seen == 0 && !apply_pending) begin
      found = 1'b0;
      for (int lag = 1; lag <= 24 && !found; lag++)
        if (point + 1 - lag > 3 && model_word(point + 1 - lag, switch_word) == seen) begin
          latency_seen = lag;
          found        = 1'b1;
        end
      if (!found) fail($sformatf("first valid output %s matches no recent input word", word_text(seen)));
      else if (latency_seen != Latency)
        fail($sformatf("latency is %0d cycles, the specification gives %0d", latency_seen, Latency));
    end

    // APPLY switch-over
    if (apply_pending && word + 1 >= apply_lo) begin
      for (int b = 0; b < 64; b++)
        if (apply_candidates[b] && model_word(word, apply_lo + b) != seen) apply_candidates[b] = 1'b0;
      apply_checks++;
      checked_words++;
      if (apply_candidates == '0) begin
        fail($sformatf("word %0d %s fits no single APPLY switch-over word in %0d..%0d",
                       word, word_text(seen), apply_lo, apply_hi));
        apply_pending = 1'b0;
        switch_word   = word + 1;
      end
      last_valid_word = word;
      return;
    end

    expected = model_word(word, switch_word);
    if (expected != seen)
      fail($sformatf("word %0d corrected as %s, model %s", word, word_text(seen), word_text(expected)));
    checked_words++;
    last_valid_word = word;
    for (int k = 0; k < 4; k++) begin
      if (seen[14 * k +: 14] == 14'h1FFF || seen[14 * k +: 14] == 14'h2000) saturated_seen++;
      if (seen[56 + k]) overrange_seen++;
    end
  endtask

  // Every output word from now on must be valid.
  function automatic void require_valid();
    valid_from  = stream_index + 2 - Latency;
    valid_until = Never;
    forbid_from = Never;
  endfunction

  // No word taken after `index`, plus the enable synchronizer, may be valid.
  function automatic void forbid_valid_after(int index);
    valid_from  = Never;
    forbid_from = index + 6;
  endfunction

  function automatic void release_valid();
    valid_from  = Never;
    forbid_from = Never;
  endfunction

  task automatic wait_checked(int words, int limit = 4000);
    int target = checked_words + words;
    int start  = stream_index;
    while (checked_words < target && stream_index - start < limit) @(stream_tick);
    if (checked_words < target)
      fail($sformatf("only %0d of %0d corrected words seen in %0d cycles", words - (target - checked_words),
                     words, limit));
  endtask

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------

  bit     host_on_test = 1'b0;
  real    host_time    = -1.0;
  int     host_ack_index;
  real    host_ack_time;
  int     host_req_index;
  longint host_ack_count_a;
  int     host_wait_cycles;
  int     host_timeout     = 16000;
  bit     host_last_acked;
  logic [31:0] control_value = '0;

  task automatic host_edge();
    if (host_on_test) @(posedge clk_test);
    else @(posedge clk_cfg);
    #1;
  endtask

  // A core-domain transfer that does not wait is acknowledged four clk_cfg
  // cycles after the edge that takes its request, and is made at the fifth
  // clk_core edge after that edge. CORE_STATUS waits only while clk_core is
  // stopped, and no flag can change then.
  function automatic int access_edge(real ack_time);
    real request_at;
    int  first;
    if (host_on_test) return stream_index;
    request_at = ack_time - 1.0 - 4.0 * PeriodCfg;
    first      = stream_index;
    while (first > stream_index - 64 && edge_time[(first - 1) & HistMask] > request_at) first--;
    return first + 4;
  endfunction

  bit          host_go = 1'b0;
  bit          job_we;
  logic [15:0] job_addr;
  logic [31:0] job_wdata;
  logic [31:0] job_rdata;
  bit          job_hold;
  bit          job_check;
  logic [31:0] job_expected;
  string       job_name;
  logic [31:0] status_flags = '0;
  int          status_edge  = 0;

  // Every CORE_STATUS read is compared as a whole word. Callers give bits
  // 6:0, the flag model gives bits 11:8, and the other bits read zero.
  function automatic void track_core_status();
    if (!host_last_acked) begin
      if (job_we && job_wdata[11:8] != '0) fail("bench: a cut CORE_STATUS write leaves the overrange flags unknown");
      return;
    end
    status_edge = access_edge(host_ack_time);
    if (job_we) begin
      flags_clear(job_wdata[11:8], status_edge);
      return;
    end
    status_flags = {20'b0, flags_at(status_edge), 8'b0};
    if (job_check) begin
      if (job_expected[11:8] != '0) fail($sformatf("bench: %0s expects overrange bits of its own", job_name));
      job_expected = job_expected | status_flags;
    end else if ((job_rdata & 32'hFFFF_FF88) != status_flags)
      fail($sformatf("CORE_STATUS (0x%04h) reads 0x%08h, expected flags %04b at edge %0d and bits 31:12, 7, 3 clear",
                     job_addr, job_rdata, status_flags[11:8], status_edge));
  endfunction

  // One transfer by the handshake. It returns one cycle after the
  // acknowledge, with reg_req still high when hold is set. A configuration
  // reset aborts the transfer and drops the request.
  // The loop runs in this single process and callers only post a job,
  // because Verilator copies a task body into every call site.
  initial forever begin
    wait (host_go);
    if ($realtime != host_time) host_edge();
    reg_req   = 1'b1;
    reg_we    = job_we;
    reg_addr  = job_addr;
    reg_wdata = job_wdata;
    host_req_index   = stream_index;
    host_wait_cycles = 0;
    host_last_acked  = 1'b0;
    job_rdata        = '0;

    forever begin
      host_edge();
      host_wait_cycles++;
      if (!rst_cfg_n) break;
      if (reg_ack) begin
        host_last_acked  = 1'b1;
        job_rdata        = reg_rdata;
        host_ack_index   = stream_index;
        host_ack_time    = $realtime;
        host_ack_count_a = count_a;
        break;
      end
      if (host_wait_cycles > host_timeout) begin
        fail($sformatf("no reg_ack for %0s of 0x%04h in %0d cycles", job_we ? "write" : "read", job_addr,
                       host_timeout));
        break;
      end
    end

    if (host_last_acked && job_we && job_addr == AddrControl) control_value = job_wdata & 32'h3;
    if (host_last_acked && job_we && job_addr >= 16'h0110 && job_addr < 16'h0120)
      case (job_addr[1:0])
        2'd0:    shadow[job_addr[3:2]].offset = job_wdata[15:0];
        2'd1:    shadow[job_addr[3:2]].gain   = job_wdata[15:0];
        2'd2:    shadow[job_addr[3:2]].delay  = job_wdata[15:0];
        default: ;
      endcase
    if (job_addr == AddrCoreStatus) track_core_status();
    if (host_last_acked && job_check && job_rdata !== job_expected)
      fail($sformatf("%0s (0x%04h) reads 0x%08h, expected 0x%08h", job_name, job_addr, job_rdata, job_expected));

    if (host_last_acked) host_edge();
    if (!job_hold || !host_last_acked) begin
      reg_req   = 1'b0;
      reg_we    = 1'b0;
      reg_addr  = '0;
      reg_wdata = '0;
    end
    host_time = $realtime;
    host_go   = 1'b0;
  end

  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, input bit hold = 1'b0);
    job_we    = we;
    job_addr  = addr;
    job_wdata = wdata;
    job_hold  = hold;
    job_check = 1'b0;
    host_go   = 1'b1;
    wait (!host_go);
    rdata = job_rdata;
    acked = host_last_acked;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, bit hold = 1'b0);
    job_we    = 1'b1;
    job_addr  = addr;
    job_wdata = data;
    job_hold  = hold;
    job_check = 1'b0;
    host_go   = 1'b1;
    wait (!host_go);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input bit hold = 1'b0);
    job_we    = 1'b0;
    job_addr  = addr;
    job_hold  = hold;
    job_check = 1'b0;
    host_go   = 1'b1;
    wait (!host_go);
    data = job_rdata;
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string name);
    job_we       = 1'b0;
    job_addr     = addr;
    job_hold     = 1'b0;
    job_check    = 1'b1;
    job_expected = expected;
    job_name     = name;
    host_go      = 1'b1;
    wait (!host_go);
  endtask

  task automatic host_idle(int cycles);
    repeat (cycles) host_edge();
    host_time = $realtime;
  endtask

  // Aligns to a clk_cfg edge that repeats every 200 ns, where all clock
  // phases recur, so core-domain transfers started there take equal times.
  task automatic host_grid();
    host_edge();
    while (count_cfg % 8 != 0) host_edge();
    host_time = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Output and port monitors
  // ---------------------------------------------------------------------------

  // clk_core may run for three cycles of the selected clock into a core
  // reset, and the words that leave then are scored as usual.
  task automatic check_outputs(string clock_name, int reset_edges);
    if (!armed) return;
    if (!cor_valid && (cor_data != '0 || cor_ovr != '0))
      fail($sformatf("cor_data %014h cor_ovr %h nonzero while cor_valid is low (%0s)", cor_data, cor_ovr,
                     clock_name));
    if (reset_edges > 3 && cor_valid)
      fail($sformatf("cor_valid high %0d %0s edges into a core reset", reset_edges, clock_name));
    // scan_out carries the chains while scan_en shifts, and is low otherwise
    // (interface, section 7)
    if (!scan_en && scan_out != '0) fail($sformatf("scan_out is %02h while scan_en is low", scan_out));
  endtask

  int reset_edges_a = 0;
  int reset_edges_b = 0;

  always @(posedge clk_smp_a) begin
    reset_edges_a = rst_core_n ? 0 : reset_edges_a + 1;
    #0.5;
    check_outputs("clk_smp_a", stream_on_b ? 0 : reset_edges_a);
  end

  always @(posedge clk_smp_b) begin
    reset_edges_b = rst_core_n ? 0 : reset_edges_b + 1;
    #0.5;
    check_outputs("clk_smp_b", stream_on_b ? reset_edges_b : 0);
  end

  always @(posedge clk_test) begin
    #0.5;
    check_outputs("clk_test", 0);
  end

  bit req_at_edge;
  bit cfg_reset_at_edge;
  bit ack_before = 1'b0;

  // The port runs on clk_test in test mode.
  task automatic check_port();
    req_at_edge       = reg_req;
    cfg_reset_at_edge = !rst_cfg_n;
    #0.5;
    if (armed) begin
      if (!reg_ack && reg_rdata != '0) fail($sformatf("reg_rdata %08h without reg_ack", reg_rdata));
      if (reg_ack && !req_at_edge) fail("reg_ack without a request");
      if (reg_ack && ack_before) fail("reg_ack high for two cycles");
      if (reg_ack && cfg_reset_at_edge) fail("reg_ack during a configuration reset");
      if (reg_irq && !rst_cfg_n) fail("reg_irq high during a configuration reset");
    end
    ack_before = reg_ack;
  endtask

  always @(posedge clk_cfg) if (!test_mode) check_port();
  always @(posedge clk_test) if (test_mode) check_port();

  // ---------------------------------------------------------------------------
  // Reset bookkeeping
  // ---------------------------------------------------------------------------

  int timeline = 0;

  task automatic clear_core_model();
    if (apply_pending) resolve_apply();
    shadow       = reset_coefficients();
    theta0_model = '0;
    omega_model  = '0;
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 3; e++) estimate_model[k][e] = '0;
    model_clear_sums();
    valid_from = Never;
    timeline++;
  endtask

  task automatic clear_active_model();
    set_old     = reset_coefficients();
    set_new     = reset_coefficients();
    switch_word = 0;
  endtask

  // The active set is cleared only at release, because words that leave
  // before clk_core stops still carry the old set.
  always @(negedge rst_core_n) clear_core_model();
  always @(posedge rst_core_n) clear_active_model();

  always @(negedge rst_cfg_n) control_value = '0;

  // The resets stay released for 201 ns, so that every reset synchronizer
  // passes its released state and the power-up reset is a falling edge on
  // each domain reset from any start state. The clk_conf synchronizers are
  // the last to release, at 146 ns. The wait is 1 ns plus a common multiple
  // of the clock periods, and the seed is applied again at the reset, so the
  // runs see the clock phases and random values that a reset at 1 ns gives.
  // Assertions are off until the reset has cleared the core, because clk_core
  // runs on the start state until the switch stops it.
  task automatic power_up();
    $assertoff;
    #201;
    void'($urandom(seed));
    rst_cfg_n  = 1'b0;
    rst_core_n = 1'b0;
    clear_core_model();
    clear_active_model();
    control_value = '0;
    #150;
    armed = 1'b1;
    $asserton;
    #100;
    rst_cfg_n  = 1'b1;
    #7;
    rst_core_n = 1'b1;
    wait_status(CoreReady, CoreReady, "CORE_READY after power-up");
  endtask

  // ---------------------------------------------------------------------------
  // Control tasks
  // ---------------------------------------------------------------------------

  task automatic wait_status(logic [3:0] mask, logic [3:0] value, string what, int tries = 400);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(AddrStatus, data);
      if ((data[3:0] & mask) == value) return;
    end
    fail($sformatf("STATUS never showed %0s (last 0x%0h)", what, data[3:0]));
  endtask

  task automatic wait_core_flag(logic [31:0] flag, string what, real limit_ns = 300000.0);
    logic [31:0] data;
    real         start = $realtime;
    forever begin
      reg_read(AddrCoreStatus, data);
      if ((data & flag) != '0) return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0s not set after %0.0f ns (CORE_STATUS 0x%02h)", what, limit_ns, data));
        return;
      end
      host_idle(4);
    end
  endtask

  task automatic set_control(bit enable, bit rate_b, bit hold = 1'b0);
    reg_write(AddrControl, {30'b0, rate_b, enable}, hold);
  endtask

  // Changes rate with the correction disabled and moves the stream over.
  task automatic switch_rate(bit to_b);
    set_control(1'b0, to_b);
    wait_status(RatePending | RateActive | CoreReady, {2'b00, to_b, 1'b1}, "the new rate");
    stream_on_b = to_b;
    timeline++;
  endtask

  task automatic enable_correction(bit rate_b);
    release_valid();
    set_control(1'b1, rate_b);
    wait_status(CorrectActive, CorrectActive, "CORRECT_ACTIVE");
    wait_checked(24);
    require_valid();
  endtask

  task automatic disable_correction();
    set_control(1'b0, control_value[1]);
    forbid_valid_after(host_ack_index);
    wait_stream(24);
  endtask

  task automatic write_coefficients(coef_set_t set, bit hold = 1'b0);
    for (int k = 0; k < 4; k++) begin
      reg_write(addr_coef(k, 0), {16'h0, set[k].offset});
      reg_write(addr_coef(k, 1), {16'h0, set[k].gain});
      reg_write(addr_coef(k, 2), {16'h0, set[k].delay}, hold && k == 3);
    end
  endtask

  // The switch-over word lies between the request and the acknowledge.
  // Until it is known, every word outside that window uses the old set.
  task automatic apply_coefficients(bit hold = 1'b0);
    bit change;
    if (apply_pending && shadow != set_new) wait (!apply_pending);
    change = (shadow != set_new);
    if (change) begin
      set_old          = set_new;
      set_new          = shadow;
      switch_word      = Never;
      apply_lo         = stream_index;
      apply_hi_known   = 1'b0;
      apply_candidates = '1;
      apply_checks     = 0;
      apply_pending    = 1'b1;
    end
    reg_write(AddrCommand, CmdApply, hold);
    if (change && apply_pending) begin
      apply_hi = host_ack_index;
      if (apply_hi + 1 - apply_lo > 63) fail("APPLY took more than 63 cycles, beyond the bench window");
      for (int b = 0; b < 64; b++) if (apply_lo + b > apply_hi + 1) apply_candidates[b] = 1'b0;
      apply_hi_known = 1'b1;
    end
  endtask

  task automatic wait_apply_idle();
    logic [31:0] data;
    for (int i = 0; i < 50; i++) begin
      reg_read(AddrCoreStatus, data);
      if ((data & ApplyBusy) == '0) return;
    end
    fail("APPLY_BUSY never cleared");
  endtask

  function automatic coef_set_t random_coefficients();
    coef_set_t set;
    int        pick;
    for (int k = 0; k < 4; k++) begin
      set[k].offset = 16'($urandom);
      pick = $urandom_range(3);
      set[k].gain   = pick == 0 ? 16'h8000 : pick == 1 ? 16'hFFFF : 16'($urandom);
      set[k].delay  = 16'($urandom);
    end
    return set;
  endfunction

  // ---------------------------------------------------------------------------
  // Fit tasks
  // ---------------------------------------------------------------------------

  int capture_timeline  = -1;
  int capture_start     = 0;
  int capture_timestamp = 0;

  task automatic write_tables();
    for (int i = 0; i < 256; i++) reg_write(16'h0400 + 16'(i), {16'h0, sine_model[i]});
    for (int i = 0; i < 256; i++) reg_write(16'h0500 + 16'(i), {16'h0, cosine_model[i]});
  endtask

  task automatic write_fit_parameters();
    reg_write(AddrTheta0, theta0_model);
    reg_write(AddrOmega, omega_model);
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 3; e++) reg_write(addr_estimate(k, e), {16'h0, estimate_model[k][e]});
  endtask

  function automatic logic [12:0] hist_sample(int index, int lane);
    logic [51:0] word = hist[index & HistMask];
    return {word[48 + lane], word[12 * lane +: 12]};
  endfunction

  // Finds the input word that became sample 0 from record word 0 of every
  // lane, and loads the record model from the stream history.
  task automatic locate_record(output int start);
    logic [31:0] first [4];
    bit          match;

    for (int k = 0; k < 4; k++) begin
      reg_read(addr_record(k, 0), first[k]);
      if ((first[k] & 32'hE000_E000) != '0) fail($sformatf("record lane %0d word 0 is %08h, bits 15:13 or 31:29 set",
                                                           k, first[k]));
    end

    start = -1;
    for (int j = stream_index; j > 3 && j > stream_index - 30000 && start < 0; j--) begin
      match = 1'b1;
      for (int k = 0; k < 4; k++)
        if (hist_sample(j, k) != first[k][12:0] || hist_sample(j + 1, k) != first[k][28:16]) match = 1'b0;
      if (match) start = j;
    end

    if (start < 0) begin
      fail($sformatf("record word 0 (%08h %08h %08h %08h) matches no recent input word",
                     first[3], first[2], first[1], first[0]));
      return;
    end
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 2048; i++) record_model[k][i] = hist_sample(start + i, k);
  endtask

  // TIMESTAMP steps must equal the steps between the captured words.
  task automatic check_timestamp(int start);
    logic [31:0] stamp;
    reg_read(AddrTimestamp, stamp);
    if (capture_timeline == timeline && stamp - capture_timestamp != 32'(start - capture_start))
      fail($sformatf("TIMESTAMP moved by %0d, the captured words by %0d", stamp - capture_timestamp,
                     start - capture_start));
    capture_timeline  = timeline;
    capture_start     = start;
    capture_timestamp = stamp;
  endtask

  task automatic run_capture(output int start);
    reg_write(AddrCommand, CmdCapture);
    wait_core_flag(CaptureDone, "CAPTURE_DONE");
    reg_write(AddrCoreStatus, CaptureDone);
    locate_record(start);
    if (start >= 0) check_timestamp(start);
  endtask

  task automatic run_sweep(logic [3:0] lanes);
    reg_write(AddrCommand, sweep_command(lanes));
    wait_core_flag(SweepDone, "SWEEP_DONE");
    reg_write(AddrCoreStatus, SweepDone);
    model_sweep(lanes);
  endtask

  task automatic read_sum(int lane, int index, output logic [39:0] value, output bit sign_ok);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(addr_sum(lane, index, 0), low);
    reg_read(addr_sum(lane, index, 1), high);
    value   = {high[7:0], low};
    sign_ok = (high[31:8] == {24{high[7]}});
  endtask

  task automatic check_sums(logic [3:0] lanes, string context_text);
    logic [39:0] value;
    bit          sign_ok;
    for (int k = 0; k < 4; k++) begin
      if (!lanes[k]) continue;
      for (int i = 0; i < 14; i++) begin
        read_sum(k, i, value, sign_ok);
        if (value != sum_model[k][i] || !sign_ok)
          fail($sformatf("%0s: SUM %0d,%0d is %010h%0s, model %010h", context_text, k, i, value,
                         sign_ok ? "" : " (bad sign extension)", sum_model[k][i]));
      end
    end
  endtask

  function automatic void random_fit_model();
    for (int i = 0; i < 256; i++) begin
      sine_model[i]   = 16'($urandom);
      cosine_model[i] = 16'($urandom);
    end
    theta0_model = $urandom;
    omega_model  = $urandom;
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 3; e++) estimate_model[k][e] = 16'($urandom);
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  `include "tical_tb_runs.sv"

  // Each run is its own process so that no single coroutine grows too
  // large for the C++ compiler.
  bit    started = 1'b0;
  string known [13] = '{"stream_a", "stream_b", "stream_sweep_b", "workload", "registers", "sums", "reset_core",
                        "reset_cfg", "reset_min", "rate_switch", "collisions", "shift", "overrange"};

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_a)) period_a = 8.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vectors_path));
    void'($urandom(seed));
    if (!(test_name inside {known})) begin
      fail($sformatf("unknown test %0s", test_name));
      finish_run();
    end
    started = 1'b1;
  end

  initial begin wait (started); if (test_name == "stream_a")       begin run_stream(1'b0);     finish_run(); end end
  initial begin wait (started); if (test_name == "stream_b")       begin run_stream(1'b1);     finish_run(); end end
  initial begin wait (started); if (test_name == "stream_sweep_b") begin run_stream_sweep_b(); finish_run(); end end
  initial begin wait (started); if (test_name == "workload")       begin run_workload();       finish_run(); end end
  initial begin wait (started); if (test_name == "registers")      begin run_registers();      finish_run(); end end
  initial begin wait (started); if (test_name == "sums")           begin run_sums();           finish_run(); end end
  initial begin wait (started); if (test_name == "reset_core")     begin run_reset_core();     finish_run(); end end
  initial begin wait (started); if (test_name == "reset_cfg")      begin run_reset_cfg();      finish_run(); end end
  initial begin wait (started); if (test_name == "reset_min")      begin run_reset_min();      finish_run(); end end
  initial begin wait (started); if (test_name == "rate_switch")    begin run_rate_switch();    finish_run(); end end
  initial begin wait (started); if (test_name == "collisions")     begin run_collisions();     finish_run(); end end
  initial begin wait (started); if (test_name == "shift")          begin run_shift();          finish_run(); end end
  initial begin wait (started); if (test_name == "overrange")      begin run_overrange();      finish_run(); end end

endmodule
