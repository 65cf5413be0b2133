// =============================================================================
// tical_switch_tb.sv
// Rate switches and core resets on the netlist
// =============================================================================

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Phase monitor
// -----------------------------------------------------------------------------

module tical_switch_phase #(
  parameter string NAME = "root"
) (
  input logic clk
);

  localparam longint LimitPs = 4000;
  localparam longint NoPhase = 64'h7FFF_FFFF_FFFF;

  longint last_ps     = -1;
  logic   last_level  = 1'b0;
  longint phases      = 0;
  longint misses      = 0;
  longint min_ps      [2][2];
  string  min_where   [2][2];
  longint delay_min   = NoPhase;
  longint delay_max   = 0;

  initial begin
    for (int level = 0; level < 2; level++)
      for (int window = 0; window < 2; window++) begin
        min_ps[level][window]    = NoPhase;
        min_where[level][window] = "none";
      end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic string level_name(int level);
    return level ? "high" : "low";
  endfunction

  // A phase is filed under the window (switch or steady) in which it ends.
  task automatic record(int level, longint width);
    int    window = tical_switch_tb.in_switch;
    string where  = $sformatf("%0s, phase ending at %0.3f ns", tical_switch_tb.activity, $realtime);
    phases++;
    if (width < LimitPs) misses++;
    if (width < min_ps[level][window]) begin
      min_ps[level][window]    = width;
      min_where[level][window] = where;
    end
  endtask

  always @(clk) begin
    longint now;
    now = now_ps();
    if (!tical_switch_tb.armed) begin
      last_ps = -1;
    end else if (clk !== 1'b0 && clk !== 1'b1) begin
      misses++;
      last_ps = -1;
    end else if (last_ps < 0) begin
      last_ps    = now;
      last_level = clk;
    end else if (clk === last_level) begin
      // The net went and came back before this process ran: a pulse of zero width.
      record(!last_level, 0);
    end else begin
      record(last_level, now - last_ps);
      last_ps    = now;
      last_level = clk;
    end
  end

  // Insertion after the root edge. It is read 1 ps late, because in a
  // zero-delay run the root edge is recorded in the same time step.
  always @(posedge clk) begin
    longint rise;
    longint delay;
    rise = now_ps();
    #0.001;
    if (NAME != "root" && tical_switch_tb.armed && tical_switch_tb.root_rise_ps >= 0) begin
      delay = rise - tical_switch_tb.root_rise_ps;
      if (delay < delay_min) delay_min = delay;
      if (delay > delay_max) delay_max = delay;
    end
  end

  function automatic string figure(longint width);
    if (width == NoPhase) return "none";
    return $sformatf("%0.3f", width / 1000.0);
  endfunction

  always @(tical_switch_tb.report_now) begin
    longint overall;
    for (int level = 1; level >= 0; level--) begin
      overall = min_ps[level][0] < min_ps[level][1] ? min_ps[level][0] : min_ps[level][1];
      $fdisplay(tical_switch_tb.result_fd, "phase %0s %0s min_ns %0s switch_min_ns %0s steady_min_ns %0s", NAME,
                level_name(level), figure(overall), figure(min_ps[level][1]), figure(min_ps[level][0]));
      $fdisplay(tical_switch_tb.result_fd, "phase_where %0s %0s switch %0s", NAME, level_name(level),
                min_where[level][1]);
      $fdisplay(tical_switch_tb.result_fd, "phase_where %0s %0s steady %0s", NAME, level_name(level),
                min_where[level][0]);
    end
    $fdisplay(tical_switch_tb.result_fd, "phase_count %0s phases %0d misses %0d", NAME, phases, misses);
    if (NAME != "root")
      $fdisplay(tical_switch_tb.result_fd, "insertion %0s min_ns %0s max_ns %0s", NAME, figure(delay_min),
                figure(delay_max));
  end

endmodule

// -----------------------------------------------------------------------------
// Clock pin monitor
// -----------------------------------------------------------------------------

