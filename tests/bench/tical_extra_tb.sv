// =============================================================================
// tical_extra_tb.sv
// Extra testbench for resets released in test mode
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
  localparam logic [15:0] AddrStatus     = 16'h0002;
  localparam logic [15:0] AddrCommand    = 16'h0100;
  localparam logic [15:0] AddrCoreStatus = 16'h0101;

  localparam logic [31:0] IdValue       = 32'h5449_4341;
  localparam logic [31:0] CmdCapture    = 32'h0000_0001;
  localparam logic [31:0] CmdSweepLane0 = 32'h0000_0102;
  localparam logic [31:0] CaptureDone   = 32'h0000_0010;
  localparam logic [31:0] CoreReady     = 32'h0000_0001;

  function automatic logic [15:0] sum_address(int lane, int index, int high);
    return 16'h0200 + 16'(32 * lane + 2 * index + high);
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

  real period_a = 8.0;
  bit  run_test = 1'b0;

  // Start phases chosen so that no two clock edges coincide
  initial begin
    #1.3;
    forever #(period_a / 2.0) clk_smp_a = !clk_smp_a;
  end

  initial begin
    #2.9;
    forever #5.0 clk_smp_b = !clk_smp_b;
  end

  initial begin
    #6.1;
    forever #12.5 clk_cfg = !clk_cfg;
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

  // A counting stream without overrange bits, so that every recorded sample
  // adds to the sums in a sweep
  always @(posedge clk_smp_a) begin
    #1;
    adc_data = {adc_data[35:0], 12'(adc_data[11:0] + 12'd37)};
    adc_ovr  = '0;
  end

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

  // Aligns to a clk_cfg edge every 200 ns, where all clock phases recur
  task automatic port_grid();
    port_edge();
    while (cfg_edges % 8 != 0) port_edge();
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
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "shift_edge";
    if (!$value$plusargs("period_ns=%f", period_a)) period_a = 8.0;
    if (test_name == "shift_edge") run_shift_edge();
    else fail($sformatf("unknown test %0s", test_name));
    finish_run();
  end

endmodule
