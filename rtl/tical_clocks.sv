// =============================================================================
// tical_clocks.sv
// Clock switches, rate register and reset sequencing
// =============================================================================

module tical_clocks (
  input  logic clk_smp_a,
  input  logic clk_smp_b,
  input  logic clk_cfg,
  input  logic clk_test,
  input  logic test_mode,
  input  logic scan_enable,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic rate_select_cfg,
  input  logic correct_enable_cfg,
  input  logic rate_hold,
  output logic clk_core,
  output logic clk_conf,
  output logic rst_core_sync_n,
  output logic rst_conf_sync_n,
  output logic rst_port_sync_n,
  output logic rate_active,
  output logic rate_pending,
  output logic correct_enable,
  output logic clock_ready,
  output logic scan_exit_core,
  output logic scan_exit_conf
);

  // ---------------------------------------------------------------------------
  // Switch resets
  // ---------------------------------------------------------------------------

  logic run_a;
  logic run_b;
  logic run_cfg;

  tical_sync #(.FALLING_EDGE(1'b1)) u_run_a_sync (
    .clk   (clk_smp_a),
    .rst_n (rst_core_n),
    .clear (1'b0),
    .d     (1'b1),
    .q     (run_a)
  );

  tical_sync #(.FALLING_EDGE(1'b1)) u_run_b_sync (
    .clk   (clk_smp_b),
    .rst_n (rst_core_n),
    .clear (1'b0),
    .d     (1'b1),
    .q     (run_b)
  );

  tical_sync #(.FALLING_EDGE(1'b1)) u_run_cfg_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .clear (1'b0),
    .d     (1'b1),
    .q     (run_cfg)
  );

  // ---------------------------------------------------------------------------
  // Core switch
  // ---------------------------------------------------------------------------

  logic [2:0] core_select;
  logic [2:0] core_clear_n;
  logic [2:0] core_enable;

  // The switch takes the rate from a copy on the falling edge of clk_core.
  // Its enables load on the falling edge of their own input, ahead of the
  // core tree, so from the rising edge the path had half a period less the
  // tree's insertion. The copy resets to rate A with rate_active.
  logic rate_switch;

  always_ff @(negedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      rate_switch <= 1'b0;
    end else begin
      rate_switch <= rate_active;
    end
  end

  // inputs: 0 clk_smp_a, 1 clk_smp_b, 2 clk_test
  assign core_select[0] = ~test_mode & ~rate_switch & run_a;
  assign core_select[1] = ~test_mode & rate_switch & run_b;
  assign core_select[2] = test_mode;

  assign core_clear_n[0] = ~test_mode;
  assign core_clear_n[1] = ~test_mode;
  assign core_clear_n[2] = test_mode;

  tical_clock_switch #(.INPUTS(3)) u_core_switch (
    .clk_in  ({clk_test, clk_smp_b, clk_smp_a}),
    .select  (core_select),
    .clear_n (core_clear_n),
    .enable  (core_enable),
    .clk_out (clk_core)
  );

  // ---------------------------------------------------------------------------
  // Configuration switch
  // ---------------------------------------------------------------------------

  logic [1:0] conf_select;
  logic [1:0] conf_clear_n;

  assign conf_select[0] = ~test_mode & run_cfg;
  assign conf_select[1] = test_mode;

  assign conf_clear_n[0] = ~test_mode;
  assign conf_clear_n[1] = test_mode;

  tical_clock_switch #(.INPUTS(2)) u_conf_switch (
    .clk_in  ({clk_test, clk_cfg}),
    .select  (conf_select),
    .clear_n (conf_clear_n),
    .enable  (),
    .clk_out (clk_conf)
  );

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------

  logic core_stopped;
  logic core_reset_n;
  logic core_reset_sync_n;
  logic conf_reset_sync_n;
  logic core_in_reset;
  logic conf_in_reset;
  logic port_in_reset;
  logic port_reset_n;
  logic port_reset_sync_n;

  // Each reset synchronizer holds the asserted state as a one, so that its
  // output starts released and the power-up reset is an edge for every flop
  // even in a simulator that starts all flops at zero.

  // The core flops clear only once clk_core has stopped at the switch. In
  // shift the synchronizer is held clear while rst_core_n is asserted, so the
  // output mux sees two low inputs whenever test_mode changes.
  assign core_stopped = ~|core_enable;
  assign core_reset_n = rst_core_n | (~core_stopped & ~test_mode);

  tical_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .clear (1'b0),
    .d     (1'b0),
    .q     (core_in_reset)
  );

  assign core_reset_sync_n = ~core_in_reset;

  tical_sync #(.RESET_VALUE(1'b1)) u_conf_reset_sync (
    .clk   (clk_conf),
    .rst_n (rst_cfg_n),
    .clear (1'b0),
    .d     (1'b0),
    .q     (conf_in_reset)
  );

  assign conf_reset_sync_n = ~conf_in_reset;

  // handshake reset, both ports asserted
  assign port_reset_n = rst_cfg_n | rst_core_n;

  tical_sync #(.RESET_VALUE(1'b1)) u_port_reset_sync (
    .clk   (clk_conf),
    .rst_n (port_reset_n),
    .clear (1'b0),
    .d     (1'b0),
    .q     (port_in_reset)
  );

  assign port_reset_sync_n = ~port_in_reset;

  // shift bypass
  assign rst_core_sync_n = test_mode ? rst_core_n : core_reset_sync_n;
  assign rst_conf_sync_n = test_mode ? rst_cfg_n : conf_reset_sync_n;
  assign rst_port_sync_n = test_mode ? port_reset_n : port_reset_sync_n;

  // ---------------------------------------------------------------------------
  // Configuration inputs in clk_core
  // ---------------------------------------------------------------------------

  logic rate_request;
  logic enable_request;
  logic enable_request_late;
  logic enable_taken;

  tical_sync u_rate_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .clear (1'b0),
    .d     (rate_select_cfg),
    .q     (rate_request)
  );

  tical_sync u_enable_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .clear (1'b0),
    .d     (correct_enable_cfg),
    .q     (enable_request)
  );

  // Both CONTROL bits load at one clk_cfg edge, and either synchronizer may
  // resolve a cycle after the other. A rising enable is taken one cycle after
  // its synchronizer, so it is seen no earlier than a rate change written with
  // it; a falling enable is taken at once.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      enable_request_late <= 1'b0;
    end else begin
      enable_request_late <= enable_request;
    end
  end

  assign enable_taken = enable_request & enable_request_late;

  // ---------------------------------------------------------------------------
  // Switch state in clk_core
  // ---------------------------------------------------------------------------

  logic [2:0] enable_seen;

  for (genvar i = 0; i < 3; i++) begin : seen
    tical_sync u_enable_seen_sync (
      .clk   (clk_core),
      .rst_n (rst_core_sync_n),
      .clear (1'b0),
      .d     (core_enable[i]),
      .q     (enable_seen[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Rate register and correction enable
  // ---------------------------------------------------------------------------

  logic       rate_next;
  logic [2:0] selected_active;
  logic [2:0] selected_next;
  logic       switch_busy;

  // A switch runs from the edge that loads the rate register until the
  // enables seen in clk_core are those of the loaded rate. The register holds
  // through it, so one switch ends before the next starts.
  assign selected_active[0] = ~test_mode & ~rate_active;
  assign selected_active[1] = ~test_mode & rate_active;
  assign selected_active[2] = test_mode;

  assign switch_busy = enable_seen != selected_active;

  assign rate_next = (rate_hold | correct_enable | switch_busy) ? rate_active : rate_request;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      rate_active <= 1'b0;
    end else begin
      rate_active <= rate_next;
    end
  end

  assign rate_pending = rate_active ^ rate_request;

  // Readiness is judged against the rate about to be loaded, so it falls in
  // the same cycle as a rate change and the enable cannot rise on the old clock.
  assign selected_next[0] = ~test_mode & ~rate_next;
  assign selected_next[1] = ~test_mode & rate_next;
  assign selected_next[2] = test_mode;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      clock_ready <= 1'b0;
    end else begin
      clock_ready <= (enable_seen == selected_next);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      correct_enable <= 1'b0;
    end else begin
      correct_enable <= enable_taken & ~rate_pending & clock_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan exit
  // ---------------------------------------------------------------------------

  // A shift leaves random words in the register port's handshake and in the
  // core's command strobes, from which the port can lock up. They are
  // cleared at the first capture edge after a shift, which these two flops
  // find. Both stay out of the chains, as the switch flops do, so that they
  // see scan_en at every edge.
  logic scan_seen_core;
  logic scan_seen_conf;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      scan_seen_core <= 1'b0;
    end else begin
      scan_seen_core <= scan_enable;
    end
  end

  always_ff @(posedge clk_conf or negedge rst_port_sync_n) begin
    if (!rst_port_sync_n) begin
      scan_seen_conf <= 1'b0;
    end else begin
      scan_seen_conf <= scan_enable;
    end
  end

  assign scan_exit_core = scan_seen_core & ~scan_enable;
  assign scan_exit_conf = scan_seen_conf & ~scan_enable;

endmodule