module tical_switch_pin #(
  parameter int    GROUP = 0,
  parameter string NAME  = "root"
) (
  input logic clk
);

  longint last_ps    = -1;
  logic   last_level = 1'b0;
  bit     measured   = 1'b0;
  bit     switched   = 1'b0;

  always @(clk) begin
    longint now;
    now = longint'($realtime * 1000.0);
    if (!tical_switch_tb.armed) begin
      last_ps = -1;
    end else if (clk !== 1'b0 && clk !== 1'b1) begin
      tical_switch_tb.clock_unknown(GROUP, NAME, clk);
      last_ps = -1;
    end else if (last_ps < 0) begin
      last_ps    = now;
      last_level = clk;
    end else if (clk === last_level) begin
      // The net went and came back before this process ran: a pulse of zero width.
      tical_switch_tb.pin_phase(GROUP, !last_level, 0, NAME);
      measured = 1'b1;
      switched |= tical_switch_tb.in_switch;
    end else begin
      tical_switch_tb.pin_phase(GROUP, last_level, now - last_ps, NAME);
      last_ps    = now;
      last_level = clk;
      measured   = 1'b1;
      switched  |= tical_switch_tb.in_switch;
    end
  end

  // Pins behind a clock gate that stays closed see no phase at all, and
  // pins behind one that is open only between switches see no switch.
  always @(tical_switch_tb.report_now)
    if (GROUP != 0) begin
      if (measured) tical_switch_tb.pins_measured[GROUP]++;
      if (switched) tical_switch_tb.pins_switched[GROUP]++;
      if (!measured)
        $fdisplay(tical_switch_tb.result_fd, "unmeasured %0s %0s", GROUP == 1 ? "registers" : "memories", NAME);
      else if (!switched)
        $fdisplay(tical_switch_tb.result_fd, "unswitched %0s %0s", GROUP == 1 ? "registers" : "memories", NAME);
    end

endmodule

// -----------------------------------------------------------------------------
// Testbench
// -----------------------------------------------------------------------------

module tical_switch_tb;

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

  // Probe paths come from the netlist, with the instance names of its copy.
