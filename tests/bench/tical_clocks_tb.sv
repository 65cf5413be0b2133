// =============================================================================
// tical_clocks_tb.sv
// Testbench of the rate register and correction enable
// =============================================================================

`timescale 1ns/1ps

module tical_clocks_tb;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic clk_smp_a          = 1'b0;
  logic clk_smp_b          = 1'b0;
  logic clk_cfg            = 1'b0;
  logic clk_test           = 1'b0;
  logic test_mode          = 1'b0;
  logic scan_enable        = 1'b0;
  logic rst_core_n         = 1'b1;
  logic rst_cfg_n          = 1'b1;
  logic rate_select_cfg    = 1'b0;
  logic correct_enable_cfg = 1'b0;
  logic rate_hold;
  logic clk_core;
  logic clk_conf;
  logic rst_core_sync_n;
  logic rst_conf_sync_n;
  logic rst_port_sync_n;
  logic rate_active;
  logic rate_pending;
  logic correct_enable;
  logic clock_ready;
  logic scan_exit_core;
  logic scan_exit_conf;

  tical_clocks dut (.*);

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string test_name    = "control_skew";
  int    errors       = 0;
  real   run_limit_ns = 1000000.0;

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

  // clk_smp_a at absolute times, as in the extra bench, so that a grade
  // period that is not a whole number of picoseconds does not drift
  initial begin
    longint half = 1;
    #0.5;
    forever begin
      #(5.043 + half * period_a / 2.0 - $realtime);
      clk_smp_a = !clk_smp_a;
      half++;
    end
  end

  initial begin
    #2.9;
    forever #(PeriodB / 2.0) clk_smp_b = !clk_smp_b;
  end

  initial begin
    #6.1;
    forever #12.5 clk_cfg = !clk_cfg;
  end

  // ---------------------------------------------------------------------------
  // Correction pipeline model
  // ---------------------------------------------------------------------------

  // The rate is held while the enable or any of the 11 valid flags of the
  // correction pipeline is set, as tical_correct's correct_busy holds it
  logic [10:0] valid_stages;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) valid_stages <= '0;
    else valid_stages <= {valid_stages[9:0], correct_enable};
  end

  assign rate_hold = correct_enable | (|valid_stages);

  // ---------------------------------------------------------------------------
  // Edge monitor
  // ---------------------------------------------------------------------------

  real rise_a = -1.0;
  real rise_b = -1.0;

  always @(posedge clk_smp_a) rise_a = $realtime;
  always @(posedge clk_smp_b) rise_b = $realtime;

  // Each rising edge of clk_core is named after the sample clock that rose
  // with it. An edge of the old rate's clock with correct_enable high after
  // the CONTROL change would take a valid word at the old rate.
  bit  watch      = 1'b0;
  bit  old_rate   = 1'b0;
  int  new_valid  = 0;
  int  core_edges = 0;

  always @(posedge clk_core) begin
    bit  enabled;
    real edge_time;
    bit  from_b;
    enabled   = correct_enable;
    edge_time = $realtime;
    #0.05;
    core_edges++;
    if (rise_a != edge_time && rise_b != edge_time) fail("clk_core edge without a sample clock edge");
    from_b = rise_b == edge_time;
    if (watch && enabled && from_b == old_rate)
      fail($sformatf("correct_enable high at %0s edge after the CONTROL change to rate %0s",
                     from_b ? "clk_smp_b" : "clk_smp_a", old_rate ? "A" : "B"));
    if (watch && enabled && from_b != old_rate) new_valid++;
  end

  // ---------------------------------------------------------------------------
  // Control changes
  // ---------------------------------------------------------------------------

  task automatic wait_core_edges(int count);
    int target = core_edges + count;
    real start = $realtime;
    while (core_edges < target) begin
      #1;
      if ($realtime - start > 2000.0) begin
        fail("clk_core stopped");
        return;
      end
    end
  endtask

  // Waits for a settled rate with the correction off
  task automatic wait_settled(bit rate_b, string what);
    real start = $realtime;
    int  steady = 0;
    while (steady < 4) begin
      wait_core_edges(1);
      if (rate_active == rate_b && !rate_pending && clock_ready && !rate_hold) steady++;
      else steady = 0;
      if ($realtime - start > 3000.0) begin
        fail($sformatf("rate %0s not settled %0s", rate_b ? "B" : "A", what));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // control_skew
  // ---------------------------------------------------------------------------

  // From CONTROL {0, r} to {1, not r}, with one bit reaching its synchronizer
  // skew ns after the other, enable first and rate first, skews of 1 to 5 ns
  // and 16 start phases across a clk_core period, so that the two bits fall on
  // either side of a clk_core edge. Back to {0, not r} with both bits at once
  // between trials, so the trials alternate between the rates.
  int phase_steps = 16;

  task automatic run_control_skew();
    string what;
    bit    rate_b = 1'b0;
    real   period;

    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #200;
    rst_cfg_n  = 1'b1;
    #7;
    rst_core_n = 1'b1;
    wait_settled(1'b0, "after reset");

    for (int skew = 1; skew <= 5; skew++) begin
      for (int enable_first = 0; enable_first < 2; enable_first++) begin
        for (int step = 0; step < 2 * phase_steps; step++) begin
          period = rate_b ? PeriodB : period_a;
          what   = $sformatf("from rate %0s, %0s first by %0d ns, %0.3f ns after a clk_core edge",
                             rate_b ? "B" : "A", enable_first ? "enable" : "rate", skew,
                             period * (step / 2) / phase_steps);
          @(posedge clk_core);
          #(period * (step / 2) / phase_steps + 0.01);
          old_rate  = rate_b;
          new_valid = 0;
          watch     = 1'b1;
          if (enable_first) correct_enable_cfg = 1'b1;
          else rate_select_cfg = !rate_b;
          #(skew);
          if (enable_first) rate_select_cfg = !rate_b;
          else correct_enable_cfg = 1'b1;

          rate_b = !rate_b;
          for (int edge_index = 0; new_valid < 8 && errors == 0; edge_index++) begin
            if (edge_index == 200) fail($sformatf("correct_enable not set at rate %0s", rate_b ? "B" : "A"));
            wait_core_edges(1);
          end
          watch = 1'b0;
          correct_enable_cfg = 1'b0;
          wait_settled(rate_b, what);
          if (errors > 0) begin
            $display("BENCH NOTE failing trial: %0s", what);
            finish_run();
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("smp_a_ns=%f", period_a));
    void'($value$plusargs("phase_steps=%d", phase_steps));
    if (test_name == "control_skew") run_control_skew();
    else fail($sformatf("unknown test %0s", test_name));
    finish_run();
  end

endmodule
