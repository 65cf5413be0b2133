// =============================================================================
// tical_reset_tb.sv
// Four-state power-up reset of the gate-level netlist
// =============================================================================

`timescale 1ns/1ps

// Flat netlist names of the clock roots and the resynchronized resets. An
// SDF run uses the netlist names of scripts/netlist_sdf_names.py.
`ifdef SIMPLE_NAMES
`define CORE_ROOT dut.u_clocks__u_core_switch__root__u_combine.Y
`define CONF_ROOT dut.u_clocks__u_conf_switch__root__u_combine.Y
`else
`define CORE_ROOT dut.\u_clocks.u_core_switch.root.u_combine .Y
`define CONF_ROOT dut.\u_clocks.u_conf_switch.root.u_combine .Y
`endif
// The synchronizer outputs are taken at the flops, whose names come from the
// RTL, because synthesis does not keep the names of the nets after them
`ifdef SIMPLE_NAMES
`define RST_CORE_SYNC dut.u_clocks__u_core_reset_sync__q_D__DFF_PN1_.Q
`define RST_CONF_SYNC dut.u_clocks__u_conf_reset_sync__q_D__DFF_PN1_.Q
`define RST_PORT_SYNC dut.u_clocks__u_port_reset_sync__q_D__DFF_PN1_.Q
`else
`define RST_CORE_SYNC dut.\u_clocks.u_core_reset_sync.q$_DFF_PN1_ .Q
`define RST_CONF_SYNC dut.\u_clocks.u_conf_reset_sync.q$_DFF_PN1_ .Q
`define RST_PORT_SYNC dut.\u_clocks.u_port_reset_sync.q$_DFF_PN1_ .Q
`endif

module tical_reset_tb;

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
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  wire  [7:0]  scan_out;

  tical dut (.*);

  // ---------------------------------------------------------------------------
  // Sequence and limits
  // ---------------------------------------------------------------------------

  localparam real PeriodA    = 8.0;
  localparam real PeriodB    = 10.0;
  localparam real PeriodCfg  = 25.0;
  localparam real ResetStart = 40.0;
  localparam real ResetCore  = 100.0;
  localparam real ResetCfg   = 100.0;
  localparam real RunAfter   = 2000.0;
  localparam int  AckLimit   = 40;

  localparam logic [31:0] IdValue    = 32'h5449_4341;
  localparam logic [31:0] StatusIdle = 32'h0000_0001;
  localparam logic [31:0] GainReset  = 32'h0000_8000;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int  failures = 0;
  int  printed  = 0;
  bit  armed    = 1'b0;
  real release_time;

  function automatic void fail(string check, string message);
    failures++;
    $display("FAIL %s: %s at %0.3f ns", check, message, $realtime);
  endfunction

  // Monitors report their first 20 findings only
  function automatic void fail_event(string check, string message);
    failures++;
    if (printed < 20) $display("FAIL %s: %s at %0.3f ns", check, message, $realtime);
    printed++;
  endfunction

  // Icarus 13 gives a wrong $isunknown for concatenations wider than 64 bits
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic bit close(real value, real target);
    return value > target - 0.01 && value < target + 0.01;
  endfunction

  function automatic void pass(string check, string message);
    $display("PASS %s: %s", check, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // clk_test stays low throughout. The start phases keep every edge apart.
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

  // ---------------------------------------------------------------------------
  // Output ports
  // ---------------------------------------------------------------------------

  real last_unknown   = 0.0;
  int  output_changes = 0;
  int  output_samples = 0;
  int  output_faults  = 0;

  function automatic bit outputs_unknown();
    return unknown({cor_valid, cor_ovr, cor_data, reg_ack, reg_rdata, reg_irq, scan_out});
  endfunction

  function automatic string output_values();
    return $sformatf("cor_valid=%b cor_ovr=%b cor_data=%h reg_ack=%b reg_rdata=%h reg_irq=%b scan_out=%b",
                     cor_valid, cor_ovr, cor_data, reg_ack, reg_rdata, reg_irq, scan_out);
  endfunction

  task automatic check_outputs();
    if (outputs_unknown()) begin
      last_unknown = $realtime;
      if (armed) begin
        output_faults++;
        fail_event("outputs", output_values());
      end
    end
  endtask

  always @(cor_valid or cor_ovr or cor_data or reg_ack or reg_rdata or reg_irq or scan_out) begin
    if (armed) output_changes++;
    check_outputs();
  end

  always @(negedge clk_smp_a or negedge clk_cfg) begin
    if (armed) output_samples++;
    check_outputs();
  end

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------

  int  core_rises  = 0;
  int  conf_rises  = 0;
  int  core_faults = 0;
  int  conf_faults = 0;
  real core_last   = 0.0;
  real conf_last   = 0.0;
  real core_period = 0.0;
  real conf_period = 0.0;
  real core_first  = 0.0;

  always @(`CORE_ROOT) begin
    if (armed) begin
      if (unknown(`CORE_ROOT)) begin
        core_faults++;
        fail_event("clk_core", $sformatf("root is %b", `CORE_ROOT));
      end else if (`CORE_ROOT) begin
        if (core_rises == 0) core_first = $realtime;
        else core_period = $realtime - core_last;
        core_last = $realtime;
        core_rises++;
      end
    end
  end

  always @(`CONF_ROOT) begin
    if (armed) begin
      if (unknown(`CONF_ROOT)) begin
        conf_faults++;
        fail_event("clk_conf", $sformatf("root is %b", `CONF_ROOT));
      end else if (`CONF_ROOT) begin
        if (conf_rises > 0) conf_period = $realtime - conf_last;
        conf_last = $realtime;
        conf_rises++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resynchronized resets
  // ---------------------------------------------------------------------------

  int  reset_faults   = 0;
  real core_released  = -1.0;
  real conf_released  = -1.0;
  real port_released  = -1.0;

  always @(`RST_CORE_SYNC) begin
    if (armed && unknown(`RST_CORE_SYNC)) begin
      reset_faults++;
      fail_event("resets", $sformatf("rst_core_sync_n is %b", `RST_CORE_SYNC));
    end
    if (armed && `RST_CORE_SYNC === 1'b1 && core_released < 0.0) core_released = $realtime;
  end

  always @(`RST_CONF_SYNC) begin
    if (armed && unknown(`RST_CONF_SYNC)) begin
      reset_faults++;
      fail_event("resets", $sformatf("rst_conf_sync_n is %b", `RST_CONF_SYNC));
    end
    if (armed && `RST_CONF_SYNC === 1'b1 && conf_released < 0.0) conf_released = $realtime;
  end

  always @(`RST_PORT_SYNC) begin
    if (armed && unknown(`RST_PORT_SYNC)) begin
      reset_faults++;
      fail_event("resets", $sformatf("rst_port_sync_n is %b", `RST_PORT_SYNC));
    end
    if (armed && `RST_PORT_SYNC === 1'b1 && port_released < 0.0) port_released = $realtime;
  end

  function automatic logic [2:0] sync_resets();
    return {`RST_CORE_SYNC, `RST_CONF_SYNC, `RST_PORT_SYNC};
  endfunction

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  // The host drives on the falling edge of clk_cfg and takes reg_ack and
  // reg_rdata there too, which suits both zero-delay and SDF runs.
  task automatic read_register(input string name, input logic [15:0] address,
                               input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    int          cycles;
    bit          acknowledged;

    @(negedge clk_cfg);
    reg_addr = address;
    reg_we   = 1'b0;
    reg_req  = 1'b1;
    acknowledged = 1'b0;
    for (cycles = 1; cycles <= AckLimit; cycles++) begin
      @(negedge clk_cfg);
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        data = reg_rdata;
        break;
      end
    end
    reg_req  = 1'b0;
    reg_addr = '0;

    if (!acknowledged) begin
      fail("read", $sformatf("%s (0x%04h) not acknowledged within %0d clk_cfg cycles", name, address, AckLimit));
    end else if (unknown(data)) begin
      fail("read", $sformatf("%s (0x%04h) returned %h", name, address, data));
    end else if ((data & mask) !== (expected & mask)) begin
      fail("read", $sformatf("%s (0x%04h) returned %h, expected %h", name, address, data, expected));
    end else begin
      pass("read", $sformatf("%s (0x%04h) = 0x%08h, reg_ack after %0d cycles", name, address, data, cycles));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  string sdf_path;
  int    start_failures;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_path)) begin
      int handle;
      handle = $fopen(sdf_path, "r");
      if (handle == 0) begin
        $display("FAIL sdf: cannot read %s", sdf_path);
        $display("RESET-SIM FAIL");
        $finish;
      end
      $fclose(handle);
      $sdf_annotate(sdf_path, dut);
      $display("reset-sim: SDF %s", sdf_path);
    end else begin
      $display("reset-sim: zero delay");
    end
  end

  initial begin
    // Power-up state, before any reset
    #(ResetStart - 1.0);
    start_failures = 0;
    if (!unknown(reg_ack))   start_failures++;
    if (!unknown(cor_valid)) start_failures++;
    if (!unknown(reg_rdata)) start_failures++;
    if (start_failures == 0)
      pass("start", $sformatf("unknown before reset: reg_ack=%b cor_valid=%b reg_rdata=%h",
                               reg_ack, cor_valid, reg_rdata));
    else
      fail("start", $sformatf("outputs known before any reset, the run is not four-state: %s", output_values()));

    // Both resets together, each for its minimum length
    #1.0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    fork
      #(ResetCore) rst_core_n = 1'b1;
      #(ResetCfg)  rst_cfg_n  = 1'b1;
    join
    release_time = $realtime;
    armed = 1'b1;
    check_outputs();
    if (unknown(`CORE_ROOT)) core_faults++;
    if (unknown(`CONF_ROOT)) conf_faults++;
    if (unknown(sync_resets())) reset_faults++;
    if (unknown({`CORE_ROOT, `CONF_ROOT, sync_resets()}))
      fail("release", $sformatf("clk_core root %b, clk_conf root %b, resets %b",
                                `CORE_ROOT, `CONF_ROOT, sync_resets()));
    $display("reset-sim: resets asserted at %0.1f ns for %0.1f ns (rst_core_n) and %0.1f ns (rst_cfg_n)",
             ResetStart, ResetCore, ResetCfg);
    $display("reset-sim: outputs last unknown at %0.3f ns, %0.3f ns after the resets asserted",
             last_unknown, last_unknown - ResetStart);

    // Register reads once the domains run
    repeat (20) @(negedge clk_cfg);
    read_register("ID", 16'h0000, IdValue, 32'hFFFF_FFFF);
    read_register("STATUS", 16'h0002, StatusIdle, 32'hFFFF_FFFF);
    read_register("GAIN 0", 16'h0111, GainReset, 32'hFFFF_FFFF);

    while ($realtime < release_time + RunAfter) @(negedge clk_cfg);
    check_outputs();
    finish_run();
  end

  task automatic finish_run();
    if (output_faults == 0)
      pass("outputs", $sformatf("no output port unknown for %0.1f ns after release (%0d changes, %0d samples)",
                                $realtime - release_time, output_changes, output_samples));
    else
      fail("outputs", $sformatf("%0d unknown values on output ports after release", output_faults));

    if (core_faults == 0 && core_rises >= 100 && close(core_period, PeriodA))
      pass("clk_core", $sformatf("%0d known rises, first at %0.3f ns after release, period %0.3f ns",
                                 core_rises, core_first - release_time, core_period));
    else
      fail("clk_core", $sformatf("%0d unknown values and %0d known rises after release, period %0.3f ns, expected at least 100 rises at %0.1f ns",
                                 core_faults, core_rises, core_period, PeriodA));

    if (conf_faults == 0 && conf_rises >= 40 && close(conf_period, PeriodCfg))
      pass("clk_conf", $sformatf("%0d known rises, period %0.3f ns", conf_rises, conf_period));
    else
      fail("clk_conf", $sformatf("%0d unknown values and %0d known rises after release, period %0.3f ns, expected at least 40 rises at %0.1f ns",
                                 conf_faults, conf_rises, conf_period, PeriodCfg));

    if (reset_faults == 0 && sync_resets() === 3'b111)
      pass("resets", $sformatf("known after release, released %0.3f (core), %0.3f (conf), %0.3f (port) ns after",
                               core_released - release_time, conf_released - release_time,
                               port_released - release_time));
    else
      fail("resets", $sformatf("%0d unknown values after release, rst_core_sync_n, rst_conf_sync_n, rst_port_sync_n = %b at the end",
                               reset_faults, sync_resets()));

    if (failures == 0) $display("RESET-SIM PASS");
    else $display("RESET-SIM FAIL: %0d failures", failures);
    $finish;
  endtask

  initial begin
    #(ResetStart + ResetCore + RunAfter + 2000.0);
    fail("watchdog", "run did not finish");
    $display("RESET-SIM FAIL: %0d failures", failures);
    $finish;
  end

endmodule