`include "switch_probes.svh"

  wire root_clk = `SWITCH_ROOT;
  wire enable_a = `SWITCH_ENABLE_A;
  wire enable_b = `SWITCH_ENABLE_B;

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  localparam logic [15:0] AddrId         = 16'h0000;
  localparam logic [15:0] AddrControl    = 16'h0001;
  localparam logic [15:0] AddrStatus     = 16'h0002;
  localparam logic [15:0] AddrCommand    = 16'h0100;
  localparam logic [15:0] AddrCoreStatus = 16'h0101;
  localparam logic [31:0] IdValue        = 32'h5449_4341;
  localparam int          CycleLimit     = 64;
  localparam int          Latency        = 11;
  localparam int          SteadyWords    = 16;
  localparam int          ErrorsShown    = 50;

  int    switches     = 100;
  int    reset_every  = 5;
  int    seed         = 1;
  string run_name     = "zero";
  string result_path  = "switch_result.txt";
  string netlist_name = "";
  string sdf_path     = "";

  int    rng          = 1;
  bit    armed        = 1'b0;
  bit    in_switch    = 1'b0;
  string activity     = "power-up";
  int    errors       = 0;
  int    phase_misses = 0;
  int    result_fd    = 0;
  bit    stopped_early = 1'b0;
  logic  rate_b        = 1'b0;
  event  report_now;

  // One generator for the whole run, so that a seed repeats it exactly
  function automatic int unsigned draw(int unsigned high);
    int unsigned value = $random(rng);
    return high == 32'hFFFF_FFFF ? value : value % (high + 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ErrorsShown) $display("SWITCH FAIL at %0.3f ns: %0s (%0s)", $realtime, message, activity);
    if (errors == ErrorsShown) $display("SWITCH FAIL: further failures are counted only");
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // clk_smp_a keeps its exact 4.0 ns phases. clk_smp_b and clk_cfg run 400
  // and 80 ppm slow, so their edges sweep across clk_smp_a during the run.
  localparam real HalfA   = 4.0;
  localparam real HalfB   = 5.002;
  localparam real HalfCfg = 12.501;

  longint a_rise_ps    = -1;
  longint b_rise_ps    = -1;
  longint root_rise_ps = -1;

  task automatic run_clocks();
    real offset_b   = draw(9999) / 1000.0;
    real offset_cfg = draw(24999) / 1000.0;
    fork
      begin #0.9;        forever begin clk_smp_a = !clk_smp_a; #(HalfA);   end end
      begin #(offset_b); forever begin clk_smp_b = !clk_smp_b; #(HalfB);   end end
      begin #(offset_cfg); forever begin clk_cfg = !clk_cfg;   #(HalfCfg); end end
    join_none
  endtask

  always @(posedge clk_smp_a) a_rise_ps = longint'($realtime * 1000.0);
  always @(posedge clk_smp_b) b_rise_ps = longint'($realtime * 1000.0);

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------

  tical_switch_phase #(.NAME("root"))               u_root   (.clk(root_clk));
  tical_switch_phase #(.NAME(`SWITCH_LEAF_NAME_0)) u_leaf_0 (.clk(`SWITCH_LEAF_0));
  tical_switch_phase #(.NAME(`SWITCH_LEAF_NAME_1)) u_leaf_1 (.clk(`SWITCH_LEAF_1));
  tical_switch_phase #(.NAME(`SWITCH_LEAF_NAME_2)) u_leaf_2 (.clk(`SWITCH_LEAF_2));

  // ---------------------------------------------------------------------------
  // Phase statistics
  // ---------------------------------------------------------------------------

  // Every phase at the switch output (group 0), at every register clock pin
  // of the clk_core tree (group 1) and at the SRAM clock pins (group 2) is
  // counted by window: steady at rate A, steady at rate B, and during a
  // switch, a core reset or the first enable.
  localparam int     Groups   = 3;
  localparam int     Windows  = 3;
  localparam int     MaxBin   = 12000;
  localparam longint LimitPs  = 4000;
  localparam longint NoPhase  = 64'h7FFF_FFFF_FFFF;

  longint phase_count [Groups][Windows][2];
  longint phase_sum   [Groups][Windows][2];
  longint phase_min   [Groups][Windows][2];
  longint phase_max   [Groups][Windows][2];
  string  phase_where [Groups][Windows][2];
  longint phase_bins  [Groups][2][MaxBin + 1];
  longint group_misses [Groups];
  int     pins_measured [Groups];
  int     pins_switched [Groups];
  longint unknown_count = 0;

  initial
    for (int group = 0; group < Groups; group++) begin
      group_misses[group] = 0;
      pins_measured[group] = 0;
      pins_switched[group] = 0;
      for (int level = 0; level < 2; level++) begin
        for (int window = 0; window < Windows; window++) begin
          phase_count[group][window][level] = 0;
          phase_sum[group][window][level]   = 0;
          phase_min[group][window][level]   = NoPhase;
          phase_max[group][window][level]   = 0;
          phase_where[group][window][level] = "none";
        end
        for (int bin = 0; bin <= MaxBin; bin++) phase_bins[group][level][bin] = 0;
      end
    end

  task automatic pin_phase(int group, int level, longint width, string name);
    int window = in_switch ? 2 : int'(rate_b);
    phase_count[group][window][level]++;
    phase_sum[group][window][level] += width;
    if (width > phase_max[group][window][level]) phase_max[group][window][level] = width;
    if (width < phase_min[group][window][level]) begin
      phase_min[group][window][level]   = width;
      phase_where[group][window][level] = $sformatf("%0s, %0s, phase ending at %0.3f ns", name, activity, $realtime);
    end
    phase_bins[group][level][width > MaxBin ? MaxBin : width]++;
    if (width < LimitPs) begin
      group_misses[group]++;
      phase_misses++;
      if (phase_misses <= ErrorsShown)
        $display("SWITCH MISS %0s %0s phase %0.3f ns, under 4.0 ns: %0s at %0.3f ns", name, level ? "high" : "low",
                 width / 1000.0, activity, $realtime);
    end
  endtask

  task automatic clock_unknown(int group, string name, logic level);
    unknown_count++;
    group_misses[group]++;
    phase_misses++;
    if (phase_misses <= ErrorsShown)
      $display("SWITCH MISS %0s clock unknown (%b): %0s at %0.3f ns", name, level, activity, $realtime);
  endtask

  tical_switch_pin #(.GROUP(0), .NAME("root")) u_root_pin (.clk(root_clk));
