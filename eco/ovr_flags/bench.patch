diff -ruN a/tb/tical_tb.sv b/tb/tical_tb.sv
--- a/tb/tical_tb.sv
+++ b/tb/tical_tb.sv
@@ -196,6 +196,7 @@
   typedef enum int {ModeRandom, ModeRails, ModeGolden} stream_mode_t;
 
   logic [51:0]  hist [HistSize];
+  real          edge_time [HistSize];
   logic [63:0]  golden [8774];
   int           stream_index = 0;
   bit           stream_on_b  = 1'b0;
@@ -204,10 +205,12 @@
   bit   [3:0]   lane_fixed   = '0;
   logic [12:0]  lane_value [4];
   int           golden_start = Never;
+  logic [3:0]   ovr_pulses [int];
   event         stream_tick;
 
   initial begin
     for (int j = 0; j < HistSize; j++) hist[j] = '0;
+    for (int j = 0; j < HistSize; j++) edge_time[j] = 0.0;
     for (int k = 0; k < 4; k++) lane_value[k] = '0;
   end
 
@@ -236,6 +239,10 @@
       word[12 * k +: 12] = sample[11:0];
       word[48 + k]       = sample[12];
     end
+    if (ovr_pulses.exists(index)) begin
+      word[51:48] = word[51:48] | ovr_pulses[index];
+      ovr_pulses.delete(index);
+    end
     return word;
   endfunction
 
@@ -245,6 +252,7 @@
     logic [51:0] word;
     #1;
     stream_index++;
+    edge_time[stream_index & HistMask] = $realtime - 1.0;
     score_output(stream_index);
     word = make_word(stream_index + 1);
     hist[(stream_index + 1) & HistMask] = word;
