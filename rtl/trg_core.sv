// Core of the trigger chip: clock domains, capture, datapath, trace buffer and test logic.
module trg_core
  import trg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic       core_clk,
  input  logic       adc_clk,
  input  logic       tck,
  input  logic       rst_n,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_enable,

  input  logic [5:0] pmt1_high,
  input  logic [5:0] pmt1_low,
  input  logic [5:0] pmt2_high,
  input  logic [5:0] pmt2_low,
  input  logic [5:0] pmt3_high,
  input  logic [5:0] pmt3_low,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       pps,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_enable,
  output logic       boundary_capture,
  output logic       boundary_shift,
  output logic       boundary_update,
  output logic       extest_select,
  input  logic       boundary_out,

  output logic       trigger_threshold,
  output logic       trigger_shape,
  output logic       interrupt
);

  // PARAMETER CHECK
  if (!(LANES == 8 || LANES == 12 || LANES == 16)) begin : g_lanes_check
    $error("LANES must be 8, 12 or 16");
  end

  if (window_step(LANES) != ((LANES == 8) ? 7 : (LANES == 12) ? 5 : 4)) begin : g_step_check
    $error("window step does not match LANES");
  end

  if (!(TRACE_WORDS == 512 || TRACE_WORDS == 1024)) begin : g_depth_check
    $error("TRACE_WORDS must be 512 or 1024");
  end

  // RESETS
  logic core_rst_n;
  logic adc_rst_n;
  logic tck_rst_n;
  logic cg_test_enable;

  trg_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  trg_reset_sync u_adc_reset (
    .clk        (adc_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (adc_rst_n)
  );

  trg_reset_sync u_tck_reset (
    .clk        (tck),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .rst_sync_n (tck_rst_n)
  );

  assign cg_test_enable = test_mode & scan_enable;

  // ADC CAPTURE
  logic [35:0] sample_high;
  logic [35:0] sample_low;

  trg_capture u_capture_pmt1 (
    .adc_clk     (adc_clk),
    .high_pins   (pmt1_high),
    .low_pins    (pmt1_low),
    .sample_high (sample_high[11:0]),
    .sample_low  (sample_low[11:0])
  );

  trg_capture u_capture_pmt2 (
    .adc_clk     (adc_clk),
    .high_pins   (pmt2_high),
    .low_pins    (pmt2_low),
    .sample_high (sample_high[23:12]),
    .sample_low  (sample_low[23:12])
  );

  trg_capture u_capture_pmt3 (
    .adc_clk     (adc_clk),
    .high_pins   (pmt3_high),
    .low_pins    (pmt3_low),
    .sample_high (sample_high[35:24]),
    .sample_low  (sample_low[35:24])
  );

  // CROSSING
  logic        s0_valid;
  logic [35:0] s0_high;
  logic [35:0] s0_low;
  logic        s0_gap;
  logic        vectors_accepted;

  trg_crossing u_crossing (
    .adc_clk          (adc_clk),
    .adc_rst_n        (adc_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cg_test_enable   (cg_test_enable),
    .sample_high      (sample_high),
    .sample_low       (sample_low),
    .s0_valid         (s0_valid),
    .s0_high          (s0_high),
    .s0_low           (s0_low),
    .s0_gap           (s0_gap),
    .vectors_accepted (vectors_accepted)
  );

  // REGISTERS
  logic         thr_en;
  logic         tot_en;
  logic         shape_en;
  logic         thr_3of3;
  logic         shape_3of3;
  logic [1:0]   tot_pmts;
  logic [TRACE_ADDR_BITS-1:0] post_delay;
  logic [11:0]  sat_level;
  logic [9:0]   gain_ratio;
  logic [3:0]   base_shift;
  logic [15:0]  freeze_limit;
  logic [53:0]  threshold;
  logic [6:0]   tot_occupancy;
  logic [15:0]  shape_min;
  logic [49:0]  shape_lower;
  logic [49:0]  shape_upper;
  logic [2:0]   release_segments;
  logic         lost_clear;

  logic         bus_read;
  logic         bus_write;
  logic [15:0]  bus_address;
  logic [17:0]  bus_write_data;
  logic [31:0]  bus_read_data;
  logic [31:0]  trace_read_data;

  logic [2:0]   full;
  logic [1:0]   write_target;
  logic         delay_running;
  logic [15:0]  lost;
  logic [95:0]  event_seconds;
  logic [80:0]  event_cycles;
  logic [SEGMENTS*EVENT_INFO_BITS-1:0] event_info;
  logic [143:0] baseline;

  logic         pps_edge;
  logic [31:0]  pps_count;
  logic [26:0]  last_second;
  logic [26:0]  cycle_count;

  logic         mbist_mode;

  trg_spi u_spi (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cg_test_enable (cg_test_enable),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .bus_read       (bus_read),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  trg_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .cg_test_enable   (cg_test_enable),
    .bus_read         (bus_read),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_read_data    (bus_read_data),
    .trace_read_data  (trace_read_data),
    .thr_en           (thr_en),
    .tot_en           (tot_en),
    .shape_en         (shape_en),
    .thr_3of3         (thr_3of3),
    .shape_3of3       (shape_3of3),
    .tot_pmts         (tot_pmts),
    .post_delay       (post_delay),
    .sat_level        (sat_level),
    .gain_ratio       (gain_ratio),
    .base_shift       (base_shift),
    .freeze_limit     (freeze_limit),
    .threshold        (threshold),
    .tot_occupancy    (tot_occupancy),
    .shape_min        (shape_min),
    .shape_lower      (shape_lower),
    .shape_upper      (shape_upper),
    .release_segments (release_segments),
    .lost_clear       (lost_clear),
    .full             (full),
    .write_target     (write_target),
    .delay_running    (delay_running),
    .vectors_accepted (vectors_accepted),
    .mbist_mode       (mbist_mode),
    .lost             (lost),
    .pps_count        (pps_count),
    .last_second      (last_second),
    .cycle_count      (cycle_count),
    .event_seconds    (event_seconds),
    .event_cycles     (event_cycles),
    .event_info       (event_info),
    .baseline         (baseline)
  );

  // TIME STAMPS
  trg_timestamp u_timestamp (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cg_test_enable (cg_test_enable),
    .pps            (pps),
    .pps_edge       (pps_edge),
    .pps_count      (pps_count),
    .last_second    (last_second),
    .cycle_count    (cycle_count)
  );

  // DATAPATH
  logic       s5_valid;
  logic [2:0] s5_over;
  logic [2:0] s5_saturated;
  logic       s5_thr;
  logic       s5_tot;
  logic       s5_shape;

  trg_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .cg_test_enable    (cg_test_enable),
    .s0_valid          (s0_valid),
    .s0_high           (s0_high),
    .s0_low            (s0_low),
    .cfg_sat_level     (sat_level),
    .cfg_gain_ratio    (gain_ratio),
    .cfg_base_shift    (base_shift),
    .cfg_freeze_limit  (freeze_limit),
    .cfg_threshold     (threshold),
    .cfg_thr_3of3      (thr_3of3),
    .cfg_tot_occupancy (tot_occupancy),
    .cfg_tot_pmts      (tot_pmts),
    .cfg_shape_min     (shape_min),
    .cfg_shape_lower   (shape_lower),
    .cfg_shape_upper   (shape_upper),
    .cfg_shape_3of3    (shape_3of3),
    .s5_valid          (s5_valid),
    .s5_over           (s5_over),
    .s5_saturated      (s5_saturated),
    .s5_thr            (s5_thr),
    .s5_tot            (s5_tot),
    .s5_shape          (s5_shape),
    .baseline          (baseline)
  );

  // TRACE BUFFER
  logic         sram_bist_en;
  logic         bist_idle;
  logic         bist_write;
  logic         bist_read;
  logic [TRACE_ADDR_BITS-1:0] bist_address;
  logic [31:0]  bist_data;
  logic [287:0] sram_read_data;

  trg_trace u_trace (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cg_test_enable   (cg_test_enable),
    .s0_valid         (s0_valid),
    .s0_high          (s0_high),
    .s0_low           (s0_low),
    .s0_gap           (s0_gap),
    .s5_valid         (s5_valid),
    .s5_over          (s5_over),
    .s5_saturated     (s5_saturated),
    .s5_thr           (s5_thr),
    .s5_tot           (s5_tot),
    .s5_shape         (s5_shape),
    .thr_en           (thr_en),
    .tot_en           (tot_en),
    .shape_en         (shape_en),
    .post_delay       (post_delay),
    .pps_edge         (pps_edge),
    .pps_count        (pps_count),
    .cycle_count      (cycle_count),
    .release_segments (release_segments),
    .lost_clear       (lost_clear),
    .bus_read         (bus_read),
    .bus_address      (bus_address),
    .trace_read_data  (trace_read_data),
    .full             (full),
    .write_target     (write_target),
    .delay_running    (delay_running),
    .lost             (lost),
    .event_seconds    (event_seconds),
    .event_cycles     (event_cycles),
    .event_info       (event_info),
    .mbist_mode       (mbist_mode),
    .sram_bist_en     (sram_bist_en),
    .bist_idle        (bist_idle),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .sram_read_data   (sram_read_data)
  );

  // MBIST AND TAP
  logic        mbist_request;
  logic        mbist_busy;
  logic        mbist_done;
  logic [MBIST_RESULT_BITS-1:0] mbist_result;
  logic [MBIST_REGISTER_BITS-1:1] mbist_status_core;   // {result while done, done, busy}
  logic [MBIST_REGISTER_BITS-1:1] mbist_status_tck;

  trg_mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cg_test_enable (cg_test_enable),
    .request        (mbist_request),
    .mbist_mode     (mbist_mode),
    .sram_bist_en   (sram_bist_en),
    .bist_idle      (bist_idle),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .sram_read_data (sram_read_data),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .result         (mbist_result)
  );

  assign mbist_status_core = {mbist_done ? mbist_result : MBIST_RESULT_BITS'(0), mbist_done, mbist_busy};

  trg_status_crossing #(
    .WIDTH (MBIST_REGISTER_BITS - 1)
  ) u_status_crossing (
    .core_clk    (core_clk),
    .status_core (mbist_status_core),
    .tck         (tck),
    .tck_rst_n   (tck_rst_n),
    .status_tck  (mbist_status_tck)
  );

  trg_tap u_tap (
    .tck              (tck),
    .rst_n            (tck_rst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_enable       (tdo_enable),
    .boundary_capture (boundary_capture),
    .boundary_shift   (boundary_shift),
    .boundary_update  (boundary_update),
    .extest_select    (extest_select),
    .boundary_out     (boundary_out),
    .mbist_request    (mbist_request),
    .mbist_status     (mbist_status_tck)
  );

  // OUTPUT REGISTERS
  logic threshold_level;
  logic shape_level;

  assign threshold_level = (thr_en & s5_thr) | (tot_en & s5_tot);
  assign shape_level = shape_en & s5_shape;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_threshold <= 1'b0;
      trigger_shape <= 1'b0;
    end else if (mbist_mode) begin
      trigger_threshold <= 1'b0;
      trigger_shape <= 1'b0;
    end else if (s5_valid) begin
      trigger_threshold <= threshold_level;
      trigger_shape <= shape_level;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= |full;
    end
  end

  // PIN LATENCY
  // A sample loaded into S0 shows at the trigger pins exactly six cycles later.
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    s5_valid == $past(s0_valid, 5))
    else $error("datapath latency is not five cycles");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $past(s0_valid, 6) && !$past(mbist_mode) |-> trigger_threshold == $past(threshold_level)
                                                 && trigger_shape == $past(shape_level))
    else $error("trigger pins not loaded six cycles after S0");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(s0_valid, 6) && !$past(mbist_mode) |-> $stable(trigger_threshold) && $stable(trigger_shape))
    else $error("trigger pins changed between samples");

endmodule
