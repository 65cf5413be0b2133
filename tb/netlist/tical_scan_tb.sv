// =============================================================================
// tical_scan_tb.sv
// Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module tical_scan_tb;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        clk_smp_a  = 1'b0;
  logic        clk_smp_b  = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        clk_test   = 1'b0;
  logic [47:0] adc_data   = '0;
  logic [3:0]  adc_ovr    = '0;
  wire  [55:0] cor_data;
  wire  [3:0]  cor_ovr;
  wire         cor_valid;
  logic        rst_cfg_n  = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_irq;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  wire  [7:0]  scan_out;

  tical dut (.*);

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int failures = 0;

  function automatic void fail(string check, string message);
    failures++;
    $display("FAIL %s: %s", check, message);
  endfunction

  function automatic void pass(string check, string message);
    $display("PASS %s: %s", check, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Chains and shift stream
  // ---------------------------------------------------------------------------

  `include "scan_chains.svh"

  localparam int Shifts = 2 * LongestChain + 128;

  int order_errors = 0;
  int order_checks = 0;
  int shifts       = Shifts;

  logic stream_in  [Chains][Shifts];
  logic stream_out [Chains][Shifts];

  // A register at position p of its chain, counted from scan_in, holds the
  // bit that went in p edges before the last one.
  task automatic check_register(int chain, int position, string name, logic value);
    logic expected;
    expected = stream_in[chain][shifts - 1 - position];
    order_checks++;
    if (value !== expected) begin
      order_errors++;
      if (order_errors <= 10)
        fail("order", $sformatf("chain %0d position %0d %s holds %b, expected %b",
                                chain, position, name, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam real PeriodA    = 8.0;
  localparam real PeriodB    = 10.0;
  localparam real PeriodCfg  = 25.0;
  localparam real PeriodTest = 40.0;

  // The sample and configuration clocks run throughout, so a leak through
  // either switch in shift would disturb the chains.
  initial begin
    #0.9;
    forever #(PeriodA / 2.0) clk_smp_a = !clk_smp_a;
  end

  initial begin
    #3.3;
    forever #(PeriodB / 2.0) clk_smp_b = !clk_smp_b;
  end

  initial begin
    #7.7;
    forever #(PeriodCfg / 2.0) clk_cfg = !clk_cfg;
  end

  initial begin
    #13.1;
    forever #(PeriodTest / 2.0) clk_test = !clk_test;
  end

  // ---------------------------------------------------------------------------
  // Length of a chain from its streams
  // ---------------------------------------------------------------------------

  localparam int MinCompared = 64;

  function automatic int differences(int chain, int delay);
    int count = 0;
    for (int k = delay; k < shifts; k++)
      if (stream_out[chain][k] !== stream_in[chain][k - delay]) count++;
    return count;
  endfunction

  function automatic bit reproduces(int chain, int delay);
    for (int k = delay; k < shifts; k++)
      if (stream_out[chain][k] !== stream_in[chain][k - delay]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_chain(int chain);
    int length   = chain_length(chain);
    int measured = -1;
    int hits  = 0;

    for (int delay = 1; delay <= shifts - MinCompared; delay++) begin
      if (reproduces(chain, delay)) begin
        if (hits == 0) measured = delay;
        hits++;
      end
    end

    if (hits == 1 && measured == length)
      pass($sformatf("chain %0d", chain),
           $sformatf("%s tree, length %0d in the file, measured %0d, %0d bits compared",
                     chain_tree(chain), length, measured, shifts - measured));
    else if (hits == 0)
      fail($sformatf("chain %0d", chain),
           $sformatf("%s tree, length %0d in the file, no delay reproduces scan_in, %0d of %0d bits differ at %0d",
                     chain_tree(chain), length, differences(chain, length), shifts - length, length));
    else if (hits > 1)
      fail($sformatf("chain %0d", chain),
           $sformatf("%0d delays reproduce scan_in, first %0d", hits, measured));
    else
      fail($sformatf("chain %0d", chain),
           $sformatf("%s tree, length %0d in the file, measured %0d", chain_tree(chain), length, measured));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  string sdf_path;
  int    seed = 1;
  int    state;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_path)) begin
      int handle;
      handle = $fopen(sdf_path, "r");
      if (handle == 0) begin
        $display("FAIL sdf: cannot read %s", sdf_path);
        $display("SCAN-SIM FAIL");
        $finish;
      end
      $fclose(handle);
      $sdf_annotate(sdf_path, dut);
      $display("scan-sim: SDF %s", sdf_path);
    end else begin
      $display("scan-sim: zero delay");
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    state = seed;
    for (int chain = 0; chain < Chains; chain++)
      for (int k = 0; k < shifts; k++) stream_in[chain][k] = $random(state) & 1;
    $display("scan-sim: %0d chains, %0d registers, %0d shift cycles of %0.1f ns, seed %0d",
             Chains, Registers, shifts, PeriodTest, seed);

    // test_mode is set from the start and changes never. Both resets are
    // asserted once, as test_mode may only change under reset, and then
    // held inactive through the shift.
    #10.0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (4) @(negedge clk_test);
    scan_en = 1'b1;
    @(negedge clk_test);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (2) @(negedge clk_test);

    // Shift, taking scan_out before each new bit goes in
    for (int k = 0; k < shifts; k++) begin
      @(negedge clk_test);
      for (int chain = 0; chain < Chains; chain++) begin
        stream_out[chain][k] = scan_out[chain];
        scan_in[chain] = stream_in[chain][k];
      end
    end
    @(negedge clk_test);

    for (int chain = 0; chain < Chains; chain++) check_chain(chain);

    check_order();
    if (order_errors == 0 && order_checks == Registers)
      pass("order", $sformatf("all %0d registers hold the bit that their place in the order file gives", order_checks));
    else if (order_errors == 0)
      fail("order", $sformatf("%0d registers checked, %0d in the file", order_checks, Registers));
    else
      fail("order", $sformatf("%0d of %0d registers differ from the order file", order_errors, order_checks));

    if (failures == 0) $display("SCAN-SIM PASS");
    else $display("SCAN-SIM FAIL: %0d failures", failures);
    $finish;
  end

endmodule