@@ -267,6 +275,61 @@
   `include "tical_tb_model.sv"
 
   // ---------------------------------------------------------------------------
+  // Overrange flags
+  // ---------------------------------------------------------------------------
+
+  // Entry i of flag_sets holds the lanes set at edge i, one edge after the
+  // word appeared on cor_*. Each lane counts sets from its flag_clear edge.
+  logic [3:0] flag_sets  [HistSize];
+  int         flag_clear [4] = '{Never, Never, Never, Never};
+  int         flag_first [4] = '{Never, Never, Never, Never};
+
+  initial for (int j = 0; j < HistSize; j++) flag_sets[j] = '0;
+
+  function automatic void record_overrange(int point);
+    logic [3:0] lanes;
+    lanes = (cor_valid && rst_core_n) ? cor_ovr : 4'b0;
+    flag_sets[(point + 1) & HistMask] = lanes;
+    for (int k = 0; k < 4; k++)
+      if (lanes[k] && flag_first[k] == Never && point + 1 >= flag_clear[k]) flag_first[k] = point + 1;
+  endfunction
+
+  // flags seen by a read made at edge `at`
+  function automatic logic [3:0] flags_at(int at);
+    logic [3:0] flags;
+    for (int k = 0; k < 4; k++) flags[k] = (flag_first[k] <= at - 1);
+    return flags;
+  endfunction
+
+  // A write made at edge `at` keeps a set from the word that leaves in its
+  // own cycle, which lands on edge `at`.
+  function automatic void flags_clear(logic [3:0] lanes, int at);
+    int from;
+    for (int k = 0; k < 4; k++) begin
+      if (!lanes[k] || flag_clear[k] == Never) continue;
+      from = (at > flag_clear[k]) ? at : flag_clear[k];
+      if (stream_index + 1 - from > 1024) fail($sformatf("bench: overrange clear at edge %0d is %0d edges old", at,
+                                                         stream_index + 1 - from));
+      flag_clear[k] = from;
+      flag_first[k] = Never;
+      for (int i = from; i <= stream_index + 1 && flag_first[k] == Never; i++)
+        if (flag_sets[i & HistMask][k]) flag_first[k] = i;
+    end
+  endfunction
+
+  // The core flops clear some cycles into the reset, so every set from its
+  // start to its release is dropped.
+  function automatic void flags_reset(int from);
+    for (int k = 0; k < 4; k++) begin
+      flag_clear[k] = from;
+      flag_first[k] = Never;
+    end
+  endfunction
+
+  always @(negedge rst_core_n) flags_reset(Never);
+  always @(posedge rst_core_n) flags_reset(stream_index + 1);
+
+  // ---------------------------------------------------------------------------
   // Output scoreboard
   // ---------------------------------------------------------------------------
 
@@ -279,6 +342,7 @@
   logic [63:0] apply_candidates;
   int          apply_checks    = 0;
   int          applies_checked = 0;
+  int          apply_alive     = 0;
 
   bit          measure_latency = 1'b0;
   int          latency_seen    = 0;
@@ -315,6 +379,7 @@
         if (chosen < 0) chosen = apply_lo + b;
       end
     if (apply_checks > 0) applies_checked++;
+    apply_alive = alive;
     if (alive > 1 && apply_checks > 0) note($sformatf("APPLY switch-over word not unique (%0d candidates)", alive));
     switch_word   = (chosen < 0) ? apply_hi + 1 : chosen;
     apply_pending = 1'b0;
@@ -328,6 +393,7 @@
 
     word = point + 1 - Latency;
     seen = {cor_ovr, cor_data};
+    record_overrange(point);
 
     if (apply_pending && apply_hi_known && word - 1 > apply_hi + 1) resolve_apply();
     if (!armed || word < 4) return;
@@ -431,6 +497,20 @@
     #1;
   endtask
 
+  // A core-domain transfer that does not wait is acknowledged four clk_cfg
+  // cycles after the edge that takes its request, and is made at the fifth
+  // clk_core edge after that edge. CORE_STATUS waits only while clk_core is
+  // stopped, and no flag can change then.
+  function automatic int access_edge(real ack_time);
+    real request_at;
+    int  first;
+    if (host_on_test) return stream_index;
+    request_at = ack_time - 1.0 - 4.0 * PeriodCfg;
+    first      = stream_index;
+    while (first > stream_index - 64 && edge_time[(first - 1) & HistMask] > request_at) first--;
+    return first + 4;
+  endfunction
+
   bit          host_go = 1'b0;
   bit          job_we;
   logic [15:0] job_addr;
@@ -440,6 +520,29 @@
   bit          job_check;
   logic [31:0] job_expected;
   string       job_name;
+  logic [31:0] status_flags = '0;
+  int          status_edge  = 0;
+
+  // Every CORE_STATUS read is compared as a whole word. Callers give bits
+  // 6:0, the flag model gives bits 11:8, and the other bits read zero.
+  function automatic void track_core_status();
+    if (!host_last_acked) begin
+      if (job_we && job_wdata[11:8] != '0) fail("bench: a cut CORE_STATUS write leaves the overrange flags unknown");
+      return;
+    end
+    status_edge = access_edge(host_ack_time);
+    if (job_we) begin
+      flags_clear(job_wdata[11:8], status_edge);
+      return;
+    end
+    status_flags = {20'b0, flags_at(status_edge), 8'b0};
+    if (job_check) begin
+      if (job_expected[11:8] != '0) fail($sformatf("bench: %0s expects overrange bits of its own", job_name));
+      job_expected = job_expected | status_flags;
+    end else if ((job_rdata & 32'hFFFF_FF88) != status_flags)
+      fail($sformatf("CORE_STATUS (0x%04h) reads 0x%08h, expected flags %04b at edge %0d and bits 31:12, 7, 3 clear",
+                     job_addr, job_rdata, status_flags[11:8], status_edge));
+  endfunction
 
   // One transfer by the handshake. It returns one cycle after the
   // acknowledge, with reg_req still high when hold is set. A configuration
@@ -485,6 +588,7 @@
         2'd2:    shadow[job_addr[3:2]].delay  = job_wdata[15:0];
         default: ;
       endcase
+    if (job_addr == AddrCoreStatus) track_core_status();
     if (host_last_acked && job_check && job_rdata !== job_expected)
       fail($sformatf("%0s (0x%04h) reads 0x%08h, expected 0x%08h", job_name, job_addr, job_rdata, job_expected));
 
@@ -905,8 +1009,8 @@
   // Each run is its own process so that no single coroutine grows too
   // large for the C++ compiler.
   bit    started = 1'b0;
-  string known [12] = '{"stream_a", "stream_b", "stream_sweep_b", "workload", "registers", "sums", "reset_core",
-                        "reset_cfg", "reset_min", "rate_switch", "collisions", "shift"};
+  string known [13] = '{"stream_a", "stream_b", "stream_sweep_b", "workload", "registers", "sums", "reset_core",
+                        "reset_cfg", "reset_min", "rate_switch", "collisions", "shift", "overrange"};
 
   initial begin
     $timeformat(-9, 1, " ns", 12);
@@ -934,5 +1038,6 @@
   initial begin wait (started); if (test_name == "rate_switch")    begin run_rate_switch();    finish_run(); end end
   initial begin wait (started); if (test_name == "collisions")     begin run_collisions();     finish_run(); end end
   initial begin wait (started); if (test_name == "shift")          begin run_shift();          finish_run(); end end
+  initial begin wait (started); if (test_name == "overrange")      begin run_overrange();      finish_run(); end end
 
 endmodule
diff -ruN a/tb/tical_tb_runs.sv b/tb/tical_tb_runs.sv
--- a/tb/tical_tb_runs.sv
+++ b/tb/tical_tb_runs.sv
@@ -914,8 +914,8 @@
 
       wait_stream(2100);
       reg_read(AddrCoreStatus, data);
-      if (data != 32'h0 && data != CaptureDone)
-        fail($sformatf("CORE_STATUS 0x%02h after a CAPTURE cut in cycle %0d, a duplicate or a stuck capture", data,
+      if (data != status_flags && data != (CaptureDone | status_flags))
+        fail($sformatf("CORE_STATUS 0x%03h after a CAPTURE cut in cycle %0d, a duplicate or a stuck capture", data,
                        cycle));
       reg_write(AddrCoreStatus, CaptureDone);
     end
@@ -1466,3 +1466,201 @@
       leave_shift();
     end
   endtask
+
+  // ===========================================================================
+  // overrange
+  // ===========================================================================
+
+  int grid_step   = 25;
+  int grid_offset = 0;
+
+  // The flag model must agree with the flags that the test expects.
+  task automatic status_expect(logic [31:0] base, logic [3:0] flags, string what);
+    reg_expect(AddrCoreStatus, base, what);
+    if (status_flags[11:8] != flags)
+      fail($sformatf("bench: overrange model gives %04b, the test %04b (%0s)", status_flags[11:8], flags, what));
+  endtask
+
+  task automatic pulse_overrange(logic [3:0] lanes);
+    ovr_pulses[stream_index + 2] = lanes;
+    wait_stream(16);
+  endtask
+
+  // Every core-domain access started at a grid point is made at the same
+  // edge after it, and an APPLY made at edge E switches at word E + 1. The
+  // switch-over word therefore places the grid on the stream without the
+  // acknowledge timing that access_edge assumes, and the two must agree.
+  task automatic calibrate_grid();
+    int grid;
+    int made;
+
+    grid_step = stream_on_b ? 20 : 25;
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      write_coefficients(random_coefficients());
+      host_grid();
+      grid = stream_index;
+      apply_coefficients();
+      made = access_edge(host_ack_time);
+      wait (!apply_pending);
+      if (apply_alive == 1) break;
+    end
+    if (apply_alive != 1) fail("APPLY switch-over word not unique in three attempts");
+    if (switch_word != made + 1)
+      fail($sformatf("APPLY made at edge %0d switched at word %0d", made, switch_word));
+    grid_offset = switch_word - 1 - grid;
+    note($sformatf("rate %0s: a grid-aligned write is made %0d edges after the grid point", stream_on_b ? "B" : "A",
+                   grid_offset));
+  endtask
+
+  // Lane k gets an overrange word (round + k) % 4 - 1 words after word
+  // E - 12, the last one that a read at edge E sees. Word E - 12 is on cor_*
+  // from edge E - 2 and sets its flag at edge E - 1. A write 1 to clear at
+  // edge E keeps offsets 1 and 2, set in its own cycle or later.
+  task automatic flag_timing(bit clear);
+    int         grid;
+    int         made;
+    int         target;
+    int         offset;
+    int         word;
+    logic [3:0] flags;
+    string      what;
+
+    for (int round = 0; round < 4; round++) begin
+      reg_write(AddrCoreStatus, 32'hF00);
+      host_grid();
+      grid   = stream_index;
+      target = grid + grid_step + grid_offset;
+      flags  = '0;
+      for (int k = 0; k < 4; k++) begin
+        offset = (round + k) % 4 - 1;
+        word   = target - 12 + offset;
+        ovr_pulses[word] = (ovr_pulses.exists(word) ? ovr_pulses[word] : 4'b0) | 4'(1 << k);
+        flags[k] = clear ? (offset >= 1) : (offset <= 0);
+      end
+
+      host_grid();
+      if (stream_index != grid + grid_step) fail($sformatf("grid points %0d edges apart", stream_index - grid));
+      what = $sformatf("%0s at edge %0d, round %0d, rate %0s", clear ? "write 1 to clear" : "read", target, round,
+                       stream_on_b ? "B" : "A");
+      if (clear) reg_write(AddrCoreStatus, 32'hF00);
+      else status_expect(32'h0, flags, {"CORE_STATUS ", what});
+      made = access_edge(host_ack_time);
+      if (made != target) fail($sformatf("%0s made at edge %0d", what, made));
+
+      wait_stream(8);
+      status_expect(32'h0, clear ? flags : 4'hF, {"CORE_STATUS after the ", what});
+    end
+  endtask
+
+  task automatic run_overrange();
+    int         start;
+    logic [3:0] flags;
+    int         order [4] = '{2, 0, 3, 1};
+
+    // every check of registers first
+    run_registers();
+    run_limit_ns = $realtime + 500000.0;
+
+    // clean stream, correction at rate A
+    stream_mode = ModeRandom;
+    ovr_percent = 0;
+    lane_fixed  = '0;
+    reg_write(AddrIrqEnable, 32'hFFFF_FFFF);
+    reg_expect(AddrIrqEnable, 32'h70, "IRQ_ENABLE after writing ones");
+    reg_write(AddrCoreStatus, 32'hFFFF_FFFF);
+    write_coefficients(random_coefficients());
+    apply_coefficients();
+    wait_apply_idle();
+    enable_correction(1'b0);
+    wait_checked(100);
+    status_expect(32'h0, 4'b0, "CORE_STATUS with no overrange word");
+    expect_irq(1'b0, "with no status flag");
+
+    // set and clear cycles at rate A
+    calibrate_grid();
+    flag_timing(1'b0);
+    flag_timing(1'b1);
+
+    // each lane alone
+    foreach (order[i]) begin
+      reg_write(AddrCoreStatus, 32'hF00);
+      pulse_overrange(4'(1 << order[i]));
+      status_expect(32'h0, 4'(1 << order[i]), $sformatf("CORE_STATUS after an overrange word in lane %0d", order[i]));
+    end
+
+    // held, and cleared one bit at a time
+    reg_write(AddrCoreStatus, 32'hF00);
+    pulse_overrange(4'hF);
+    flags = 4'hF;
+    wait_stream(2000);
+    status_expect(32'h0, flags, "CORE_STATUS 2,000 words after one overrange word");
+    expect_irq(1'b0, "with every overrange flag set");
+    foreach (order[i]) begin
+      reg_write(AddrCoreStatus, 32'h0);
+      status_expect(32'h0, flags, "CORE_STATUS after writing zero");
+      reg_write(AddrCoreStatus, 32'hFFFF_F0FF);
+      status_expect(32'h0, flags, "CORE_STATUS after writing ones outside bits 11:8");
+      reg_write(AddrCoreStatus, 32'h100 << order[i]);
+      flags[order[i]] = 1'b0;
+      status_expect(32'h0, flags, $sformatf("CORE_STATUS after clearing OVERRANGE %0d", order[i]));
+    end
+
+    // other CORE_STATUS bits and the interrupt
+    pulse_overrange(4'hF);
+    reg_write(AddrCommand, CmdCapture, 1'b1);
+    status_expect(CaptureBusy, 4'hF, "CORE_STATUS during a capture with the flags set");
+    wait_core_flag(CaptureDone, "CAPTURE_DONE");
+    status_expect(CaptureDone, 4'hF, "CORE_STATUS after a capture with the flags set");
+    expect_irq(1'b1, "with CAPTURE_DONE set");
+    reg_write(AddrCoreStatus, 32'hF00);
+    status_expect(CaptureDone, 4'h0, "CORE_STATUS after clearing the flags alone");
+    locate_record(start);
+    if (start >= 0) check_timestamp(start);
+    pulse_overrange(4'b0100);
+    reg_write(AddrCommand, 32'h0);
+    status_expect(CaptureDone | CommandError, 4'b0100, "CORE_STATUS after a refused command");
+    reg_write(AddrCoreStatus, CaptureDone | CommandError);
+    status_expect(32'h0, 4'b0100, "CORE_STATUS after clearing CAPTURE_DONE and COMMAND_ERROR");
+    expect_irq(1'b0, "with only OVERRANGE 2 set");
+    run_sweep(4'h1);
+    status_expect(32'h0, 4'b0100, "CORE_STATUS after a sweep");
+    check_sums(4'h1, "after a sweep with an overrange flag set");
+
+    // overrange words with cor_valid low
+    disable_correction();
+    release_valid();
+    reg_write(AddrCoreStatus, 32'hF00);
+    ovr_percent = 100;
+    wait_stream(300);
+    status_expect(32'h0, 4'h0, "CORE_STATUS after 300 overrange words with the correction disabled");
+    run_capture(start);
+    if (start >= 0) for (int k = 0; k < 4; k++) check_record(k, 100, "of overrange words");
+    status_expect(32'h0, 4'h0, "CORE_STATUS after capturing overrange words with the correction disabled");
+    enable_correction(1'b0);
+    status_expect(32'h0, 4'hF, "CORE_STATUS with every word overrange");
+
+    // core reset clears, configuration reset keeps
+    ovr_percent = 0;
+    wait_stream(20);
+    core_reset_pulse(150.0);
+    status_expect(32'h0, 4'h0, "CORE_STATUS after a core reset");
+    resume_correction();
+    status_expect(32'h0, 4'h0, "CORE_STATUS once the correction resumed after a core reset");
+    pulse_overrange(4'b1001);
+    status_expect(32'h0, 4'b1001, "CORE_STATUS after an overrange word following a core reset");
+    cfg_reset_pulse(150.0);
+    status_expect(32'h0, 4'b1001, "CORE_STATUS after a configuration reset");
+    settle_rate_a("rate A after a configuration reset");
+
+    // set and clear cycles at rate B
+    switch_rate(1'b1);
+    enable_correction(1'b1);
+    calibrate_grid();
+    flag_timing(1'b0);
+    flag_timing(1'b1);
+    reg_write(AddrCoreStatus, 32'hF00);
+    pulse_overrange(4'b0110);
+    reg_write(AddrCoreStatus, 32'h400);
+    status_expect(32'h0, 4'b0010, "CORE_STATUS after clearing OVERRANGE 2 at rate B");
+    disable_correction();
+  endtask
