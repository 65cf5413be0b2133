// =============================================================================
// tical_capture.sv
// Raw sample capture and record memories
// =============================================================================

module tical_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // raw words from the correction input register
  input  logic [47:0] raw_data,
  input  logic [3:0]  raw_ovr,

  // capture control
  input  logic        capture_start,
  output logic        capture_busy,
  output logic        capture_done,
  output logic [31:0] capture_timestamp,

  // fit engine read port
  input  logic        fit_read,
  input  logic [1:0]  fit_read_lane,
  input  logic [9:0]  fit_read_word,
  output logic [31:0] fit_read_data,

  // host read port
  input  logic        host_read,
  input  logic [1:0]  host_read_lane,
  input  logic [9:0]  host_read_word,
  output logic [31:0] host_read_data,
  output logic        host_read_valid
);

  // ---------------------------------------------------------------------------
  // Cycle counter and timestamp
  // ---------------------------------------------------------------------------

  logic [31:0] cycle_count;
  logic        first_sample;
  logic        timestamp_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  tical_clock_gate u_gate_timestamp (
    .clk         (clk),
    .enable      (first_sample),
    .scan_enable (scan_enable),
    .gated_clk   (timestamp_clk)
  );

  always_ff @(posedge timestamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_timestamp <= '0;
    end else begin
      capture_timestamp <= cycle_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture sequence
  // ---------------------------------------------------------------------------

  logic        sampling;
  logic [10:0] sample_index;
  logic        last_sample;
  logic        write_pending;
  logic        final_write;

  assign last_sample = sampling && (sample_index == 11'd2047);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_busy  <= 1'b0;
      sampling      <= 1'b0;
      sample_index  <= '0;
      first_sample  <= 1'b0;
      write_pending <= 1'b0;
      final_write   <= 1'b0;
      capture_done  <= 1'b0;
    end else begin
      capture_busy  <= capture_start || (capture_busy && !final_write);
      sampling      <= capture_start || (sampling && !last_sample);
      first_sample  <= capture_start;
      write_pending <= sampling && sample_index[0];
      final_write   <= last_sample;
      capture_done  <= final_write;

      if (capture_start) begin
        sample_index <= '0;
      end else if (sampling) begin
        sample_index <= sample_index + 11'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample packing
  // ---------------------------------------------------------------------------

  // Bits 15:13 of every field are constant zero and are not stored in flops.

  logic [3:0][12:0] lane_sample;
  logic [3:0][12:0] even_sample;
  logic [3:0][12:0] odd_sample;
  logic [9:0]       write_word;
  logic             even_clk;
  logic             odd_clk;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_sample[lane] = {raw_ovr[lane], raw_data[12*lane +: 12]};
    end
  end

  tical_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (sampling && !sample_index[0]),
    .scan_enable (scan_enable),
    .gated_clk   (even_clk)
  );

  tical_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (sampling && sample_index[0]),
    .scan_enable (scan_enable),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= '0;
    end else begin
      even_sample <= lane_sample;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_sample <= '0;
      write_word <= '0;
    end else begin
      odd_sample <= lane_sample;
      write_word <= sample_index[10:1];
    end
  end

  // ---------------------------------------------------------------------------
  // Record SRAM access
  // ---------------------------------------------------------------------------

  logic                  read_request;
  logic [1:0]            read_lane;
  logic [9:0]            read_word;
  logic [3:0]            read_target;
  logic [1:0]            read_half;
  logic [1:0]            write_half;
  logic [8:0]            record_address;
  logic [3:0][1:0]       record_enable;
  logic [3:0][1:0]       record_read;
  logic [3:0][31:0]      record_wdata;
  logic [3:0][1:0][31:0] record_rdata;

  assign read_request   = fit_read || host_read;
  assign read_lane      = fit_read ? fit_read_lane : host_read_lane;
  assign read_word      = fit_read ? fit_read_word : host_read_word;
  assign read_target    = read_request ? (4'b0001 << read_lane) : 4'b0000;
  assign read_half      = {read_word[9], !read_word[9]};
  assign write_half     = {write_word[9], !write_word[9]};
  assign record_address = write_pending ? write_word[8:0] : read_word[8:0];

  // Enables are held low during scan shift so that shifted flop values never
  // write into the records.
  for (genvar lane = 0; lane < 4; lane++) begin : lane_access
    for (genvar half = 0; half < 2; half++) begin : half_access
      assign record_enable[lane][half] = !scan_enable
                                       && ((write_pending && write_half[half])
                                       || (read_target[lane] && read_half[half]));
      assign record_read[lane][half]   = record_enable[lane][half] && !write_pending;
    end

    assign record_wdata[lane] = {3'b000, odd_sample[lane], 3'b000, even_sample[lane]};
  end

  // ---------------------------------------------------------------------------
  // Record memories
  // ---------------------------------------------------------------------------

  tical_sram_record u_record_0_0 (
    .clk     (clk),
    .enable  (record_enable[0][0]),
    .write   (write_pending),
    .address (record_address),
    .wdata   (record_wdata[0]),
    .rdata   (record_rdata[0][0])
  );

  tical_sram_record u_record_0_1 (
    .clk     (clk),
    .enable  (record_enable[0][1]),
    .write   (write_pending),
    .address (record_address),
    .wdata   (record_wdata[0]),
    .rdata   (record_rdata[0][1])
  );

  tical_sram_record u_record_1_0 (
    .clk     (clk),
    .enable  (record_enable[1][0]),
    .write   (write_pending),
    .address (record_address),
    .wdata   (record_wdata[1]),
    .rdata   (record_rdata[1][0])
  );

  tical_sram_record u_record_1_1 (
    .clk     (clk),
    .enable  (record_enable[1][1]),
    .write   (write_pending),
    .address (record_address),
    .wdata   (record_wdata[1]),
    .rdata   (record_rdata[1][1])
  );

  tical_sram_record u_record_2_0 (
    .clk     (clk),
    .enable  (record_enable[2][0]),
    .write   (write_pending),
    .address (record_address),
    .wdata   (record_wdata[2]),
    .rdata   (record_rdata[2][0])
  );

  tical_sram_record u_record_2_1 (
    .clk     (clk),
    .enable  (record_enable[2][1]),
    .write   (write_pending),
    .address (record_address),
    .wdata   (record_wdata[2]),
    .rdata   (record_rdata[2][1])
  );

  tical_sram_record u_record_3_0 (
    .clk     (clk),
    .enable  (record_enable[3][0]),
    .write   (write_pending),
    .address (record_address),
    .wdata   (record_wdata[3]),
    .rdata   (record_rdata[3][0])
  );

  tical_sram_record u_record_3_1 (
    .clk     (clk),
    .enable  (record_enable[3][1]),
    .write   (write_pending),
    .address (record_address),
    .wdata   (record_wdata[3]),
    .rdata   (record_rdata[3][1])
  );

  // ---------------------------------------------------------------------------
  // Two-cycle read tracking
  // ---------------------------------------------------------------------------

  logic       access_valid;
  logic [1:0] access_lane;
  logic       access_half;
  logic       access_host;
  logic       settle_valid;
  logic [1:0] settle_lane;
  logic       settle_half;
  logic       settle_host;
  logic [3:0] lane_load;
  logic [1:0] output_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid    <= 1'b0;
      access_lane     <= '0;
      access_half     <= 1'b0;
      access_host     <= 1'b0;
      settle_valid    <= 1'b0;
      settle_lane     <= '0;
      settle_half     <= 1'b0;
      settle_host     <= 1'b0;
      output_lane     <= '0;
      host_read_valid <= 1'b0;
    end else begin
      access_valid    <= read_request && !scan_enable;
      access_lane     <= read_lane;
      access_half     <= read_word[9];
      access_host     <= host_read && !fit_read;
      settle_valid    <= access_valid;
      settle_lane     <= access_lane;
      settle_half     <= access_half;
      settle_host     <= access_host;
      host_read_valid <= settle_valid && settle_host;

      if (settle_valid) begin
        output_lane <= settle_lane;
      end
    end
  end

  assign lane_load = settle_valid ? (4'b0001 << settle_lane) : 4'b0000;

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------

  // One register per lane, placed between the two SRAMs of its lane. The path
  // from the SRAM clock through A_DOUT to this register is a two-cycle path.

  logic [3:0][25:0] lane_data;
  logic [25:0]      output_data;

  for (genvar lane = 0; lane < 4; lane++) begin : read_bank
    logic        bank_clk;
    logic [25:0] selected;
    logic [25:0] data;

    tical_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .scan_enable (scan_enable),
      .gated_clk   (bank_clk)
    );

    assign selected = settle_half
                    ? {record_rdata[lane][1][28:16], record_rdata[lane][1][12:0]}
                    : {record_rdata[lane][0][28:16], record_rdata[lane][0][12:0]};

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= selected;
      end
    end

    assign lane_data[lane] = data;
  end

  assign output_data    = lane_data[output_lane];
  assign fit_read_data  = {3'b000, output_data[25:13], 3'b000, output_data[12:0]};
  assign host_read_data = fit_read_data;

  // ---------------------------------------------------------------------------
  // Read path checks
  // ---------------------------------------------------------------------------

  // The record read is constrained as a two-cycle path. These checks hold it:
  // an SRAM sees no access in the cycle after a read, and its read register
  // loads two cycles after that read and at no other time.

  // cycle_count counts clk edges since the core reset, and no check takes a
  // $past sample from further back, because the reset can pulse while clk is
  // stopped and disable iff then never sees it. In scan shift the read
  // registers load on every edge, since their clock gates are held open.
  for (genvar lane = 0; lane < 4; lane++) begin : read_check
    for (genvar half = 0; half < 2; half++) begin : half_check
      read_gap : assert property (@(posedge clk) disable iff (!rst_n)
        !((cycle_count >= 32'd1) && $past(record_read[lane][half]) && record_enable[lane][half]))
        else $error("record SRAM %0d_%0d accessed in the cycle after a read", lane, half);

      read_load : assert property (@(posedge clk) disable iff (!rst_n)
        (lane_load[lane] && (settle_half == half))
          == ((cycle_count >= 32'd2) && $past(record_read[lane][half], 2)))
        else $error("read register %0d not loaded two cycles after SRAM %0d_%0d", lane, lane, half);
    end

    read_hold : assert property (@(posedge clk) disable iff (!rst_n)
      (cycle_count == 32'd0) || (lane_data[lane] == $past(lane_data[lane])) || $past(scan_enable)
        || ((cycle_count >= 32'd3) && $past(|record_read[lane], 3)))
      else $error("read register %0d changed without a read", lane);
  end

  // Request rules kept by the register port and the fit engine
  read_single : assert property (@(posedge clk) disable iff (!rst_n)
    !(fit_read && host_read))
    else $error("fit and host read in the same cycle");

  read_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_request && capture_busy))
    else $error("record read while a capture runs");

  start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(capture_start && capture_busy))
    else $error("capture start while a capture runs");

endmodule
