// =============================================================================
// tical_tb_runs.sv
// Runs of the top-level testbench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  int cut_index = 0;

  task automatic core_reset_pulse(real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    host_time = -1.0;
  endtask

  // Words taken before the reset must still leave valid and correct.
  task automatic cfg_reset_pulse(real length);
    cut_index = stream_index;
    rst_cfg_n = 1'b0;
    if (valid_from != Never) begin
      valid_until = cut_index;
      forbid_from = cut_index + 6;
    end
    #2;
    if (reg_irq) fail("reg_irq high 2 ns into a configuration reset");
    #(length - 2.0);
    rst_cfg_n = 1'b1;
    host_time = -1.0;
  endtask

  task automatic settle_rate_a(string what);
    wait_status(RateActive | RatePending | CoreReady, CoreReady, what);
    if (stream_on_b) begin
      stream_on_b = 1'b0;
      timeline++;
    end
    release_valid();
  endtask

  task automatic resume_correction();
    wait_status(CorrectActive, CorrectActive, "CORRECT_ACTIVE after the core reset");
    wait_checked(50);
    require_valid();
  endtask

  // Starts a write and asserts the chosen resets `cycle` clk_cfg edges
  // after the request, in mid-cycle. kind 0 core, 1 configuration, 2 both.
  task automatic cut_write(input logic [15:0] addr, input logic [31:0] data, input int cycle, input int kind,
                           input real length, output bit acked, output real reset_at, output real ack_time);
    logic [31:0] unused;
    host_edge();
    host_time = $realtime;
    ack_time  = -1.0;
    fork
      begin
        reg_access(1'b1, addr, data, unused, acked);
        ack_time = host_ack_time;
      end
      begin
        repeat (cycle) @(posedge clk_cfg);
        #12;
        reset_at = $realtime;
        if (kind != 1) rst_core_n = 1'b0;
        if (kind != 0) rst_cfg_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
      end
    join
    host_time = -1.0;
  endtask

  task automatic expect_irq(bit level, string what);
    host_idle(8);
    if (reg_irq !== level) fail($sformatf("reg_irq is %0b %0s", reg_irq, what));
  endtask

  function automatic logic [31:0] record_word(int lane, int word);
    return {3'b0, record_model[lane][2 * word + 1], 3'b0, record_model[lane][2 * word]};
  endfunction

  task automatic check_record(int lane, int word, string what);
    reg_expect(addr_record(lane, word), record_word(lane, word), $sformatf("RECORD %0d,%0d %0s", lane, word, what));
  endtask

  logic [12:0] record_before [4][2048];

  // A capture cut by a core reset leaves a prefix of its raw words, the same
  // in every lane, and the previous record after it. The window around the
  // estimated stop must hold the edge between the two.
  task automatic check_cut_record(int stop_word);
    logic [31:0] data;
    logic [31:0] fresh;
    logic [31:0] stale;
    int          edge_word [4];

    for (int k = 0; k < 4; k++) begin
      edge_word[k] = -1;
      for (int w = stop_word - 6; w <= stop_word + 6; w++) begin
        reg_read(addr_record(k, w), data);
        fresh = record_word(k, w);
        stale = {3'b0, record_before[k][2 * w + 1], 3'b0, record_before[k][2 * w]};
        if (data != fresh && data != stale)
          fail($sformatf("RECORD %0d,%0d is %08h after a cut capture, neither new %08h nor old %08h", k, w, data, fresh,
                         stale));
        else if (data == fresh && data != stale && edge_word[k] >= 0)
          fail($sformatf("RECORD %0d,%0d holds a new word after old word %0d", k, w, edge_word[k]));
        else if (data == stale && data != fresh && edge_word[k] < 0)
          edge_word[k] = w;
      end
    end

    note($sformatf("cut capture ends before word %0d %0d %0d %0d (lanes 0 to 3), estimate %0d", edge_word[0],
                   edge_word[1], edge_word[2], edge_word[3], stop_word));
    for (int k = 0; k < 4; k++) begin
      if (edge_word[k] < 0) fail($sformatf("record lane %0d shows no end of the cut capture near word %0d", k, stop_word));
      else if (edge_word[k] != edge_word[0])
        fail($sformatf("cut capture ends before word %0d in lane %0d but before word %0d in lane 0", edge_word[k], k,
                       edge_word[0]));
    end

    // the record model follows the memories
    if (edge_word[0] >= 0)
      for (int k = 0; k < 4; k++)
        for (int i = 2 * edge_word[0]; i < 2048; i++) record_model[k][i] = record_before[k][i];
  endtask

  task automatic load_golden();
    int fd;
    fd = $fopen(vectors_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read the golden vectors %0s", vectors_path));
      finish_run();
    end
    $fclose(fd);

    for (int i = 0; i < 8774; i++) golden[i] = '1;
    $readmemh(vectors_path, golden);
    for (int i = 0; i < 8774; i++)
      if (golden[i] == '1) begin
        fail($sformatf("golden vectors end before line %0d of 8,774", i));
        finish_run();
      end

    for (int i = 0; i < 256; i++) begin
      sine_model[i]   = golden[i][15:0];
      cosine_model[i] = golden[256 + i][15:0];
      if (golden[i][63:16] != '0 || golden[256 + i][63:16] != '0) fail("golden table word wider than 16 bits");
    end
    theta0_model = golden[512][31:0];
    omega_model  = golden[513][31:0];
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 3; e++) estimate_model[k][e] = golden[514 + 3 * k + e][15:0];
    for (int i = 526; i < 8718; i++)
      if (golden[i][63:13] != '0) begin
        fail($sformatf("golden raw word on line %0d wider than 13 bits", i));
        break;
      end
  endtask

  task automatic random_activity(int count);
    logic [31:0] data;
    int          index;
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(9))
        0: reg_expect(AddrId, IdValue, "ID");
        1: reg_read(AddrStatus, data);
        2: begin
          theta0_model = $urandom;
          reg_write(AddrTheta0, theta0_model);
        end
        3: reg_expect(AddrTheta0, theta0_model, "THETA0");
        4: begin
          index = $urandom_range(3);
          estimate_model[index][1] = 16'($urandom);
          reg_write(addr_estimate(index, 1), {16'h0, estimate_model[index][1]});
        end
        5: begin
          index = $urandom_range(255);
          sine_model[index] = 16'($urandom);
          reg_write(16'h0400 + 16'(index), {16'h0, sine_model[index]});
        end
        6: reg_write(addr_coef($urandom_range(3), $urandom_range(2)), $urandom);
        7: apply_coefficients();
        8: reg_read(AddrCoreStatus, data);
        default: host_idle($urandom_range(1, 10));
      endcase
    end
  endtask

  // ===========================================================================
  // stream_a, stream_b
  // ===========================================================================

  task automatic run_stream(bit rate_b);
    coef_set_t rails;

    run_limit_ns = 80000.0;
    power_up();
    reg_expect(AddrId, IdValue, "ID");

    stream_mode     = ModeRails;
    ovr_percent     = 10;
    measure_latency = 1'b1;
    if (rate_b) switch_rate(1'b1);

    // offsets at both rails, gains of 1.0 and near 2.0
    rails[0] = '{offset: 16'h7FFF, gain: 16'h8000, delay: 16'h4000};
    rails[1] = '{offset: 16'h8000, gain: 16'hFFFF, delay: 16'hC000};
    rails[2] = '{offset: 16'h0004, gain: 16'h8000, delay: 16'h7FFF};
    rails[3] = '{offset: 16'hFFFC, gain: 16'hFFFF, delay: 16'h8000};
    write_coefficients(rails);
    apply_coefficients();
    wait_apply_idle();

    enable_correction(rate_b);
    wait_checked(300);
    if (latency_seen == 0) fail("no latency measured");
    else $display("FIGURE latency_cycles %0d", latency_seen);

    // shadow writes alone
    write_coefficients(random_coefficients());
    wait_checked(100);

    // APPLY in mid-stream
    apply_coefficients();
    wait_checked(150);
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_checked(150);
    if (applies_checked < 2) fail($sformatf("%0d of 2 APPLY switch-overs checked on valid words", applies_checked));

    disable_correction();
    wait_stream(40);
    if (saturated_seen == 0) fail("no saturated output seen");
    if (overrange_seen == 0) fail("no overrange bit seen on a valid word");
    note($sformatf("%0d words checked, %0d saturated lanes, %0d overrange lanes", checked_words, saturated_seen,
                   overrange_seen));
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================

  task automatic run_workload();
    int          start;
    int          request;
    int          delay;
    int          first;
    bit          aligned;
    logic [31:0] stamp;
    longint      ack_count;
    longint      sweep_cycles;
    logic [39:0] value;
    bit          sign_ok;

    run_limit_ns = 700000.0;
    power_up();
    load_golden();

    // sustained correction
    stream_mode = ModeRandom;
    ovr_percent = 2;
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    enable_correction(1'b0);

    write_tables();
    write_fit_parameters();
    reg_write(AddrCommand, CmdClearSums);
    model_clear_sums();

    // calibration capture for the command delay
    host_grid();
    reg_write(AddrCommand, CmdCapture);
    request = host_req_index;
    wait_core_flag(CaptureDone, "CAPTURE_DONE");
    reg_write(AddrCoreStatus, CaptureDone);
    locate_record(start);
    if (start < 0) return;
    check_timestamp(start);
    delay = start - request;

    // golden capture, repeated if it started elsewhere
    aligned = 1'b0;
    for (int attempt = 0; attempt < 3 && !aligned; attempt++) begin
      host_grid();
      golden_start = stream_index + delay;
      stream_mode  = ModeGolden;
      reg_write(AddrCommand, CmdCapture);
      request = host_req_index;
      wait_core_flag(CaptureDone, "CAPTURE_DONE");
      reg_write(AddrCoreStatus, CaptureDone);
      reg_read(AddrTimestamp, stamp);
      first = capture_start + int'(stamp - capture_timestamp);
      capture_start     = first;
      capture_timestamp = stamp;
      aligned = (first == golden_start);
      if (!aligned) begin
        note($sformatf("golden capture started at word %0d, not %0d", first, golden_start));
        delay = first - request;
      end
      stream_mode  = ModeRandom;
    end
    if (!aligned) begin
      fail("golden stream never lined up with a capture");
      return;
    end

    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 2048; n++) record_model[k][n] = golden[526 + 4 * n + k][12:0];
    for (int k = 0; k < 4; k++) begin
      check_record(k, 0, "of the golden capture");
      check_record(k, 1023, "of the golden capture");
    end

    // full sweep, timed through the interrupt
    reg_write(AddrIrqEnable, SweepDone);
    reg_write(AddrCommand, sweep_command(4'hF));
    ack_count = host_ack_count_a;
    for (int i = 0; i < 20000 && !reg_irq; i++) host_edge();
    host_time = $realtime;
    if (!reg_irq) begin
      fail("reg_irq never rose for SWEEP_DONE");
      return;
    end
    sweep_cycles = count_a - ack_count;
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    // The engine takes 12 / FIT_MULTIPLIERS cycles per sample, so the count
    // of multipliers follows from the sweep of 8,192 samples.
    $display("FIGURE fit_multipliers %0d", 12 / (sweep_cycles / 8192));
    model_sweep(4'hF);

    reg_write(AddrCoreStatus, SweepDone);
    expect_irq(1'b0, "after SWEEP_DONE was cleared");

    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 14; i++) begin
        read_sum(k, i, value, sign_ok);
        if (value != golden[8718 + 14 * k + i][39:0] || !sign_ok)
          fail($sformatf("SUM %0d,%0d is %010h%0s, golden %010h", k, i, value, sign_ok ? "" : " (bad sign extension)",
                         golden[8718 + 14 * k + i][39:0]));
        if (sum_model[k][i] != golden[8718 + 14 * k + i][39:0])
          fail($sformatf("bench model SUM %0d,%0d is %010h, golden %010h", k, i, sum_model[k][i],
                         golden[8718 + 14 * k + i][39:0]));
      end

    wait_checked(100);
    note($sformatf("%0d corrected words checked", checked_words));
  endtask

  // ===========================================================================
  // stream_sweep_b
  // ===========================================================================

  // func_b power is taken in this window (signoff/tical_power_func_b.toml).
  // The run fails when the sweep no longer spans it, so that the power is
  // never taken outside the sweep.
  localparam real PowerFromNs = 220000.0;
  localparam real PowerToNs   = 420000.0;

  task automatic run_stream_sweep_b();
    int          start;
    int          request;
    int          delay;
    int          first;
    bit          aligned;
    logic [31:0] stamp;
    longint      ack_count;
    longint      sweep_cycles;
    real         sweep_from;
    logic [39:0] value;
    bit          sign_ok;

    // every check of stream_b first
    run_stream(1'b1);
    run_limit_ns = 800000.0;
    load_golden();

    // sustained correction at rate B
    stream_mode = ModeRandom;
    ovr_percent = 2;
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    enable_correction(1'b1);

    write_tables();
    write_fit_parameters();
    reg_write(AddrCommand, CmdClearSums);
    model_clear_sums();

    // calibration capture for the command delay
    host_grid();
    reg_write(AddrCommand, CmdCapture);
    request = host_req_index;
    wait_core_flag(CaptureDone, "CAPTURE_DONE at rate B");
    reg_write(AddrCoreStatus, CaptureDone);
    locate_record(start);
    if (start < 0) return;
    check_timestamp(start);
    delay = start - request;

    // golden capture, repeated if it started elsewhere
    aligned = 1'b0;
    for (int attempt = 0; attempt < 3 && !aligned; attempt++) begin
      host_grid();
      golden_start = stream_index + delay;
      stream_mode  = ModeGolden;
      reg_write(AddrCommand, CmdCapture);
      request = host_req_index;
      wait_core_flag(CaptureDone, "CAPTURE_DONE at rate B");
      reg_write(AddrCoreStatus, CaptureDone);
      reg_read(AddrTimestamp, stamp);
      first = capture_start + int'(stamp - capture_timestamp);
      capture_start     = first;
      capture_timestamp = stamp;
      aligned = (first == golden_start);
      if (!aligned) begin
        note($sformatf("golden capture started at word %0d, not %0d", first, golden_start));
        delay = first - request;
      end
      stream_mode  = ModeRandom;
    end
    if (!aligned) begin
      fail("golden stream never lined up with a capture at rate B");
      return;
    end

    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 2048; n++) record_model[k][n] = golden[526 + 4 * n + k][12:0];
    for (int k = 0; k < 4; k++) begin
      check_record(k, 0, "of the golden capture at rate B");
      check_record(k, 1023, "of the golden capture at rate B");
    end

    // full sweep, timed through the interrupt in clk_smp_b cycles
    // The host counts clk_smp_a at the acknowledge, so clk_smp_b is counted
    // here, at the same instant as the host samples reg_ack.
    reg_write(AddrIrqEnable, SweepDone);
    fork
      reg_write(AddrCommand, sweep_command(4'hF));
      begin
        do begin
          @(posedge clk_cfg);
          #1;
        end while (!reg_ack && host_go);
        ack_count = count_b;
      end
    join
    sweep_from = host_ack_time;
    for (int i = 0; i < 20000 && !reg_irq; i++) host_edge();
    host_time = $realtime;
    if (!reg_irq) begin
      fail("reg_irq never rose for SWEEP_DONE at rate B");
      return;
    end
    sweep_cycles = count_b - ack_count;
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    note($sformatf("rate B sweep from %0.1f ns to %0.1f ns", sweep_from, $realtime));
    if (sweep_from > PowerFromNs || $realtime < PowerToNs)
      fail($sformatf("rate B sweep from %0.1f ns to %0.1f ns misses the power window %0.0f to %0.0f ns", sweep_from,
                     $realtime, PowerFromNs, PowerToNs));
    model_sweep(4'hF);

    reg_write(AddrCoreStatus, SweepDone);
    expect_irq(1'b0, "after SWEEP_DONE was cleared at rate B");

    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 14; i++) begin
        read_sum(k, i, value, sign_ok);
        if (value != golden[8718 + 14 * k + i][39:0] || !sign_ok)
          fail($sformatf("SUM %0d,%0d at rate B is %010h%0s, golden %010h", k, i, value,
                         sign_ok ? "" : " (bad sign extension)", golden[8718 + 14 * k + i][39:0]));
        if (sum_model[k][i] != golden[8718 + 14 * k + i][39:0])
          fail($sformatf("bench model SUM %0d,%0d is %010h, golden %010h", k, i, sum_model[k][i],
                         golden[8718 + 14 * k + i][39:0]));
      end

    wait_checked(100);
    note($sformatf("%0d corrected words checked", checked_words));
  endtask

  // ===========================================================================
  // registers
  // ===========================================================================

  task automatic run_registers();
    logic [15:0] rw_addr [$];
    logic [31:0] rw_mask [$];
    logic [31:0] rw_value [$];
    logic [15:0] unmapped [$];
    logic [31:0] data;
    logic [31:0] stamp;
    int          start;
    int          words [16];
    logic [31:0] refused [10] = '{32'h000, 32'h003, 32'h005, 32'h009, 32'h00C, 32'h00F, 32'h002, 32'hF0A, 32'h10C,
                                  32'hF03};

    run_limit_ns = 600000.0;
    power_up();
    stream_mode = ModeRandom;
    ovr_percent = 20;

    // configuration registers
    reg_expect(AddrId, IdValue, "ID");
    reg_write(AddrId, 32'h0);
    reg_expect(AddrId, IdValue, "ID after a write");
    reg_expect(AddrControl, 32'h0, "CONTROL after reset");
    reg_expect(AddrStatus, 32'h1, "STATUS after reset");
    reg_write(AddrControl, 32'hFFFF_FFFC);
    reg_expect(AddrControl, 32'h0, "CONTROL after writing unlisted bits");
    set_control(1'b1, 1'b0);
    reg_expect(AddrControl, 32'h1, "CONTROL");
    wait_status(CorrectActive, CorrectActive, "CORRECT_ACTIVE");
    reg_expect(AddrStatus, 32'h5, "STATUS with the correction active");
    set_control(1'b0, 1'b0);
    wait_status(CorrectActive, 4'b0, "CORRECT_ACTIVE clear");
    set_control(1'b0, 1'b1);
    reg_expect(AddrControl, 32'h2, "CONTROL");
    wait_status(RatePending | RateActive | CoreReady, RateActive | CoreReady, "rate B");
    reg_expect(AddrStatus, 32'h3, "STATUS at rate B");
    set_control(1'b0, 1'b0);
    wait_status(RatePending | RateActive | CoreReady, CoreReady, "rate A");
    timeline++;
    reg_write(AddrStatus, 32'hF);
    reg_expect(AddrStatus, 32'h1, "STATUS after a write");

    unmapped = '{16'h0003, 16'h0004, 16'h0007, 16'h0010, 16'h0080, 16'h00FF};
    foreach (unmapped[i]) reg_write(unmapped[i], $urandom);
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, "unmapped configuration address");
    reg_expect(AddrControl, 32'h0, "CONTROL after unmapped writes");

    // core reset values
    reg_expect(AddrCommand, 32'h0, "COMMAND");
    reg_expect(AddrCoreStatus, 32'h0, "CORE_STATUS after reset");
    reg_expect(AddrIrqEnable, 32'h0, "IRQ_ENABLE after reset");
    reg_expect(AddrTimestamp, 32'h0, "TIMESTAMP after reset");
    reg_expect(AddrTheta0, 32'h0, "THETA0 after reset");
    reg_expect(AddrOmega, 32'h0, "OMEGA after reset");
    for (int k = 0; k < 4; k++) begin
      reg_expect(addr_coef(k, 0), 32'h0, $sformatf("OFFSET %0d after reset", k));
      reg_expect(addr_coef(k, 1), 32'h8000, $sformatf("GAIN %0d after reset", k));
      reg_expect(addr_coef(k, 2), 32'h0, $sformatf("DELAY %0d after reset", k));
      for (int e = 0; e < 3; e++) reg_expect(addr_estimate(k, e), 32'h0, $sformatf("ESTIMATE %0d,%0d after reset", k, e));
    end
    check_sums(4'hF, "after reset");

    // read-back of every core register
    rw_addr.push_back(AddrTheta0);    rw_mask.push_back(32'hFFFF_FFFF);
    rw_addr.push_back(AddrOmega);     rw_mask.push_back(32'hFFFF_FFFF);
    rw_addr.push_back(AddrIrqEnable); rw_mask.push_back(32'h0000_0070);
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 3; e++) begin
        rw_addr.push_back(addr_coef(k, e));     rw_mask.push_back(32'h0000_FFFF);
        rw_addr.push_back(addr_estimate(k, e)); rw_mask.push_back(32'h0000_FFFF);
      end
    foreach (rw_addr[i]) begin
      data = $urandom;
      rw_value.push_back(data & rw_mask[i]);
      reg_write(rw_addr[i], data);
    end
    reg_write(AddrCoreStatus, 32'hFFFF_FFFF);
    foreach (rw_addr[i]) reg_expect(rw_addr[i], rw_value[i], "read-back");
    reg_expect(AddrCoreStatus, 32'h0, "CORE_STATUS after writing ones");

    // tables
    for (int i = 0; i < 256; i++) begin
      sine_model[i]   = 16'($urandom);
      cosine_model[i] = 16'($urandom);
    end
    for (int i = 0; i < 256; i++) reg_write(16'h0400 + 16'(i), {16'($urandom), sine_model[i]});
    for (int i = 0; i < 256; i++) reg_write(16'h0500 + 16'(i), {16'($urandom), cosine_model[i]});
    for (int i = 0; i < 256; i++) reg_expect(16'h0400 + 16'(i), {16'h0, sine_model[i]}, $sformatf("SINE %0d", i));
    for (int i = 0; i < 256; i++) reg_expect(16'h0500 + 16'(i), {16'h0, cosine_model[i]}, $sformatf("COSINE %0d", i));

    // unmapped core addresses, then nothing else may have changed
    unmapped = '{16'h0106, 16'h0107, 16'h010F, 16'h0113, 16'h0117, 16'h011B, 16'h011F, 16'h0123, 16'h0127,
                 16'h012B, 16'h012F, 16'h0130, 16'h01FF, 16'h021C, 16'h021F, 16'h023D, 16'h027E, 16'h0280,
                 16'h03FF, 16'h0600, 16'h0FFF, 16'h2000, 16'h2100, 16'h4400, 16'h8104, 16'hFFFF};
    foreach (unmapped[i]) reg_write(unmapped[i], $urandom & 32'hFFFF_FFF0);
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, "unmapped core address");
    foreach (rw_addr[i]) reg_expect(rw_addr[i], rw_value[i], "read-back after unmapped writes");
    reg_expect(AddrCoreStatus, 32'h0, "CORE_STATUS after unmapped writes");
    foreach (unmapped[i]) begin
      reg_expect(16'h0400 + 16'(unmapped[i][7:0]), {16'h0, sine_model[unmapped[i][7:0]]}, "SINE after unmapped writes");
      reg_expect(16'h0500 + 16'(unmapped[i][7:0]), {16'h0, cosine_model[unmapped[i][7:0]]},
                 "COSINE after unmapped writes");
    end

    // fit model takes the values written above
    theta0_model = rw_value[0];
    omega_model  = rw_value[1];
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 3; e++) estimate_model[k][e] = rw_value[4 + 6 * k + 2 * e][15:0];
    reg_write(AddrIrqEnable, 32'h0);

    // capture, busy flag, record read-back
    reg_write(AddrCommand, CmdCapture, 1'b1);
    reg_expect(AddrCoreStatus, CaptureBusy, "CORE_STATUS during a capture");
    wait_core_flag(CaptureDone, "CAPTURE_DONE");
    reg_expect(AddrCoreStatus, CaptureDone, "CORE_STATUS after a capture");
    locate_record(start);
    if (start < 0) return;
    check_timestamp(start);
    if (capture_timestamp == 0) fail("TIMESTAMP still zero after a capture");
    words = '{0, 1, 2, 255, 256, 511, 512, 513, 767, 1021, 1022, 1023, 0, 0, 0, 0};
    for (int i = 12; i < 16; i++) words[i] = $urandom_range(1023);
    for (int k = 0; k < 4; k++)
      foreach (words[i]) check_record(k, words[i], "after a capture");

    // sweep of lane 0
    reg_write(AddrCommand, sweep_command(4'h1), 1'b1);
    reg_expect(AddrCoreStatus, CaptureDone | SweepBusy, "CORE_STATUS during a sweep");
    wait_core_flag(SweepDone, "SWEEP_DONE");
    model_sweep(4'h1);
    check_sums(4'hF, "after a sweep of lane 0");

    // interrupt
    reg_write(AddrCommand, 32'h0);
    reg_expect(AddrCoreStatus, CaptureDone | SweepDone | CommandError, "CORE_STATUS with three flags");
    expect_irq(1'b0, "with IRQ_ENABLE clear");
    for (int i = 0; i < 3; i++) begin
      reg_write(AddrIrqEnable, 32'h10 << i);
      expect_irq(1'b1, $sformatf("with IRQ_ENABLE 0x%02h and every flag set", 32'h10 << i));
    end
    reg_write(AddrIrqEnable, 32'h70);
    expect_irq(1'b1, "with IRQ_ENABLE 0x70");

    cfg_reset_pulse(150.0);
    if (reg_irq) fail("reg_irq high right after a configuration reset");
    reg_expect(AddrControl, 32'h0, "CONTROL after a configuration reset");
    expect_irq(1'b1, "after a configuration reset, with the core flags kept");

    // write 1 to clear
    reg_write(AddrCoreStatus, 32'h0);
    reg_expect(AddrCoreStatus, 32'h70, "CORE_STATUS after writing zero");
    reg_write(AddrCoreStatus, 32'h0F);
    reg_expect(AddrCoreStatus, 32'h70, "CORE_STATUS after writing the busy bits");
    reg_write(AddrCoreStatus, CaptureDone);
    reg_expect(AddrCoreStatus, 32'h60, "CORE_STATUS after clearing CAPTURE_DONE");
    reg_write(AddrIrqEnable, CaptureDone);
    expect_irq(1'b0, "with only CAPTURE_DONE enabled and clear");
    reg_write(AddrIrqEnable, SweepDone);
    expect_irq(1'b1, "with SWEEP_DONE enabled and set");
    reg_write(AddrCoreStatus, SweepDone);
    reg_expect(AddrCoreStatus, 32'h40, "CORE_STATUS after clearing SWEEP_DONE");
    expect_irq(1'b0, "after clearing SWEEP_DONE");
    reg_write(AddrIrqEnable, CommandError);
    expect_irq(1'b1, "with COMMAND_ERROR enabled and set");
    reg_write(AddrCoreStatus, CommandError);
    reg_expect(AddrCoreStatus, 32'h0, "CORE_STATUS after clearing COMMAND_ERROR");
    expect_irq(1'b0, "after clearing COMMAND_ERROR");

    // refused commands change nothing else
    reg_read(AddrTimestamp, stamp);
    foreach (refused[i]) begin
      reg_write(AddrCommand, refused[i]);
      reg_expect(AddrCoreStatus, CommandError, $sformatf("CORE_STATUS after COMMAND 0x%03h", refused[i]));
      reg_write(AddrCoreStatus, CommandError);
    end
    reg_expect(AddrCommand, 32'h0, "COMMAND");
    reg_expect(AddrTimestamp, stamp, "TIMESTAMP after refused commands");
    check_sums(4'hF, "after refused commands");
    expect_irq(1'b0, "after refused commands were cleared");

    // a second capture moves TIMESTAMP by the words between them
    wait_stream($urandom_range(100, 400));
    run_capture(start);
    check_record(2, 700, "after a second capture");
  endtask

  // ===========================================================================
  // sums
  // ===========================================================================

  task automatic run_sums();
    int start;

    run_limit_ns = 3.0e6;
    power_up();

    // every phase reads index 0 of quadrant 0, so c = s = c2 = s2 = -32768
    for (int i = 0; i < 256; i++) begin
      sine_model[i]   = 16'h8000;
      cosine_model[i] = 16'h8000;
    end
    theta0_model = 32'h0;
    omega_model  = 32'h0;

    // lane 0: r = -131071, lane 1: r = +131054, lane 2: |q| = 65535
    estimate_model[0] = '{16'h8000, 16'h8000, 16'h7FFF};
    estimate_model[1] = '{16'h7FFF, 16'h7FFF, 16'h8000};
    estimate_model[2] = '{16'h8000, 16'h7FFF, 16'h0000};
    estimate_model[3] = '{16'($urandom), 16'($urandom), 16'($urandom)};
    write_tables();
    write_fit_parameters();

    stream_mode   = ModeRandom;
    ovr_percent   = 25;
    lane_fixed    = 4'b0011;
    lane_value[0] = {1'b0, 12'h800};
    lane_value[1] = {1'b0, 12'h7FF};
    reg_write(AddrCommand, CmdClearSums);
    model_clear_sums();

    for (int round = 0; round < 16; round++) begin
      ovr_percent = (round == 15) ? 100 : 25;
      run_capture(start);
      if (start < 0) return;
      // lanes 2 and 3 only in the first and last rounds, to keep the run short
      run_sweep((round == 0 || round == 15) ? 4'hF : 4'h3);
      if (round == 0) check_sums(4'hF, "after one sweep");
    end
    check_sums(4'hF, "after 16 sweeps");

    if (sum_model[0][10] != 40'hFF_0000_8000 || sum_model[1][10] != 40'h00_FFF7_0000)
      fail($sformatf("R sums of lanes 0 and 1 not at their bounds (%010h %010h)", sum_model[0][10], sum_model[1][10]));
  endtask

  // ===========================================================================
  // reset_core
  // ===========================================================================

  task automatic run_reset_core();
    int          start;
    int          index [16];
    logic [31:0] theta;
    real         released;
    int          stop_index;

    run_limit_ns = 500000.0;
    power_up();
    stream_mode = ModeRandom;
    ovr_percent = 5;

    for (int i = 0; i < 16; i++) begin
      index[i] = $urandom_range(255);
      sine_model[index[i]]   = 16'($urandom);
      cosine_model[index[i]] = 16'($urandom);
      reg_write(16'h0400 + 16'(index[i]), {16'h0, sine_model[index[i]]});
      reg_write(16'h0500 + 16'(index[i]), {16'h0, cosine_model[index[i]]});
    end
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    enable_correction(1'b0);
    run_capture(start);
    if (start < 0) return;

    reg_write(AddrTheta0, $urandom);
    reg_write(AddrOmega, $urandom);
    reg_write(AddrIrqEnable, 32'h70);
    reg_write(addr_estimate(2, 2), 32'h1234);
    reg_write(AddrCommand, sweep_command(4'hF));
    wait_stream(1500);

    // core reset alone with a write waiting on it
    theta = $urandom | 32'h1;
    fork
      begin
        #3;
        core_reset_pulse(150.0);
        released = $realtime;
      end
      begin
        #4;
        host_idle(1);
        reg_write(AddrTheta0, theta);
      end
    join
    if (host_last_acked && host_ack_time < released) fail("write issued during a core reset acknowledged before the reset ended");
    reg_expect(AddrTheta0, theta, "THETA0 written during the core reset");
    reg_expect(AddrControl, 32'h1, "CONTROL after a core reset");
    reg_expect(AddrCoreStatus, 32'h0, "CORE_STATUS after a core reset in a sweep");
    reg_expect(AddrOmega, 32'h0, "OMEGA after a core reset");
    reg_expect(AddrIrqEnable, 32'h0, "IRQ_ENABLE after a core reset");
    reg_expect(AddrTimestamp, 32'h0, "TIMESTAMP after a core reset");
    reg_expect(addr_estimate(2, 2), 32'h0, "ESTIMATE_C 2 after a core reset");
    for (int k = 0; k < 4; k++) begin
      reg_expect(addr_coef(k, 0), 32'h0, "OFFSET after a core reset");
      reg_expect(addr_coef(k, 1), 32'h8000, "GAIN after a core reset");
      reg_expect(addr_coef(k, 2), 32'h0, "DELAY after a core reset");
    end
    check_sums(4'hF, "after a core reset in a sweep");
    for (int i = 0; i < 16; i++) begin
      reg_expect(16'h0400 + 16'(index[i]), {16'h0, sine_model[index[i]]}, "SINE after a core reset");
      reg_expect(16'h0500 + 16'(index[i]), {16'h0, cosine_model[index[i]]}, "COSINE after a core reset");
    end
    for (int k = 0; k < 4; k++) begin
      check_record(k, 0, "after a core reset");
      check_record(k, 1023, "after a core reset");
    end
    resume_correction();
    wait_checked(100);
    reg_expect(AddrCoreStatus, 32'h0, "CORE_STATUS long after the abandoned sweep");

    // access in the first cycle after a core reset
    host_edge();
    rst_core_n = 1'b0;
    host_idle(4);
    reg_expect(AddrStatus, 32'h0, "STATUS during a core reset");
    host_edge();
    rst_core_n = 1'b1;
    host_time = $realtime;
    reg_expect(addr_coef(2, 1), 32'h8000, "GAIN 2 read in the first cycle after a core reset");
    resume_correction();

    // core reset in the first half of a capture, on both write phases
    for (int phase = 0; phase < 2; phase++) begin
      record_before = record_model;
      host_grid();
      reg_write(AddrCommand, CmdCapture);
      wait_stream(600 + phase);
      #2;
      stop_index = stream_index;
      core_reset_pulse(150.0);
      reg_expect(AddrCoreStatus, 32'h0, "CORE_STATUS after a core reset in a capture");
      reg_expect(AddrTimestamp, 32'h0, "TIMESTAMP after a core reset in a capture");
      locate_record(start);
      if (start < 0) return;
      check_cut_record((stop_index - start) / 2);
      resume_correction();
    end

    // core reset alone at rate B with the correction enabled
    disable_correction();
    switch_rate(1'b1);
    write_coefficients(random_coefficients());
    apply_coefficients();
    enable_correction(1'b1);
    wait_checked(100);
    wait_stream(7);
    #3;
    core_reset_pulse(150.0);
    wait_status(CorrectActive | RateActive, CorrectActive | RateActive, "rate B and CORRECT_ACTIVE after a core reset");
    wait_checked(100);
    require_valid();
    wait_checked(100);
    reg_expect(AddrControl, 32'h3, "CONTROL after a core reset at rate B");
  endtask

  // ===========================================================================
  // reset_cfg
  // ===========================================================================

  task automatic run_reset_cfg();
    int          length;
    bit          acked;
    real         reset_at;
    real         ack_time;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;

    run_limit_ns = 600000.0;
    power_up();
    stream_mode = ModeRandom;
    ovr_percent = 5;
    switch_rate(1'b1);
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    enable_correction(1'b1);
    wait_checked(150);

    // configuration reset alone in mid-traffic at rate B
    @(stream_tick);
    #2;
    fork
      cfg_reset_pulse(150.0);
      begin
        host_edge();
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = AddrId;
        repeat (4) host_edge();
        reg_req  = 1'b0;
      end
    join
    if (rst_cfg_n !== 1'b1) fail("bench: reset still asserted");
    host_time = $realtime;
    reg_expect(AddrId, IdValue, "ID read right after a configuration reset");
    reg_expect(AddrControl, 32'h0, "CONTROL after a configuration reset");
    settle_rate_a("rate A after a configuration reset");
    if (last_valid_word < cut_index)
      fail($sformatf("last valid word %0d, but words up to %0d were taken with the correction active", last_valid_word,
                     cut_index));

    // configuration reset in each cycle of a core-domain write
    reg_write(AddrTheta0, 32'h0);
    length = host_wait_cycles;
    note($sformatf("core-domain write takes %0d clk_cfg cycles", length));
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      cut_write(AddrCommand, CmdCapture, cycle, 1, 110.0, acked, reset_at, ack_time);
      reg_read(AddrCoreStatus, data);
      if (data & CommandError) fail($sformatf("COMMAND_ERROR after a CAPTURE cut in cycle %0d", cycle));
      if (acked && !(data & (CaptureBusy | CaptureDone)))
        fail($sformatf("acknowledged CAPTURE cut in cycle %0d did not run", cycle));

      old_value = $urandom;
      new_value = ~old_value;
      reg_write(AddrTheta0, old_value);
      cut_write(AddrTheta0, new_value, cycle, 1, 110.0, acked, reset_at, ack_time);
      reg_read(AddrTheta0, data);
      if (data != old_value && data != new_value)
        fail($sformatf("THETA0 %08h after a write cut in cycle %0d, neither %08h nor %08h", data, cycle, old_value,
                       new_value));
      if (acked && data != new_value) fail($sformatf("acknowledged THETA0 write cut in cycle %0d was lost", cycle));

      wait_stream(2100);
      reg_read(AddrCoreStatus, data);
      if (data != status_flags && data != (CaptureDone | status_flags))
        fail($sformatf("CORE_STATUS 0x%03h after a CAPTURE cut in cycle %0d, a duplicate or a stuck capture", data,
                       cycle));
      reg_write(AddrCoreStatus, CaptureDone);
    end

    // back to normal traffic
    enable_correction(1'b0);
    wait_checked(100);
  endtask

  // ===========================================================================
  // reset_min
  // ===========================================================================

  task automatic run_reset_min();
    bit          rate_b;
    bit          enabled;
    int          length;
    bit          acked;
    real         reset_at;
    real         ack_time;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;

    run_limit_ns = 600000.0;
    power_up();
    stream_mode = ModeRandom;
    ovr_percent = 5;

    // random start state
    sine_model[7] = 16'($urandom);
    reg_write(16'h0407, {16'h0, sine_model[7]});
    rate_b  = 1'($urandom_range(1));
    enabled = 1'($urandom_range(1));
    if (rate_b) switch_rate(1'b1);
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    if (enabled) enable_correction(rate_b);
    random_activity(20 + $urandom_range(30));
    note($sformatf("start state rate %0s, correction %0s", rate_b ? "B" : "A", enabled ? "on" : "off"));

    // core reset alone at its minimum length
    #($urandom_range(0, 40));
    core_reset_pulse(100.0);
    reg_expect(AddrControl, {30'b0, rate_b, enabled}, "CONTROL after a minimum core reset");
    reg_expect(AddrTheta0, 32'h0, "THETA0 after a minimum core reset");
    reg_expect(addr_coef(1, 1), 32'h8000, "GAIN 1 after a minimum core reset");
    reg_expect(AddrIrqEnable, 32'h0, "IRQ_ENABLE after a minimum core reset");
    if (enabled) resume_correction();
    random_activity(10);

    // configuration reset alone at its minimum length
    theta0_model = $urandom;
    reg_write(AddrTheta0, theta0_model);
    reg_write(AddrIrqEnable, 32'h20);
    #($urandom_range(0, 40));
    cfg_reset_pulse(100.0);
    reg_expect(AddrControl, 32'h0, "CONTROL after a minimum configuration reset");
    reg_expect(AddrTheta0, theta0_model, "THETA0 after a minimum configuration reset");
    reg_expect(AddrIrqEnable, 32'h20, "IRQ_ENABLE after a minimum configuration reset");
    settle_rate_a("rate A after a minimum configuration reset");
    if (enabled && last_valid_word < cut_index) fail("words in flight lost at a minimum configuration reset");

    // both together at their minimum length
    set_control(1'b1, 1'b0);
    wait_status(CorrectActive, CorrectActive, "CORRECT_ACTIVE");
    #($urandom_range(0, 40));
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    host_time  = -1.0;
    wait_status(CoreReady, CoreReady, "CORE_READY after both resets");
    reg_expect(AddrControl, 32'h0, "CONTROL after both resets");
    reg_expect(AddrTheta0, 32'h0, "THETA0 after both resets");
    reg_expect(AddrIrqEnable, 32'h0, "IRQ_ENABLE after both resets");
    reg_expect(addr_coef(2, 1), 32'h8000, "GAIN 2 after both resets");
    reg_expect(16'h0400 + 16'd7, {16'h0, sine_model[7]}, "SINE 7 after both resets");

    // resets in each cycle of a core-domain write
    reg_write(AddrTheta0, 32'h0);
    length = host_wait_cycles;
    for (int kind = 0; kind < 3; kind++)
      for (int cycle = 0; cycle <= length + 1; cycle++) begin
        old_value = $urandom | 32'h1;
        new_value = ~old_value | 32'h1;
        reg_write(AddrTheta0, old_value);
        cut_write(AddrTheta0, new_value, cycle, kind, 100.0, acked, reset_at, ack_time);
        reg_expect(AddrId, IdValue, "ID after a reset in a transfer");
        reg_read(AddrTheta0, data);
        case (kind)
          0: begin
            if (!acked) fail($sformatf("write with a core reset in cycle %0d never acknowledged", cycle));
            // A write acknowledged while the reset is still asserted was made
            // before the core flops cleared, and the reset then clears it.
            else if (ack_time > reset_at + 100.0 && data != new_value)
              fail($sformatf("THETA0 %08h after a core reset in cycle %0d, write acknowledged after it lost",
                             data, cycle));
            else if (ack_time < reset_at + 100.0 && data != 32'h0)
              fail($sformatf("THETA0 %08h after a core reset in cycle %0d, not cleared", data, cycle));
          end
          1: begin
            if (data != old_value && data != new_value)
              fail($sformatf("THETA0 %08h after a configuration reset in cycle %0d of a write", data, cycle));
            if (acked && data != new_value)
              fail($sformatf("acknowledged write lost at a configuration reset in cycle %0d", cycle));
          end
          default:
            if (data != 32'h0) fail($sformatf("THETA0 %08h after both resets in cycle %0d of a write", data, cycle));
        endcase
        reg_expect(AddrControl, 32'h0, "CONTROL after a reset in a transfer");
      end

    enable_correction(1'b0);
    wait_checked(100);
  endtask

  // ===========================================================================
  // rate_switch
  // ===========================================================================

  task automatic run_rate_switch();
    int          start;
    int          switched;
    int          cycles;
    logic [31:0] data;

    run_limit_ns = 500000.0;
    power_up();
    stream_mode = ModeRandom;
    ovr_percent = 5;
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    enable_correction(1'b0);
    wait_checked(100);

    // idle switches each way
    for (int turn = 0; turn < 4; turn++) begin
      bit to_b = (turn % 2 == 0);
      disable_correction();
      release_valid();
      first_valid_at = -1;
      stream_on_b    = to_b;
      timeline++;
      set_control(1'b0, to_b, 1'b1);
      switched = host_ack_index;
      reg_expect(addr_coef(0, 1), {16'h0, shadow[0].gain}, "GAIN 0 read across a rate switch");
      set_control(1'b1, to_b);
      for (int i = 0; i < 400 && first_valid_at < 0; i++) @(stream_tick);
      if (first_valid_at < 0) begin
        fail($sformatf("no valid output after the switch to rate %0s", to_b ? "B" : "A"));
        continue;
      end
      cycles = first_valid_at + 1 - switched;
      note($sformatf("switch to rate %0s: first corrected word %0d cycles after the request", to_b ? "B" : "A",
                     cycles));
      if (cycles > 64) fail($sformatf("correct output %0d cycles after the switch to rate %0s, more than 64", cycles,
                                       to_b ? "B" : "A"));
      wait_checked(100);
      require_valid();
    end

    // CAPTURE while RATE_PENDING: valid words still drain at rate A
    release_valid();
    pause_until = Never;
    set_control(1'b1, 1'b1, 1'b1);
    reg_write(AddrCommand, CmdCapture);
    reg_expect(AddrCoreStatus, CommandError, "CORE_STATUS after a CAPTURE while RATE_PENDING");
    reg_write(AddrCoreStatus, CommandError);
    set_control(1'b0, 1'b1);
    wait_status(RatePending | RateActive | CoreReady, RateActive | CoreReady, "rate B");
    stream_on_b = 1'b1;
    timeline++;
    wait_stream(40);
    pause_until = -1;
    enable_correction(1'b1);
    wait_checked(100);

    // rate change requested during a capture
    disable_correction();
    ovr_percent = 10;
    reg_write(AddrCommand, CmdCapture, 1'b1);
    set_control(1'b0, 1'b0);
    host_idle(4);
    reg_read(AddrStatus, data);
    if (data[3:0] != (RatePending | RateActive | CoreReady))
      fail($sformatf("STATUS 0x%0h during a capture with rate A requested, expected 0xB", data[3:0]));
    reg_expect(AddrCoreStatus, CaptureBusy, "CORE_STATUS during the capture");
    wait_core_flag(CaptureDone, "CAPTURE_DONE");
    reg_write(AddrCoreStatus, CaptureDone);
    settle_rate_a("rate A after the capture");
    locate_record(start);
    if (start < 0) return;
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 1024; w += 16) check_record(k, w, "of a capture with a rate change waiting");
      check_record(k, 1023, "of a capture with a rate change waiting");
    end

    enable_correction(1'b0);
    wait_checked(100);
  endtask

  // ===========================================================================
  // collisions
  // ===========================================================================

  task automatic sweep_with(int lane, int kind);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] value;
    int          index;
    string       what;

    reg_write(AddrCommand, sweep_command(4'(1 << lane)), 1'b1);
    index = $urandom_range(255);
    value = $urandom;
    case (kind)
      0: begin
        reg_write(AddrCommand, CmdCapture, 1'b1);
        reg_write(AddrCommand, sweep_command(4'hF), 1'b1);
        reg_write(AddrCommand, CmdClearSums, 1'b1);
        reg_write(AddrTheta0, value, 1'b1);
        what = "THETA0 write";
      end
      1: begin
        reg_write(AddrOmega, value, 1'b1);
        what = "OMEGA write";
      end
      2: begin
        reg_write(addr_estimate(lane, 1), value, 1'b1);
        what = "ESTIMATE_B write";
      end
      3: begin
        reg_write(16'h0400 + 16'(index), value, 1'b1);
        what = "SINE write";
      end
      4: begin
        reg_read(16'h0500 + 16'(index), data, 1'b1);
        what = "COSINE read";
      end
      5: begin
        reg_read(addr_sum(lane, 10, 0), data, 1'b1);
        what = "SUM read";
      end
      default: begin
        index = $urandom_range(1023);
        reg_read(addr_record(lane, index), data, 1'b1);
        what = "RECORD read";
      end
    endcase

    expected = SweepDone | (kind == 0 ? CommandError : 32'h0);
    reg_expect(AddrCoreStatus, expected, $sformatf("CORE_STATUS right after a %0s in a sweep", what));
    reg_write(AddrCoreStatus, expected);
    model_sweep(4'(1 << lane));

    case (kind)
      0: theta0_model = value;
      1: omega_model = value;
      2: estimate_model[lane][1] = value[15:0];
      3: sine_model[index] = value[15:0];
      4: if (data != {16'h0, cosine_model[index]}) fail($sformatf("COSINE %0d read in a sweep gave %08h", index, data));
      5: if (data != sum_model[lane][10][31:0]) fail($sformatf("SUM %0d,10 read in a sweep gave %08h, final %08h", lane,
                                                              data, sum_model[lane][10][31:0]));
      default: if (data != record_word(lane, index))
        fail($sformatf("RECORD %0d,%0d read in a sweep gave %08h", lane, index, data));
    endcase
  endtask

  task automatic run_collisions();
    int          start;
    int          grid;
    logic [31:0] data;
    logic [31:0] status;
    bit          flag [6];
    int          falls;
    logic [31:0] value;
    bit          acked;
    real         reset_at;
    real         ack_time;

    run_limit_ns = 1.2e6;
    power_up();
    stream_mode = ModeRandom;
    ovr_percent = 5;
    random_fit_model();
    write_tables();
    write_fit_parameters();
    reg_write(AddrCommand, CmdClearSums);
    model_clear_sums();
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    enable_correction(1'b0);

    // a running capture refuses CAPTURE and SWEEP and holds record reads
    reg_write(AddrCommand, CmdCapture, 1'b1);
    reg_write(AddrCommand, CmdCapture, 1'b1);
    reg_write(AddrCommand, sweep_command(4'h1), 1'b1);
    reg_read(addr_record(1, 5), data, 1'b1);
    reg_expect(AddrCoreStatus, CaptureDone | CommandError, "CORE_STATUS after a record read in a capture");
    reg_write(AddrCoreStatus, CaptureDone | CommandError);
    locate_record(start);
    if (start < 0) return;
    check_timestamp(start);
    if (data != record_word(1, 5)) fail($sformatf("RECORD 1,5 read in a capture gave %08h", data));
    check_record(3, 1023, "after refused commands in a capture");

    // a running sweep refuses or holds every other request
    sweep_with(0, 1);
    sweep_with(1, 0);
    sweep_with(2, 2);
    sweep_with(3, 3);
    sweep_with(0, 4);
    sweep_with(1, 5);
    sweep_with(2, 6);
    check_sums(4'hF, "after the sweeps with waiting requests");

    // configuration reset with a THETA0 write waiting on a sweep
    // The write has reached clk_core, so it is made once the sweep ends,
    // without reg_ack, and the next request waits until then.
    disable_correction();
    release_valid();
    value = $urandom;
    reg_write(AddrCommand, sweep_command(4'h4));
    cut_write(AddrTheta0, value, 20, 1, 150.0, acked, reset_at, ack_time);
    if (acked) fail("THETA0 write waiting on a sweep acknowledged across a configuration reset");
    reg_expect(AddrTheta0, value, "THETA0 after a configuration reset cut its write waiting on a sweep");
    model_sweep(4'h4);
    theta0_model = value;
    reg_expect(AddrCoreStatus, SweepDone, "CORE_STATUS after the sweep with a cut THETA0 write");
    reg_write(AddrCoreStatus, SweepDone);
    enable_correction(1'b0);

    // APPLY and coefficient writes while APPLY_BUSY
    write_coefficients(random_coefficients());
    apply_coefficients(1'b1);
    apply_coefficients();
    reg_expect(AddrCoreStatus, 32'h0, "CORE_STATUS after APPLY while APPLY_BUSY");
    wait_checked(60);
    write_coefficients(random_coefficients());
    apply_coefficients(1'b1);
    reg_write(addr_coef(3, 2), $urandom, 1'b1);
    reg_write(addr_coef(0, 0), $urandom);
    wait_checked(60);
    apply_coefficients();
    wait_checked(60);
    if (applies_checked < 3) fail($sformatf("%0d of 3 APPLY switch-overs checked on valid words", applies_checked));

    // W1C of CAPTURE_DONE swept across the capture end, as near as the port allows
    for (int step = 0; step < 6; step++) begin
      host_grid();
      grid = count_cfg;
      reg_write(AddrCommand, CmdCapture);
      while (count_cfg < grid + 653 + step) host_edge();
      host_time = $realtime;
      reg_write(AddrCoreStatus, CaptureDone);
      status = CaptureBusy;
      for (int i = 0; i < 400 && (status & CaptureBusy) != '0; i++) reg_read(AddrCoreStatus, status);
      if (status & CaptureBusy) fail("capture never ended in the W1C sweep");
      flag[step] = status[4];
      if (status & CommandError) fail("COMMAND_ERROR in the W1C sweep");
      reg_write(AddrCoreStatus, CaptureDone);
    end
    falls = 0;
    for (int step = 1; step < 6; step++) if (flag[step] != flag[step - 1]) falls++;
    note($sformatf("CAPTURE_DONE after W1C at 653..658 clk_cfg cycles: %0b%0b%0b%0b%0b%0b", flag[0], flag[1], flag[2],
                   flag[3], flag[4], flag[5]));
    if (!flag[0] || flag[5] || falls != 1) fail("CAPTURE_DONE does not fall once across the W1C sweep");
  endtask

  // ===========================================================================
  // shift
  // ===========================================================================

  // joint reset released in shift
  task automatic release_in_shift();
    #100;
    test_mode = 1'b1;
    #50;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #50;
    run_test     = 1'b1;
    host_on_test = 1'b1;
    host_time    = -1.0;
  endtask

  // back to a functional mode
  task automatic leave_shift();
    host_on_test = 1'b0;
    rst_core_n   = 1'b0;
    rst_cfg_n    = 1'b0;
    #100;
    run_test = 1'b0;
    #100;
    test_mode = 1'b0;
    #150;
    rst_cfg_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    host_time  = -1.0;
    wait_status(CoreReady, CoreReady, "CORE_READY after a reset released in shift");
  endtask

  task automatic run_shift();
    int          start;
    logic [31:0] data;
    bit          acked;

    // On a netlist the shift loads random words into every register, and
    // capture on clk_test then runs from them. A sweep that they start holds
    // the THETA0 write below until it ends (interface, section 5), which
    // took 246 us on the routed netlist, so the limit allows a whole sweep.
    run_limit_ns = 1000000.0;
    power_up();
    stream_mode = ModeRandom;
    ovr_percent = 5;
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    enable_correction(1'b0);
    wait_checked(50);
    disable_correction();
    release_valid();

    // enter shift with the sample and configuration clocks stopped
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #150;
    run_a   = 1'b0;
    run_b   = 1'b0;
    run_cfg = 1'b0;
    #50;
    run_test = 1'b1;
    #100;
    test_mode = 1'b1;
    #100;
    scan_en    = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (64) begin
      @(negedge clk_test);
      scan_in = 8'($urandom);
    end

    // both trees on clk_test, seen through the register port
    // Shifting overwrites every flop in silicon, so only a value written
    // here is expected back, not a reset value.
    @(negedge clk_test);
    scan_en      = 1'b0;
    host_on_test = 1'b1;
    host_time    = -1.0;
    reg_expect(AddrId, IdValue, "ID in test mode on clk_test");
    reg_write(AddrTheta0, 32'h1234_5678);
    reg_expect(AddrTheta0, 32'h1234_5678, "THETA0 written in test mode on clk_test");
    host_on_test = 1'b0;
    host_time    = -1.0;
    @(negedge clk_test);
    scan_en = 1'b1;
    repeat (16) begin
      @(negedge clk_test);
      scan_in = 8'($urandom);
    end

    // leave shift with clk_test stopped
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #100;
    run_test = 1'b0;
    #100;
    scan_en = 1'b0;
    scan_in = '0;
    run_a   = 1'b1;
    run_cfg = 1'b1;
    #100;
    test_mode = 1'b0;
    #50;
    run_b = 1'b1;
    #150;
    rst_cfg_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    host_time  = -1.0;

    wait_status(CoreReady, CoreReady, "CORE_READY after shift");
    reg_expect(AddrId, IdValue, "ID after shift");
    reg_expect(AddrControl, 32'h0, "CONTROL after shift");
    reg_expect(addr_coef(0, 1), 32'h8000, "GAIN 0 after shift");
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    enable_correction(1'b0);
    wait_checked(100);

    // The sweeps below read this record. An overrange word adds nothing, so a
    // reset point on its sample would stop clk_core with no bank add decoded.
    // The record is therefore taken without overrange words.
    ovr_percent = 0;
    run_capture(start);
    if (start >= 0) check_record(1, 321, "after shift");

    // joint reset in each 4 ns step of a CAPTURE write, released in shift
    // The resets are released before clk_test starts, so no clock edge
    // reaches the core flops while they are held. Whether or not the write
    // was made, the core reset leaves no capture behind.
    disable_correction();
    release_valid();

    // joint reset in a sweep, released in shift
    // Three reset points one cycle apart cut each add cycle of a sample, and
    // the sums of lane 0 must read zero after every one. No clock edge reaches
    // the core flops in the reset, so an add decoded before clk_core stopped
    // must not reach the banks at the first clk_test edge.
    for (int step = 0; step < 3; step++) begin
      host_grid();
      reg_write(AddrCommand, sweep_command(4'hF));
      #(424.0 + 8.0 * step);
      rst_core_n = 1'b0;
      #50;
      rst_cfg_n = 1'b0;
      release_in_shift();
      reg_expect(AddrCoreStatus, 32'h0, $sformatf("CORE_STATUS in shift after a joint reset in a sweep, point %0d",
                                                 step));
      check_sums(4'h1, $sformatf("in shift after a joint reset in a sweep, point %0d", step));
      leave_shift();
    end

    for (int step = 0; step < 32; step++) begin
      host_grid();
      fork
        reg_access(1'b1, AddrCommand, CmdCapture, data, acked);
        begin
          #(4.0 * step + 0.3);
          rst_core_n = 1'b0;
          #50;
          rst_cfg_n = 1'b0;
        end
      join
      release_in_shift();
      reg_expect(AddrCoreStatus, 32'h0, $sformatf("CORE_STATUS in shift after a joint reset %0d ns into a CAPTURE write",
                                                 4 * step));
      reg_expect(AddrTimestamp, 32'h0, "TIMESTAMP in shift after a joint reset in a CAPTURE write");
      leave_shift();
    end
  endtask

  // ===========================================================================
  // overrange
  // ===========================================================================

  int grid_step   = 25;
  int grid_offset = 0;

  // The flag model must agree with the flags that the test expects.
  task automatic status_expect(logic [31:0] base, logic [3:0] flags, string what);
    reg_expect(AddrCoreStatus, base, what);
    if (status_flags[11:8] != flags)
      fail($sformatf("bench: overrange model gives %04b, the test %04b (%0s)", status_flags[11:8], flags, what));
  endtask

  task automatic pulse_overrange(logic [3:0] lanes);
    ovr_pulses[stream_index + 2] = lanes;
    wait_stream(16);
  endtask

  // Every core-domain access started at a grid point is made at the same
  // edge after it, and an APPLY made at edge E switches at word E + 1. The
  // switch-over word therefore places the grid on the stream without the
  // acknowledge timing that access_edge assumes, and the two must agree.
  task automatic calibrate_grid();
    int grid;
    int made;

    grid_step = stream_on_b ? 20 : 25;
    for (int attempt = 0; attempt < 3; attempt++) begin
      write_coefficients(random_coefficients());
      host_grid();
      grid = stream_index;
      apply_coefficients();
      made = access_edge(host_ack_time);
      wait (!apply_pending);
      if (apply_alive == 1) break;
    end
    if (apply_alive != 1) fail("APPLY switch-over word not unique in three attempts");
    if (switch_word != made + 1)
      fail($sformatf("APPLY made at edge %0d switched at word %0d", made, switch_word));
    grid_offset = switch_word - 1 - grid;
    note($sformatf("rate %0s: a grid-aligned write is made %0d edges after the grid point", stream_on_b ? "B" : "A",
                   grid_offset));
  endtask

  // Lane k gets an overrange word (round + k) % 4 - 1 words after word
  // E - 12, the last one that a read at edge E sees. Word E - 12 is on cor_*
  // from edge E - 2 and sets its flag at edge E - 1. A write 1 to clear at
  // edge E keeps offsets 1 and 2, set in its own cycle or later.
  task automatic flag_timing(bit clear);
    int         grid;
    int         made;
    int         target;
    int         offset;
    int         word;
    logic [3:0] flags;
    string      what;

    for (int round = 0; round < 4; round++) begin
      reg_write(AddrCoreStatus, 32'hF00);
      host_grid();
      grid   = stream_index;
      target = grid + grid_step + grid_offset;
      flags  = '0;
      for (int k = 0; k < 4; k++) begin
        offset = (round + k) % 4 - 1;
        word   = target - 12 + offset;
        ovr_pulses[word] = (ovr_pulses.exists(word) ? ovr_pulses[word] : 4'b0) | 4'(1 << k);
        flags[k] = clear ? (offset >= 1) : (offset <= 0);
      end

      host_grid();
      if (stream_index != grid + grid_step) fail($sformatf("grid points %0d edges apart", stream_index - grid));
      what = $sformatf("%0s at edge %0d, round %0d, rate %0s", clear ? "write 1 to clear" : "read", target, round,
                       stream_on_b ? "B" : "A");
      if (clear) reg_write(AddrCoreStatus, 32'hF00);
      else status_expect(32'h0, flags, {"CORE_STATUS ", what});
      made = access_edge(host_ack_time);
      if (made != target) fail($sformatf("%0s made at edge %0d", what, made));

      wait_stream(8);
      status_expect(32'h0, clear ? flags : 4'hF, {"CORE_STATUS after the ", what});
    end
  endtask

  task automatic run_overrange();
    int         start;
    logic [3:0] flags;
    int         order [4] = '{2, 0, 3, 1};

    // every check of registers first
    run_registers();
    run_limit_ns = $realtime + 500000.0;

    // clean stream, correction at rate A
    stream_mode = ModeRandom;
    ovr_percent = 0;
    lane_fixed  = '0;
    reg_write(AddrIrqEnable, 32'hFFFF_FFFF);
    reg_expect(AddrIrqEnable, 32'h70, "IRQ_ENABLE after writing ones");
    reg_write(AddrCoreStatus, 32'hFFFF_FFFF);
    write_coefficients(random_coefficients());
    apply_coefficients();
    wait_apply_idle();
    enable_correction(1'b0);
    wait_checked(100);
    status_expect(32'h0, 4'b0, "CORE_STATUS with no overrange word");
    expect_irq(1'b0, "with no status flag");

    // set and clear cycles at rate A
    calibrate_grid();
    flag_timing(1'b0);
    flag_timing(1'b1);

    // each lane alone
    foreach (order[i]) begin
      reg_write(AddrCoreStatus, 32'hF00);
      pulse_overrange(4'(1 << order[i]));
      status_expect(32'h0, 4'(1 << order[i]), $sformatf("CORE_STATUS after an overrange word in lane %0d", order[i]));
    end

    // held, and cleared one bit at a time
    reg_write(AddrCoreStatus, 32'hF00);
    pulse_overrange(4'hF);
    flags = 4'hF;
    wait_stream(2000);
    status_expect(32'h0, flags, "CORE_STATUS 2,000 words after one overrange word");
    expect_irq(1'b0, "with every overrange flag set");
    foreach (order[i]) begin
      reg_write(AddrCoreStatus, 32'h0);
      status_expect(32'h0, flags, "CORE_STATUS after writing zero");
      reg_write(AddrCoreStatus, 32'hFFFF_F0FF);
      status_expect(32'h0, flags, "CORE_STATUS after writing ones outside bits 11:8");
      reg_write(AddrCoreStatus, 32'h100 << order[i]);
      flags[order[i]] = 1'b0;
      status_expect(32'h0, flags, $sformatf("CORE_STATUS after clearing OVERRANGE %0d", order[i]));
    end

    // other CORE_STATUS bits and the interrupt
    pulse_overrange(4'hF);
    reg_write(AddrCommand, CmdCapture, 1'b1);
    status_expect(CaptureBusy, 4'hF, "CORE_STATUS during a capture with the flags set");
    wait_core_flag(CaptureDone, "CAPTURE_DONE");
    status_expect(CaptureDone, 4'hF, "CORE_STATUS after a capture with the flags set");
    expect_irq(1'b1, "with CAPTURE_DONE set");
    reg_write(AddrCoreStatus, 32'hF00);
    status_expect(CaptureDone, 4'h0, "CORE_STATUS after clearing the flags alone");
    locate_record(start);
    if (start >= 0) check_timestamp(start);
    pulse_overrange(4'b0100);
    reg_write(AddrCommand, 32'h0);
    status_expect(CaptureDone | CommandError, 4'b0100, "CORE_STATUS after a refused command");
    reg_write(AddrCoreStatus, CaptureDone | CommandError);
    status_expect(32'h0, 4'b0100, "CORE_STATUS after clearing CAPTURE_DONE and COMMAND_ERROR");
    expect_irq(1'b0, "with only OVERRANGE 2 set");
    run_sweep(4'h1);
    status_expect(32'h0, 4'b0100, "CORE_STATUS after a sweep");
    check_sums(4'h1, "after a sweep with an overrange flag set");

    // overrange words with cor_valid low
    disable_correction();
    release_valid();
    reg_write(AddrCoreStatus, 32'hF00);
    ovr_percent = 100;
    wait_stream(300);
    status_expect(32'h0, 4'h0, "CORE_STATUS after 300 overrange words with the correction disabled");
    run_capture(start);
    if (start >= 0) for (int k = 0; k < 4; k++) check_record(k, 100, "of overrange words");
    status_expect(32'h0, 4'h0, "CORE_STATUS after capturing overrange words with the correction disabled");
    enable_correction(1'b0);
    status_expect(32'h0, 4'hF, "CORE_STATUS with every word overrange");

    // core reset clears, configuration reset keeps
    ovr_percent = 0;
    wait_stream(20);
    core_reset_pulse(150.0);
    status_expect(32'h0, 4'h0, "CORE_STATUS after a core reset");
    resume_correction();
    status_expect(32'h0, 4'h0, "CORE_STATUS once the correction resumed after a core reset");
    pulse_overrange(4'b1001);
    status_expect(32'h0, 4'b1001, "CORE_STATUS after an overrange word following a core reset");
    cfg_reset_pulse(150.0);
    status_expect(32'h0, 4'b1001, "CORE_STATUS after a configuration reset");
    settle_rate_a("rate A after a configuration reset");

    // set and clear cycles at rate B
    switch_rate(1'b1);
    enable_correction(1'b1);
    calibrate_grid();
    flag_timing(1'b0);
    flag_timing(1'b1);
    reg_write(AddrCoreStatus, 32'hF00);
    pulse_overrange(4'b0110);
    reg_write(AddrCoreStatus, 32'h400);
    status_expect(32'h0, 4'b0010, "CORE_STATUS after clearing OVERRANGE 2 at rate B");
    disable_correction();
  endtask
