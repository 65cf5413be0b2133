// =============================================================================
// tical_regs.sv
// Register port, domain handshake and register file
// =============================================================================

module tical_regs (
  // configuration side
  input  logic        clk_conf,
  input  logic        rst_conf_n,
  input  logic        rst_port_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        rate_select_cfg,
  output logic        correct_enable_cfg,

  // core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_enable,
  input  logic        scan_exit_core,
  input  logic        scan_exit_conf,
  input  logic        rate_active,
  input  logic        rate_pending,
  input  logic        correct_enable,
  input  logic        clock_ready,

  // correction path
  output logic [63:0] coef_offset,
  output logic [63:0] coef_gain,
  output logic [63:0] coef_delay,
  output logic        coef_apply,
  input  logic        apply_busy,
  input  logic [3:0]  word_ovr,

  // capture unit
  output logic        capture_start,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic [31:0] capture_timestamp,
  output logic        record_read,
  output logic [1:0]  record_lane,
  output logic [9:0]  record_word,
  input  logic [31:0] record_data,
  input  logic        record_valid,

  // fit engine
  output logic        sweep_start,
  output logic [3:0]  sweep_lanes,
  input  logic        sweep_busy,
  input  logic        sweep_done,
  output logic        sums_clear,
  output logic [31:0] theta0,
  output logic [31:0] omega,
  output logic [63:0] estimate_a,
  output logic [63:0] estimate_b,
  output logic [63:0] estimate_c,
  output logic        table_access,
  output logic        table_write,
  output logic        table_select,
  output logic [7:0]  table_index,
  output logic [15:0] table_wdata,
  input  logic [15:0] table_rdata,
  input  logic        table_ready,
  output logic [1:0]  sum_lane,
  output logic [3:0]  sum_index,
  output logic        command_load,
  input  logic [39:0] sum_data
);

  localparam logic [31:0] ID_VALUE   = 32'h5449_4341;
  localparam logic [15:0] GAIN_RESET = 16'h8000;

  // ===========================================================================
  // Configuration domain
  // ===========================================================================

  logic        core_ack;
  logic [31:0] core_rdata;
  logic        ack;
  logic [31:0] rdata;
  logic        irq;
  logic        irq_core;

  logic        request;
  logic        reply_cycle;
  logic        ack_seen;
  logic        abandon;
  logic        handshake_idle;
  logic        core_take;
  logic        core_reply;
  logic        conf_space;
  logic        conf_serve;
  logic [31:0] conf_rdata;
  logic [1:0]  control;
  logic [3:0]  status;
  logic [3:0]  status_core;
  logic        rate_pending_core;

  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  // ---------------------------------------------------------------------------
  // Status and interrupt synchronizers
  // ---------------------------------------------------------------------------

  // rate_pending arrives as a comparison of two clk_core flops, so it is
  // registered here to keep glitches out of its synchronizer.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rate_pending_core <= 1'b0;
    end else begin
      rate_pending_core <= rate_pending;
    end
  end

  assign status_core = {rate_pending_core, correct_enable, rate_active, clock_ready};

  for (genvar b = 0; b < 4; b++) begin : g_status_sync
    tical_sync u_sync (
      .clk   (clk_conf),
      .rst_n (rst_conf_n),
      .clear (1'b0),
      .d     (status_core[b]),
      .q     (status[b])
    );
  end

  tical_sync u_irq_sync (
    .clk   (clk_conf),
    .rst_n (rst_conf_n),
    .clear (1'b0),
    .d     (irq_core),
    .q     (irq)
  );

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  assign conf_space     = reg_addr[15:8] == 8'h00;
  assign handshake_idle = ~request & ~ack_seen;
  assign core_reply     = request & ack_seen & ~abandon;
  assign conf_serve     = reg_req & conf_space & ~ack & ~core_reply;

  // reply_cycle blocks the cycle of reg_ack, in which the host still holds the
  // finished transfer and a core reset may already have cleared ack_seen.
  // abandon is the only configuration-reset flop in this term, and its reset
  // can only clear the term, so a reset edge never starts a transfer.
  assign core_take = reg_req & ~conf_space & handshake_idle & ~reply_cycle & ~abandon;

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------

  // The held copy follows the bus whenever no transfer is open, so its load
  // enable does not depend on the configuration reset and the copy taken with
  // the request is always whole.
  tical_regs_word #(
    .WIDTH (49)
  ) u_held (
    .clk         (clk_conf),
    .rst_n       (rst_port_n),
    .scan_enable (scan_enable),
    .load        (reg_req & ~request),
    .d           ({reg_we, reg_addr, reg_wdata}),
    .q           ({held_write, held_addr, held_wdata})
  );

  // Only a joint reset clears the request, so that a configuration reset
  // alone never cuts a transfer that clk_core may already have seen.
  always_ff @(posedge clk_conf or negedge rst_port_n) begin
    if (!rst_port_n) begin
      request     <= 1'b0;
      reply_cycle <= 1'b0;
    end else if (scan_exit_conf) begin
      request     <= 1'b0;
      reply_cycle <= 1'b0;
    end else begin
      reply_cycle <= request & ack_seen;
      if (request & ack_seen) begin
        request <= 1'b0;
      end else if (core_take) begin
        request <= 1'b1;
      end
    end
  end

  tical_sync u_ack_sync (
    .clk   (clk_conf),
    .rst_n (rst_port_n),
    .clear (scan_exit_conf),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Set by a configuration reset. The transfer still in flight then ends
  // without reg_ack, and no new one starts until the handshake is idle.
  always_ff @(posedge clk_conf or negedge rst_conf_n) begin
    if (!rst_conf_n) begin
      abandon <= 1'b1;
    end else if (scan_exit_conf) begin
      abandon <= 1'b1;
    end else if (handshake_idle) begin
      abandon <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_comb begin
    case (reg_addr[7:0])
      8'h00:   conf_rdata = ID_VALUE;
      8'h01:   conf_rdata = {30'd0, control};
      8'h02:   conf_rdata = {28'd0, status};
      default: conf_rdata = '0;
    endcase
  end

  always_ff @(posedge clk_conf or negedge rst_conf_n) begin
    if (!rst_conf_n) begin
      control <= '0;
    end else if (conf_serve & reg_we & (reg_addr[7:0] == 8'h01)) begin
      control <= reg_wdata[1:0];
    end
  end

  assign correct_enable_cfg = control[0];
  assign rate_select_cfg    = control[1];

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_conf or negedge rst_conf_n) begin
    if (!rst_conf_n) begin
      ack   <= 1'b0;
      rdata <= '0;
    end else if (scan_exit_conf) begin
      ack   <= 1'b0;
      rdata <= '0;
    end else if (core_reply) begin
      ack   <= 1'b1;
      rdata <= held_write ? '0 : core_rdata;
    end else if (conf_serve) begin
      ack   <= 1'b1;
      rdata <= reg_we ? '0 : conf_rdata;
    end else begin
      ack   <= 1'b0;
      rdata <= '0;
    end
  end

  // The chains pass through these registers, so the port is held low while
  // scan_en is high, as scan_out is while it is low
  assign reg_ack   = ack & ~scan_enable;
  assign reg_rdata = rdata & {32{~scan_enable}};
  assign reg_irq   = irq & ~scan_enable;

  // ===========================================================================
  // Core domain
  // ===========================================================================

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_ACCESS,
    PORT_TABLE,
    PORT_RECORD,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;

  logic        request_seen;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;

  logic        hit_command;
  logic        hit_status;
  logic        hit_irq_enable;
  logic        hit_timestamp;
  logic        hit_theta0;
  logic        hit_omega;
  logic        hit_coef;
  logic        hit_estimate;
  logic        hit_sum;
  logic        hit_table;
  logic        hit_record;
  logic [1:0]  lane;

  logic        apply_command;
  logic        access_wait;
  logic        first_access;
  logic        access_go;
  logic        write_go;

  logic [3:0]  command_code;
  logic        command_single;
  logic        command_refused;
  logic        command_go;

  logic        capture_done_flag;
  logic        sweep_done_flag;
  logic        command_error;
  logic [3:0]  overrange;
  logic [2:0]  irq_enable;
  logic [2:0]  status_events;

  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [15:0] coef_value;
  logic [15:0] estimate_value;
  logic [31:0] sum_word;
  logic        rdata_load;
  logic [31:0] rdata_next;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  tical_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .clear (scan_exit_core),
    .d     (request),
    .q     (request_seen)
  );

  assign command_load = (port_state == PORT_IDLE) & request_seen;

  tical_regs_word #(
    .WIDTH (49)
  ) u_cmd (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_enable (scan_enable),
    .load        (command_load),
    .d           ({held_write, held_addr, held_wdata}),
    .q           ({cmd_write, cmd_addr, cmd_wdata})
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign hit_command    = cmd_addr == 16'h0100;
  assign hit_status     = cmd_addr == 16'h0101;
  assign hit_irq_enable = cmd_addr == 16'h0102;
  assign hit_timestamp  = cmd_addr == 16'h0103;
  assign hit_theta0     = cmd_addr == 16'h0104;
  assign hit_omega      = cmd_addr == 16'h0105;
  assign hit_coef       = (cmd_addr[15:4] == 12'h011) & (cmd_addr[1:0] != 2'd3);
  assign hit_estimate   = (cmd_addr[15:4] == 12'h012) & (cmd_addr[1:0] != 2'd3);
  assign hit_sum        = (cmd_addr[15:7] == 9'h004) & (cmd_addr[4:1] < 4'd14);
  assign hit_table      = cmd_addr[15:9] == 7'h02;
  assign hit_record     = cmd_addr[15:12] == 4'h1;
  assign lane           = cmd_addr[3:2];

  assign sum_lane     = cmd_addr[6:5];
  assign sum_index    = cmd_addr[4:1];
  assign record_lane  = cmd_addr[11:10];
  assign record_word  = cmd_addr[9:0];
  assign table_write  = cmd_write;
  assign table_select = cmd_addr[8];
  assign table_index  = cmd_addr[7:0];
  assign table_wdata  = cmd_wdata[15:0];

  // ---------------------------------------------------------------------------
  // Resource waits
  // ---------------------------------------------------------------------------

  assign apply_command = hit_command & cmd_write & (cmd_wdata[3:0] == 4'b0100);

  // A sum read spends its first access cycle waiting as well: the fit
  // registers the sum's lane and index in the decode cycle's successor and
  // the selected sum one cycle later (tical_fit_sums)
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_access <= 1'b0;
    end else begin
      first_access <= (port_state == PORT_DECODE) & ~scan_exit_core;
    end
  end

  // Every access waits while clock_ready is low: through a core reset's end
  // and from the edge that loads the rate register until the switch is seen
  // finished, so no access executes on the old clock's last edges.
  assign access_wait = (cmd_write & (hit_coef | apply_command) & apply_busy)
                     | (cmd_write & (hit_theta0 | hit_omega | hit_estimate) & sweep_busy)
                     | (~cmd_write & hit_sum & (sweep_busy | sweep_done | first_access))
                     | (hit_table & sweep_busy)
                     | (hit_record & (capture_busy | sweep_busy))
                     | ~clock_ready;

  assign access_go = (port_state == PORT_ACCESS) & ~access_wait;
  assign write_go  = access_go & cmd_write;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_state <= PORT_IDLE;
      core_ack   <= 1'b0;
    end else if (scan_exit_core) begin
      port_state <= PORT_IDLE;
      core_ack   <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (request_seen) begin
            port_state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          port_state <= PORT_ACCESS;
        end
        PORT_ACCESS: begin
          if (!access_wait) begin
            if (hit_table) begin
              port_state <= PORT_TABLE;
            end else if (hit_record & ~cmd_write) begin
              port_state <= PORT_RECORD;
            end else begin
              port_state <= PORT_DONE;
              core_ack   <= 1'b1;
            end
          end
        end
        PORT_TABLE: begin
          if (table_ready) begin
            port_state <= PORT_DONE;
            core_ack   <= 1'b1;
          end
        end
        PORT_RECORD: begin
          if (record_valid) begin
            port_state <= PORT_DONE;
            core_ack   <= 1'b1;
          end
        end
        PORT_DONE: begin
          if (!request_seen) begin
            port_state <= PORT_IDLE;
            core_ack   <= 1'b0;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
          core_ack   <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  assign command_code   = cmd_wdata[3:0];
  assign command_single = (command_code == 4'b0001)
                        | (command_code == 4'b0010)
                        | (command_code == 4'b0100)
                        | (command_code == 4'b1000);

  assign command_refused = ~command_single
                         | (command_code[1] & (cmd_wdata[11:8] == 4'd0))
                         | ((command_code[0] | command_code[1]) & (capture_busy | sweep_busy))
                         | (command_code[0] & rate_pending)
                         | (command_code[3] & sweep_busy);

  assign command_go  = write_go & hit_command & ~command_refused;
  assign sweep_lanes = cmd_wdata[11:8];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_start <= 1'b0;
      sweep_start   <= 1'b0;
      coef_apply    <= 1'b0;
      sums_clear    <= 1'b0;
      table_access  <= 1'b0;
      record_read   <= 1'b0;
    end else if (scan_exit_core) begin
      capture_start <= 1'b0;
      sweep_start   <= 1'b0;
      coef_apply    <= 1'b0;
      sums_clear    <= 1'b0;
      table_access  <= 1'b0;
      record_read   <= 1'b0;
    end else begin
      capture_start <= command_go & command_code[0];
      sweep_start   <= command_go & command_code[1];
      coef_apply    <= command_go & command_code[2];
      sums_clear    <= command_go & command_code[3];
      table_access  <= access_go & hit_table;
      record_read   <= access_go & hit_record & ~cmd_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Core status and interrupt
  // ---------------------------------------------------------------------------

  assign status_events = {write_go & hit_command & command_refused, sweep_done, capture_done};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_done_flag <= 1'b0;
      sweep_done_flag   <= 1'b0;
      command_error     <= 1'b0;
      irq_enable        <= '0;
      irq_core          <= 1'b0;
    end else begin
      capture_done_flag <= status_events[0] | (capture_done_flag & ~(write_go & hit_status & cmd_wdata[4]));
      sweep_done_flag   <= status_events[1] | (sweep_done_flag & ~(write_go & hit_status & cmd_wdata[5]));
      command_error     <= status_events[2] | (command_error & ~(write_go & hit_status & cmd_wdata[6]));
      if (write_go & hit_irq_enable) begin
        irq_enable <= cmd_wdata[6:4];
      end
      irq_core <= |({command_error, sweep_done_flag, capture_done_flag} & irq_enable);
    end
  end

  // Overrange flags
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overrange <= '0;
    end else begin
      overrange <= word_ovr | (overrange & ~({4{write_go & hit_status}} & cmd_wdata[11:8]));
    end
  end

  // ---------------------------------------------------------------------------
  // Phase registers
  // ---------------------------------------------------------------------------

  tical_regs_word #(
    .WIDTH (32)
  ) u_theta0 (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_enable (scan_enable),
    .load        (write_go & hit_theta0),
    .d           (cmd_wdata),
    .q           (theta0)
  );

  tical_regs_word #(
    .WIDTH (32)
  ) u_omega (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_enable (scan_enable),
    .load        (write_go & hit_omega),
    .d           (cmd_wdata),
    .q           (omega)
  );

  // ---------------------------------------------------------------------------
  // Lane coefficients and estimates
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic lane_hit;

    assign lane_hit = write_go & (lane == k);

    tical_regs_word u_offset (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .scan_enable (scan_enable),
      .load        (lane_hit & hit_coef & (cmd_addr[1:0] == 2'd0)),
      .d           (cmd_wdata[15:0]),
      .q           (coef_offset[16*k +: 16])
    );

    tical_regs_word #(
      .RESET_VALUE (GAIN_RESET)
    ) u_gain (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .scan_enable (scan_enable),
      .load        (lane_hit & hit_coef & (cmd_addr[1:0] == 2'd1)),
      .d           (cmd_wdata[15:0]),
      .q           (coef_gain[16*k +: 16])
    );

    tical_regs_word u_delay (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .scan_enable (scan_enable),
      .load        (lane_hit & hit_coef & (cmd_addr[1:0] == 2'd2)),
      .d           (cmd_wdata[15:0]),
      .q           (coef_delay[16*k +: 16])
    );

    tical_regs_word u_estimate_a (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .scan_enable (scan_enable),
      .load        (lane_hit & hit_estimate & (cmd_addr[1:0] == 2'd0)),
      .d           (cmd_wdata[15:0]),
      .q           (estimate_a[16*k +: 16])
    );

    tical_regs_word u_estimate_b (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .scan_enable (scan_enable),
      .load        (lane_hit & hit_estimate & (cmd_addr[1:0] == 2'd1)),
      .d           (cmd_wdata[15:0]),
      .q           (estimate_b[16*k +: 16])
    );

    tical_regs_word u_estimate_c (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .scan_enable (scan_enable),
      .load        (lane_hit & hit_estimate & (cmd_addr[1:0] == 2'd2)),
      .d           (cmd_wdata[15:0]),
      .q           (estimate_c[16*k +: 16])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign status_word = {25'd0, command_error, sweep_done_flag, capture_done_flag,
                        1'b0, apply_busy, sweep_busy, capture_busy};

  always_comb begin
    case (cmd_addr[1:0])
      2'd0:    coef_value = coef_offset[16*lane +: 16];
      2'd1:    coef_value = coef_gain[16*lane +: 16];
      default: coef_value = coef_delay[16*lane +: 16];
    endcase
  end

  always_comb begin
    case (cmd_addr[1:0])
      2'd0:    estimate_value = estimate_a[16*lane +: 16];
      2'd1:    estimate_value = estimate_b[16*lane +: 16];
      default: estimate_value = estimate_c[16*lane +: 16];
    endcase
  end

  assign sum_word = cmd_addr[0] ? {{24{sum_data[39]}}, sum_data[39:32]} : sum_data[31:0];

  assign read_value = ({32{hit_status}}     & status_word)
                    | ({32{hit_irq_enable}} & {25'd0, irq_enable, 4'd0})
                    | ({32{hit_timestamp}}  & capture_timestamp)
                    | ({32{hit_theta0}}     & theta0)
                    | ({32{hit_omega}}      & omega)
                    | ({32{hit_coef}}       & {16'd0, coef_value})
                    | ({32{hit_estimate}}   & {16'd0, estimate_value})
                    | ({32{hit_sum}}        & sum_word);

  assign rdata_load = (access_go & ~cmd_write & ~hit_table & ~hit_record)
                    | ((port_state == PORT_TABLE) & table_ready)
                    | ((port_state == PORT_RECORD) & record_valid);

  // The overrange flags join the read data behind the port's selection, so
  // that each reaches its bit of CORE_STATUS through one gate
  always_comb begin
    case (port_state)
      PORT_TABLE:  rdata_next = {16'd0, table_rdata};
      PORT_RECORD: rdata_next = record_data;
      default:     rdata_next = read_value;
    endcase
    rdata_next[11:8] = rdata_next[11:8] | ({4{hit_status}} & overrange);
  end

  // The command is loaded two cycles before the first access, so the paths
  // from u_cmd to the read data and to the written words are constrained as
  // two-cycle paths
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    (rdata_load | write_go) |-> !$past((port_state == PORT_IDLE) & request_seen));

  // The fit registers the selected sum a cycle before the read data takes
  // it, so a sum read waits out the cycle of SWEEP_DONE as well, in which
  // that register still holds the sum from before the sweep's last add.
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    (rdata_load & (port_state == PORT_ACCESS) & hit_sum) |-> !sweep_busy && !$past(sweep_busy));

  // The held sum of the fit is loaded two cycles after the command, so a sum
  // read loads the read data no earlier than three cycles after it, never in
  // the first access cycle
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    (rdata_load & (port_state == PORT_ACCESS) & hit_sum) |-> $past(port_state) != PORT_DECODE);

  // The read data is cleared only by the joint reset. A reply that the
  // configuration side has already seen then keeps its data through a core
  // reset. The load enable is always low when rst_port_n is released.
  tical_regs_word #(
    .WIDTH (32)
  ) u_core_rdata (
    .clk         (clk_core),
    .rst_n       (rst_port_n),
    .scan_enable (scan_enable),
    .load        (rdata_load),
    .d           (rdata_next),
    .q           (core_rdata)
  );

endmodule