`include "switch_registers.svh"

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------

  localparam int HistSize = 256;

  logic [51:0] hist [HistSize];
  longint      edge_count = 0;

  // A word is driven at the falling edge of the switch output and taken by
  // the input register at the next rising edge, so it stays clear of the
  // tree's insertion delay in either direction.
  always @(negedge root_clk) begin
    logic [51:0] word;
    word = {4'(draw(15)), 48'({draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)})};
    hist[(edge_count + 1) % HistSize] = word;
    adc_data = word[47:0];
    adc_ovr  = word[51:48];
  end

  // With the reset coefficients (offset 0, gain 0x8000, delay 0) each lane
  // leaves as 4x, the 12-bit sample in 12.2 format.
  function automatic logic [59:0] corrected(logic [51:0] word);
    logic [59:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[14 * lane +: 14] = {word[12 * lane +: 12], 2'b00};
      result[56 + lane]       = word[48 + lane];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Output scoreboard
  // ---------------------------------------------------------------------------

  longint words_checked  = 0;
  int     valid_run      = 0;
  bit     valid_required = 1'b0;
  bit     waiting_first  = 1'b0;
  bit     end_seen       = 1'b0;
  logic   end_on_b       = 1'b0;
  bit     end_on_restart = 1'b0;
  longint end_edge       = 0;
  longint request_edge   = 0;
  int     first_cycles   = -1;
  int     request_cycles = -1;

  longint delay_a_min = 64'h7FFF_FFFF_FFFF;
  longint delay_a_max = 0;
  longint delay_b_min = 64'h7FFF_FFFF_FFFF;
  longint delay_b_max = 0;

  // Outputs are sampled at the rising edge of the switch output, before the
  // leaf registers see it, so they still hold what the previous edge loaded.
  task automatic score(longint point);
    logic [59:0] seen;
    logic [59:0] expected;
    seen = {cor_ovr, cor_data};

    if (cor_valid !== 1'b1) begin
      if (cor_valid !== 1'b0 || seen !== '0)
        fail($sformatf("cor_valid %b with cor_ovr %h cor_data %014h, nonzero or unknown", cor_valid, cor_ovr,
                       cor_data));
      if (valid_required) fail("cor_valid low in steady operation");
      valid_run = 0;
      return;
    end

    expected = corrected(hist[(point - Latency) % HistSize]);
    if (point <= Latency || seen !== expected) begin
      fail($sformatf("cor_data %014h cor_ovr %h at edge %0d, expected %014h %h", cor_data, cor_ovr, point,
                     expected[55:0], expected[59:56]));
      valid_run = 0;
      return;
    end
    words_checked++;

    if (waiting_first && end_seen) begin
      first_cycles   = int'(point - end_edge);
      request_cycles = int'(point - request_edge);
      waiting_first  = 1'b0;
      valid_required = 1'b1;
    end
    if (!waiting_first) valid_run++;
  endtask

  // The switch ends at the first rising edge of clk_core from the new clock:
  // the new enable set and the old one clear.
  always @(posedge root_clk) begin
    edge_count++;
    if (armed) begin
      score(edge_count);
      if (waiting_first && !end_seen) begin
        if (end_on_restart || (end_on_b ? (enable_b === 1'b1 && enable_a === 1'b0)
                                        : (enable_a === 1'b1 && enable_b === 1'b0))) begin
          end_seen = 1'b1;
          end_edge = edge_count;
        end
      end
    end
  end

  // Delay through the switch, read 1 ps late as for the leaves. The root
  // edge itself is recorded at once, before any leaf reads it.
  always @(posedge root_clk) begin
    longint rise;
    rise = longint'($realtime * 1000.0);
    root_rise_ps = rise;
    #0.001;
    if (armed && enable_a === 1'b1 && enable_b === 1'b0 && a_rise_ps >= 0) begin
      if (rise - a_rise_ps < delay_a_min) delay_a_min = rise - a_rise_ps;
      if (rise - a_rise_ps > delay_a_max) delay_a_max = rise - a_rise_ps;
    end
    if (armed && enable_b === 1'b1 && enable_a === 1'b0 && b_rise_ps >= 0) begin
      if (rise - b_rise_ps < delay_b_min) delay_b_min = rise - b_rise_ps;
      if (rise - b_rise_ps > delay_b_max) delay_b_max = rise - b_rise_ps;
    end
  end

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------

  // The host drives on the falling edge of clk_cfg and samples there, half a
  // cycle clear of the configuration tree's insertion delay.
  localparam int HostTimeout = 400;

  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(negedge clk_cfg);
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < HostTimeout);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address 0x%04h in %0d clk_cfg cycles", addr, cycles));
    rdata     = reg_rdata;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic host_idle(int cycles);
    repeat (cycles) @(negedge clk_cfg);
  endtask

  // ---------------------------------------------------------------------------
  // Core commands
  // ---------------------------------------------------------------------------

  // Most register clock pins sit behind clock gates that only a command, a
  // register write or a sweep opens. The SRAMs start with random words (see
  // preload_memories), and the coefficients are written with their reset
  // values, so the scoreboard stays valid.
  localparam logic [15:0] AddrTheta0   = 16'h0104;
  localparam logic [15:0] AddrOmega    = 16'h0105;
  localparam logic [15:0] AddrLane     = 16'h0110;
  localparam logic [15:0] AddrEstimate = 16'h0120;
  localparam logic [15:0] AddrSine     = 16'h0400;
  localparam logic [15:0] AddrCosine   = 16'h0500;
  localparam logic [15:0] AddrRecord   = 16'h1000;

  localparam logic [31:0] CmdCapture   = 32'h0001;
  localparam logic [31:0] CmdSweep     = 32'h0002;
  localparam logic [31:0] CmdApply     = 32'h0004;
  localparam logic [31:0] CmdClearSums = 32'h0008;

  int captures_started = 0;
  int sweeps_started   = 0;

  task automatic check_command_error(string what);
    logic [31:0] status;
    reg_read(AddrCoreStatus, status);
    if (status[6] !== 1'b0) fail($sformatf("COMMAND_ERROR after %0s (CORE_STATUS 0x%0h)", what, status));
  endtask

  // Coefficients go back in with their reset values, and the sums, NCO,
  // estimates and tables take any word. Record reads are free while no
  // capture or sweep runs.
  task automatic open_gates();
    logic [31:0] data;
    activity = "core register writes at rate A";
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(AddrLane + 16'(4 * lane),         32'h0000);
      reg_write(AddrLane + 16'(4 * lane + 1),     32'h8000);
      reg_write(AddrLane + 16'(4 * lane + 2),     32'h0000);
      reg_write(AddrEstimate + 16'(4 * lane),     32'(16'h0100 + lane));
      reg_write(AddrEstimate + 16'(4 * lane + 1), 32'(16'hFF00 - lane));
      reg_write(AddrEstimate + 16'(4 * lane + 2), 32'(16'h0010 * lane));
    end
    reg_write(AddrTheta0, 32'h1234_5678);
    reg_write(AddrOmega,  32'h0800_0000);
    reg_write(AddrSine,   32'h0000);
    reg_write(AddrCosine, 32'h7FFF);
    reg_write(AddrCommand, CmdApply);
    reg_write(AddrCommand, CmdClearSums);
    for (int lane = 0; lane < 4; lane++) reg_read(AddrRecord + 16'(1024 * lane), data);
    check_command_error("the core register writes");
    activity = "steady at rate A after the core register writes";
  endtask

  // A capture holds off every rate switch until it ends, 2,049 cycles later,
  // so it is started just before a core reset, which abandons it.
  task automatic start_capture();
    logic [31:0] status;
    reg_write(AddrCommand, CmdCapture);
    reg_read(AddrCoreStatus, status);
    if (status[0] !== 1'b1 || status[6] !== 1'b0)
      fail($sformatf("capture not running (CORE_STATUS 0x%0h)", status));
    captures_started++;
  endtask

  // A one-lane sweep keeps the fit engine and that lane's sum bank clocked
  // across the next switches. It takes 6,144 cycles, so the next core reset
  // abandons it long before it ends.
  task automatic start_sweep();
    logic [31:0] status;
    int          lane = sweeps_started % 4;
    reg_write(AddrCommand, CmdSweep | (32'h100 << lane));
    reg_read(AddrCoreStatus, status);
    if (status[1] !== 1'b1 || status[6] !== 1'b0)
      fail($sformatf("sweep of lane %0d not running (CORE_STATUS 0x%0h)", lane, status));
    sweeps_started++;
  endtask

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  int     count_a_to_b     = 0;
  int     count_b_to_a     = 0;
  int     count_resets     = 0;
  int     worst_cycles     = -1;
  string  worst_where      = "none";
  int     worst_request    = -1;
  string  request_where    = "none";
  int     worst_recovery   = -1;
  string  recovery_where   = "none";

  // Waits for the first correct word after the switch or restart and then a
  // run of correct words. It returns the cycles to the first one, or -1.
  task automatic wait_output(string what, real limit_ns);
    bit done = 1'b0;
    fork
      begin
        wait (!waiting_first && valid_run >= SteadyWords);
        done = 1'b1;
      end
      #(limit_ns);
    join_any
    disable fork;
    if (!done) begin
      if (waiting_first) fail($sformatf("no correct output %0.0f ns after %0s", limit_ns, what));
      else fail($sformatf("output not steady %0.0f ns after %0s (%0d correct words in a row)", limit_ns, what,
                          valid_run));
      first_cycles = -1;
    end
  endtask

  task automatic expect_end(logic on_b, bit on_restart);
    end_on_b       = on_b;
    end_on_restart = on_restart;
    end_seen       = 1'b0;
    first_cycles   = -1;
    request_cycles = -1;
    valid_run      = 0;
    waiting_first  = 1'b1;
  endtask

  task automatic power_up();
    logic [31:0] data;
    #1;
    rst_cfg_n  = 1'b0;
    rst_core_n = 1'b0;
    #200;
    rst_cfg_n  = 1'b1;
    #7;
    armed      = 1'b1;
    rst_core_n = 1'b1;
    for (int i = 0; i < 100; i++) begin
      reg_read(AddrStatus, data);
      if (data[0] === 1'b1) break;
    end
    if (data[0] !== 1'b1) fail($sformatf("CORE_READY not set after power-up (STATUS 0x%0h)", data));
    reg_read(AddrId, data);
    if (data !== IdValue) fail($sformatf("ID reads 0x%08h", data));
  endtask

  // Correction off, rate change, correction on, as the host rules require.
  task automatic rate_switch(int number);
    logic new_rate = !rate_b;
    string direction = new_rate ? "A to B" : "B to A";
    activity = $sformatf("switch %0d %0s", number, direction);
    host_idle(draw(3));
    in_switch      = 1'b1;
    valid_required = 1'b0;
    reg_write(AddrControl, {30'b0, rate_b, 1'b0});
    expect_end(new_rate, 1'b0);
    request_edge = edge_count;
    reg_write(AddrControl, {30'b0, new_rate, 1'b0});
    reg_write(AddrControl, {30'b0, new_rate, 1'b1});
    rate_b = new_rate;
    wait_output(activity, 20000.0);
    in_switch = 1'b0;
    if (first_cycles >= 0) begin
      if (first_cycles > CycleLimit)
        fail($sformatf("first correct word %0d clk_core cycles after the end of the switch, limit %0d", first_cycles,
                       CycleLimit));
      if (request_cycles > CycleLimit)
        fail($sformatf("first correct word %0d clk_core cycles after the RATE_SELECT write, limit %0d",
                       request_cycles, CycleLimit));
      if (first_cycles > worst_cycles) begin
        worst_cycles = first_cycles;
        worst_where  = activity;
      end
      if (request_cycles > worst_request) begin
        worst_request = request_cycles;
        request_where = activity;
      end
    end
    if (new_rate) count_a_to_b++;
    else count_b_to_a++;
    activity = $sformatf("steady at rate %0s after switch %0d", rate_b ? "B" : "A", number);
  endtask

  // rst_core_n falls and rises at random points of the clock phase and stays
  // low between 100 and 300 ns, above the interface minimum.
  task automatic core_reset(int number);
    int half_ps = rate_b ? 5002 : 4000;
    activity = $sformatf("core reset %0d at rate %0s", number, rate_b ? "B" : "A");
    in_switch      = 1'b1;
    valid_required = 1'b0;
    if (draw(1)) @(posedge root_clk);
    else @(negedge root_clk);
    #(draw(half_ps - 1) / 1000.0);
    rst_core_n = 1'b0;
    #(100.0 + draw(200000) / 1000.0);
    if (draw(1)) @(posedge clk_smp_a);
    else @(posedge clk_smp_b);
    #(draw(half_ps - 1) / 1000.0);
    expect_end(rate_b, 1'b1);
    rst_core_n = 1'b1;
    wait_output(activity, 20000.0);
    in_switch = 1'b0;
    if (first_cycles > worst_recovery) begin
      worst_recovery = first_cycles;
      recovery_where = activity;
    end
    count_resets++;
    activity = $sformatf("steady at rate %0s after core reset %0d", rate_b ? "B" : "A", number);
  endtask

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  function automatic string span(longint low, longint high);
    if (low > high) return "none none";
    return $sformatf("%0.3f %0.3f", low / 1000.0, high / 1000.0);
  endfunction

  task automatic write_statistics();
    string group_name [Groups] = '{"root", "registers", "memories"};
    string window_name [Windows] = '{"steady_a", "steady_b", "switch"};
    $fdisplay(result_fd, "probes registers %0d memories %0d", RegisterPins, MemoryPins);
    $fdisplay(result_fd, "pins_measured registers %0d of %0d memories %0d of %0d", pins_measured[1], RegisterPins,
              pins_measured[2], MemoryPins);
    $fdisplay(result_fd, "pins_switched registers %0d of %0d memories %0d of %0d", pins_switched[1], RegisterPins,
              pins_switched[2], MemoryPins);
    for (int group = 0; group < Groups; group++) begin
      for (int window = 0; window < Windows; window++)
        for (int level = 1; level >= 0; level--) begin
          if (phase_count[group][window][level] == 0) begin
            $fdisplay(result_fd, "spread %0s %0s %0s count 0 min_ns none max_ns none mean_ns none", group_name[group],
                      window_name[window], level ? "high" : "low");
            continue;
          end
          $fdisplay(result_fd, "spread %0s %0s %0s count %0d min_ns %0.3f max_ns %0.3f mean_ns %0.4f",
                    group_name[group], window_name[window], level ? "high" : "low", phase_count[group][window][level],
                    phase_min[group][window][level] / 1000.0, phase_max[group][window][level] / 1000.0,
                    real'(phase_sum[group][window][level]) / phase_count[group][window][level] / 1000.0);
          $fdisplay(result_fd, "spread_where %0s %0s %0s %0s", group_name[group], window_name[window],
                    level ? "high" : "low", phase_where[group][window][level]);
        end
      $fdisplay(result_fd, "group_misses %0s %0d", group_name[group], group_misses[group]);
      for (int level = 1; level >= 0; level--)
        for (int bin = 0; bin <= MaxBin; bin++)
          if (phase_bins[group][level][bin] != 0)
            $fdisplay(result_fd, "histogram %0s %0s %0d %0d", group_name[group], level ? "high" : "low", bin,
                      phase_bins[group][level][bin]);
    end
    $fdisplay(result_fd, "unknown_clock_levels %0d", unknown_count);
  endtask

  task automatic write_result();
    bit pass;
    result_fd = $fopen(result_path, "w");
    if (result_fd == 0) begin
      $display("SWITCH FAIL: cannot open %0s", result_path);
      $finish;
    end
    pass = errors == 0 && phase_misses == 0 && count_a_to_b >= switches && count_b_to_a >= switches;
    $fdisplay(result_fd, "run %0s", run_name);
    $fdisplay(result_fd, "netlist %0s", netlist_name);
    if (sdf_path == "") $fdisplay(result_fd, "sdf none");
    else $fdisplay(result_fd, "sdf %0s", sdf_path);
    $fdisplay(result_fd, "seed %0d", seed);
    $fdisplay(result_fd, "switches_a_to_b %0d", count_a_to_b);
    $fdisplay(result_fd, "switches_b_to_a %0d", count_b_to_a);
    $fdisplay(result_fd, "switches_required %0d", switches);
    $fdisplay(result_fd, "core_resets %0d", count_resets);
    $fdisplay(result_fd, "captures_started %0d", captures_started);
    $fdisplay(result_fd, "sweeps_started %0d", sweeps_started);
    $fdisplay(result_fd, "worst_cycles_to_correct %0d limit %0d at %0s", worst_cycles, CycleLimit, worst_where);
    $fdisplay(result_fd, "worst_cycles_from_request %0d limit %0d at %0s", worst_request, CycleLimit,
              request_where);
    $fdisplay(result_fd, "worst_cycles_after_reset %0d at %0s", worst_recovery, recovery_where);
    $fdisplay(result_fd, "words_checked %0d", words_checked);
    $fdisplay(result_fd, "root_delay_from_clk_smp_a %0s", span(delay_a_min, delay_a_max));
    $fdisplay(result_fd, "root_delay_from_clk_smp_b %0s", span(delay_b_min, delay_b_max));
    -> report_now;
    #0.001;
    write_statistics();
    $fdisplay(result_fd, "errors %0d", errors);
    $fdisplay(result_fd, "phase_misses %0d", phase_misses);
    $fdisplay(result_fd, "simulated_ns %0.0f", $realtime);
    $fdisplay(result_fd, "stopped_early %0d", stopped_early);
    $fdisplay(result_fd, "result %0s", pass ? "PASS" : "FAIL");
    $fclose(result_fd);
    $display("SWITCH %0s run %0s: %0d + %0d switches, %0d core resets, %0d errors, %0d phase misses",
             pass ? "PASS" : "FAIL", run_name, count_a_to_b, count_b_to_a, count_resets, errors, phase_misses);
    $finish;
  endtask

  // A broken netlist is stopped early on output failures, so that a fault
  // run stays short. Short phases never stop a run, because every switch
  // must be measured.
  localparam int StopAfter = 1000;

  always @(errors)
    if (errors >= StopAfter && !stopped_early) begin
      stopped_early = 1'b1;
      fail($sformatf("stopped after %0d failures", StopAfter));
      write_result();
    end

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    real limit_ns;
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("reset_every=%d", reset_every));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("result=%s", result_path));
    void'($value$plusargs("netlist=%s", netlist_name));
    rng = seed;
    for (int i = 0; i < HistSize; i++) hist[i] = '0;
    preload_memories(seed);

`ifdef SWITCH_SDF
    if (!$value$plusargs("sdf=%s", sdf_path)) begin
      $display("SWITCH FAIL: SDF run without +sdf=");
      $finish;
    end
    $sdf_annotate(sdf_path, dut);
    $display("SDF annotation of %0s finished", sdf_path);
    $fflush();
`endif

    if ($test$plusargs("heartbeat"))
      fork
        forever begin
          #1000;
          $display("heartbeat %0.0f ns, %0s", $realtime, activity);
          $fflush();
        end
      join_none

    // watchdog, about four times the expected run
    limit_ns = 20000.0 + 8000.0 * switches;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog, run longer than %0.0f ns", limit_ns));
        write_result();
      end
    join_none

    run_clocks();
    power_up();
    activity = "first enable at rate A";
    in_switch = 1'b1;
    expect_end(1'b0, 1'b1);
    reg_write(AddrControl, 32'h1);
    wait_output(activity, 20000.0);
    in_switch = 1'b0;
    open_gates();

    // Without core resets a sweep runs across all switches and no capture is started.
    if (reset_every <= 0) start_sweep();
    for (int number = 1; number <= 2 * switches; number++) begin
      rate_switch(number);
      if (reset_every > 0 && number % reset_every == 0) begin
        if (captures_started == 0) start_capture();
        core_reset(number / reset_every);
        start_sweep();
      end
    end
    write_result();
  end

endmodule
