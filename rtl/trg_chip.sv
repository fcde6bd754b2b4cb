// Peel-TRG chip with its pad ring, scan-out multiplexers and boundary-scan register.
module trg_chip #(
  parameter int LANES = 8
) (
  input  logic [5:0] pmt1_high,
  input  logic [5:0] pmt1_low,
  input  logic [5:0] pmt2_high,
  input  logic [5:0] pmt2_low,
  input  logic [5:0] pmt3_high,
  input  logic [5:0] pmt3_low,
  input  logic       adc_clk,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  output wire        trigger_threshold,
  output wire        trigger_shape,
  output wire        interrupt,
  input  logic       pps,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output wire        tdo,
  input  logic       test_mode,
  input  logic       scan_enable
);

  // PARAMETER CHECK
  if (!(LANES == 8 || LANES == 12 || LANES == 16)) begin : g_lanes_check
    $error("LANES must be 8, 12 or 16");
  end

  // PAD NETS
  wire        pmt1_high_pad_0;
  wire        pmt1_high_pad_1;
  wire        pmt1_high_pad_2;
  wire        pmt1_high_pad_3;
  wire        pmt1_high_pad_4;
  wire        pmt1_high_pad_5;
  wire        pmt1_low_pad_0;
  wire        pmt1_low_pad_1;
  wire        pmt1_low_pad_2;
  wire        pmt1_low_pad_3;
  wire        pmt1_low_pad_4;
  wire        pmt1_low_pad_5;
  wire        pmt2_high_pad_0;
  wire        pmt2_high_pad_1;
  wire        pmt2_high_pad_2;
  wire        pmt2_high_pad_3;
  wire        pmt2_high_pad_4;
  wire        pmt2_high_pad_5;
  wire        pmt2_low_pad_0;
  wire        pmt2_low_pad_1;
  wire        pmt2_low_pad_2;
  wire        pmt2_low_pad_3;
  wire        pmt2_low_pad_4;
  wire        pmt2_low_pad_5;
  wire        pmt3_high_pad_0;
  wire        pmt3_high_pad_1;
  wire        pmt3_high_pad_2;
  wire        pmt3_high_pad_3;
  wire        pmt3_high_pad_4;
  wire        pmt3_high_pad_5;
  wire        pmt3_low_pad_0;
  wire        pmt3_low_pad_1;
  wire        pmt3_low_pad_2;
  wire        pmt3_low_pad_3;
  wire        pmt3_low_pad_4;
  wire        pmt3_low_pad_5;
  wire        adc_clk_pad;
  wire        core_clk_pad;
  wire        rst_n_pad;
  wire        spi_sck_pad;
  wire        spi_cs_n_pad;
  wire        spi_mosi_pad;
  wire        pps_pad;
  wire        tck_pad;
  wire        tms_pad;
  wire        tdi_pad;
  wire        trst_n_pad;
  wire        test_mode_pad;
  wire        scan_enable_pad;

  logic [5:0] pmt1_high_core;
  logic [5:0] pmt1_low_core;
  logic [5:0] pmt2_high_core;
  logic [5:0] pmt2_low_core;
  logic [5:0] pmt3_high_core;
  logic [5:0] pmt3_low_core;
  logic       adc_clk_core;
  logic       core_clk_core;
  logic       rst_n_core;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       pps_core;
  logic       tck_core;
  logic       tms_core;
  logic       tdi_core;
  logic       trst_n_core;
  logic       test_mode_core;
  logic       scan_enable_core;

  logic       trigger_threshold_core;
  logic       trigger_shape_core;
  logic       interrupt_core;
  logic       spi_miso_core;
  logic       tdo_core;

  logic [3:0] scan_out;                  // chain ends, joined by the scan flow
  logic       trigger_threshold_out;
  logic       trigger_shape_out;
  logic       interrupt_out;
  logic       spi_miso_out;
  logic       trigger_threshold_pin;
  logic       trigger_shape_pin;
  logic       interrupt_pin;
  logic       spi_miso_pin;
  logic       tdo_enable_core;

  logic [47:0] boundary_chain;           // cell k shifts from k + 1, and tdi feeds cell 46
  logic        boundary_capture;
  logic        boundary_shift;
  logic        boundary_update;
  logic        extest_select;
  logic        extest_pins;
  logic        core_clk_observe;
  logic        adc_clk_observe;

  // PAD INPUT NETS
  // Input ports reach the pad cells through plain nets, because simulators refuse an input
  // port on the pad's inout pin.
  assign pmt1_high_pad_0 = pmt1_high[0];
  assign pmt1_high_pad_1 = pmt1_high[1];
  assign pmt1_high_pad_2 = pmt1_high[2];
  assign pmt1_high_pad_3 = pmt1_high[3];
  assign pmt1_high_pad_4 = pmt1_high[4];
  assign pmt1_high_pad_5 = pmt1_high[5];
  assign pmt1_low_pad_0 = pmt1_low[0];
  assign pmt1_low_pad_1 = pmt1_low[1];
  assign pmt1_low_pad_2 = pmt1_low[2];
  assign pmt1_low_pad_3 = pmt1_low[3];
  assign pmt1_low_pad_4 = pmt1_low[4];
  assign pmt1_low_pad_5 = pmt1_low[5];
  assign pmt2_high_pad_0 = pmt2_high[0];
  assign pmt2_high_pad_1 = pmt2_high[1];
  assign pmt2_high_pad_2 = pmt2_high[2];
  assign pmt2_high_pad_3 = pmt2_high[3];
  assign pmt2_high_pad_4 = pmt2_high[4];
  assign pmt2_high_pad_5 = pmt2_high[5];
  assign pmt2_low_pad_0 = pmt2_low[0];
  assign pmt2_low_pad_1 = pmt2_low[1];
  assign pmt2_low_pad_2 = pmt2_low[2];
  assign pmt2_low_pad_3 = pmt2_low[3];
  assign pmt2_low_pad_4 = pmt2_low[4];
  assign pmt2_low_pad_5 = pmt2_low[5];
  assign pmt3_high_pad_0 = pmt3_high[0];
  assign pmt3_high_pad_1 = pmt3_high[1];
  assign pmt3_high_pad_2 = pmt3_high[2];
  assign pmt3_high_pad_3 = pmt3_high[3];
  assign pmt3_high_pad_4 = pmt3_high[4];
  assign pmt3_high_pad_5 = pmt3_high[5];
  assign pmt3_low_pad_0 = pmt3_low[0];
  assign pmt3_low_pad_1 = pmt3_low[1];
  assign pmt3_low_pad_2 = pmt3_low[2];
  assign pmt3_low_pad_3 = pmt3_low[3];
  assign pmt3_low_pad_4 = pmt3_low[4];
  assign pmt3_low_pad_5 = pmt3_low[5];
  assign adc_clk_pad = adc_clk;
  assign core_clk_pad = core_clk;
  assign rst_n_pad = rst_n;
  assign spi_sck_pad = spi_sck;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign pps_pad = pps;
  assign tck_pad = tck;
  assign tms_pad = tms;
  assign tdi_pad = tdi;
  assign trst_n_pad = trst_n;
  assign test_mode_pad = test_mode;
  assign scan_enable_pad = scan_enable;

  // CORE
  trg_core #(
    .LANES (LANES)
  ) u_core (
    .core_clk          (core_clk_core),
    .adc_clk           (adc_clk_core),
    .tck               (tck_core),
    .rst_n             (rst_n_core),
    .trst_n            (trst_n_core),
    .test_mode         (test_mode_core),
    .scan_enable       (scan_enable_core),
    .pmt1_high         (pmt1_high_core),
    .pmt1_low          (pmt1_low_core),
    .pmt2_high         (pmt2_high_core),
    .pmt2_low          (pmt2_low_core),
    .pmt3_high         (pmt3_high_core),
    .pmt3_low          (pmt3_low_core),
    .spi_sck           (spi_sck_core),
    .spi_cs_n          (spi_cs_n_core),
    .spi_mosi          (spi_mosi_core),
    .spi_miso          (spi_miso_core),
    .pps               (pps_core),
    .tms               (tms_core),
    .tdi               (tdi_core),
    .tdo               (tdo_core),
    .tdo_enable        (tdo_enable_core),
    .boundary_capture  (boundary_capture),
    .boundary_shift    (boundary_shift),
    .boundary_update   (boundary_update),
    .extest_select     (extest_select),
    .boundary_out      (boundary_chain[0]),
    .trigger_threshold (trigger_threshold_core),
    .trigger_shape     (trigger_shape_core),
    .interrupt         (interrupt_core)
  );

  // SCAN-OUT MULTIPLEXERS
  // Kit cells on purpose: the scan flow moves the A1 pin from the tie cell to the chain end.
  (* keep *) sg13g2_tielo u_scan_tie_0 (.L_LO(scan_out[0]));
  (* keep *) sg13g2_tielo u_scan_tie_1 (.L_LO(scan_out[1]));
  (* keep *) sg13g2_tielo u_scan_tie_2 (.L_LO(scan_out[2]));
  (* keep *) sg13g2_tielo u_scan_tie_3 (.L_LO(scan_out[3]));

  (* keep *) sg13g2_mux2_1 u_scan_mux_0 (.A0(trigger_threshold_core), .A1(scan_out[0]), .S(test_mode_core), .X(trigger_threshold_out));
  (* keep *) sg13g2_mux2_1 u_scan_mux_1 (.A0(trigger_shape_core), .A1(scan_out[1]), .S(test_mode_core), .X(trigger_shape_out));
  (* keep *) sg13g2_mux2_1 u_scan_mux_2 (.A0(interrupt_core), .A1(scan_out[2]), .S(test_mode_core), .X(interrupt_out));
  (* keep *) sg13g2_mux2_1 u_scan_mux_3 (.A0(spi_miso_core), .A1(scan_out[3]), .S(test_mode_core), .X(spi_miso_out));

  // BOUNDARY-SCAN REGISTER
  // Cell 0 lies next to tdo, and the chain from tdi follows the pad ring: the east pins south of the TAP, then the
  // south, west and north sides, and the east pins north of the TAP.
  assign boundary_chain[47] = tdi_core;
  assign extest_pins = extest_select & ~test_mode_core;

  // The clock pins are observed behind buffers of their own, so that no cell of the boundary register joins a tree.
  (* keep *) sg13g2_buf_1 u_bsr_core_clk_buffer (.A(core_clk_core), .X(core_clk_observe));
  (* keep *) sg13g2_buf_1 u_bsr_adc_clk_buffer (.A(adc_clk_core), .X(adc_clk_observe));

  trg_bsr_input u_bsr_spi_sck (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (spi_sck_core),
    .scan_in  (boundary_chain[1]),
    .scan_out (boundary_chain[0])
  );

  trg_bsr_input u_bsr_spi_cs_n (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (spi_cs_n_core),
    .scan_in  (boundary_chain[2]),
    .scan_out (boundary_chain[1])
  );

  trg_bsr_input u_bsr_spi_mosi (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (spi_mosi_core),
    .scan_in  (boundary_chain[3]),
    .scan_out (boundary_chain[2])
  );

  trg_bsr_output u_bsr_spi_miso (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .select   (extest_pins),
    .system   (spi_miso_out),
    .scan_in  (boundary_chain[4]),
    .scan_out (boundary_chain[3]),
    .pin      (spi_miso_pin)
  );

  trg_bsr_input u_bsr_pmt2_low_5 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_low_core[5]),
    .scan_in  (boundary_chain[5]),
    .scan_out (boundary_chain[4])
  );

  trg_bsr_input u_bsr_pmt2_low_4 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_low_core[4]),
    .scan_in  (boundary_chain[6]),
    .scan_out (boundary_chain[5])
  );

  trg_bsr_input u_bsr_pmt2_low_3 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_low_core[3]),
    .scan_in  (boundary_chain[7]),
    .scan_out (boundary_chain[6])
  );

  trg_bsr_input u_bsr_pmt2_low_2 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_low_core[2]),
    .scan_in  (boundary_chain[8]),
    .scan_out (boundary_chain[7])
  );

  trg_bsr_input u_bsr_pmt2_low_1 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_low_core[1]),
    .scan_in  (boundary_chain[9]),
    .scan_out (boundary_chain[8])
  );

  trg_bsr_input u_bsr_pmt2_low_0 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_low_core[0]),
    .scan_in  (boundary_chain[10]),
    .scan_out (boundary_chain[9])
  );

  trg_bsr_input u_bsr_core_clk (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_clk_observe),
    .scan_in  (boundary_chain[11]),
    .scan_out (boundary_chain[10])
  );

  trg_bsr_input u_bsr_pmt2_high_5 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_high_core[5]),
    .scan_in  (boundary_chain[12]),
    .scan_out (boundary_chain[11])
  );

  trg_bsr_input u_bsr_pmt2_high_4 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_high_core[4]),
    .scan_in  (boundary_chain[13]),
    .scan_out (boundary_chain[12])
  );

  trg_bsr_input u_bsr_pmt2_high_3 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_high_core[3]),
    .scan_in  (boundary_chain[14]),
    .scan_out (boundary_chain[13])
  );

  trg_bsr_input u_bsr_pmt2_high_2 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_high_core[2]),
    .scan_in  (boundary_chain[15]),
    .scan_out (boundary_chain[14])
  );

  trg_bsr_input u_bsr_pmt2_high_1 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_high_core[1]),
    .scan_in  (boundary_chain[16]),
    .scan_out (boundary_chain[15])
  );

  trg_bsr_input u_bsr_pmt2_high_0 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt2_high_core[0]),
    .scan_in  (boundary_chain[17]),
    .scan_out (boundary_chain[16])
  );

  trg_bsr_input u_bsr_pmt1_low_5 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_low_core[5]),
    .scan_in  (boundary_chain[18]),
    .scan_out (boundary_chain[17])
  );

  trg_bsr_input u_bsr_pmt1_low_4 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_low_core[4]),
    .scan_in  (boundary_chain[19]),
    .scan_out (boundary_chain[18])
  );

  trg_bsr_input u_bsr_pmt1_low_3 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_low_core[3]),
    .scan_in  (boundary_chain[20]),
    .scan_out (boundary_chain[19])
  );

  trg_bsr_input u_bsr_pmt1_low_2 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_low_core[2]),
    .scan_in  (boundary_chain[21]),
    .scan_out (boundary_chain[20])
  );

  trg_bsr_input u_bsr_pmt1_low_1 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_low_core[1]),
    .scan_in  (boundary_chain[22]),
    .scan_out (boundary_chain[21])
  );

  trg_bsr_input u_bsr_pmt1_low_0 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_low_core[0]),
    .scan_in  (boundary_chain[23]),
    .scan_out (boundary_chain[22])
  );

  trg_bsr_input u_bsr_adc_clk (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (adc_clk_observe),
    .scan_in  (boundary_chain[24]),
    .scan_out (boundary_chain[23])
  );

  trg_bsr_input u_bsr_pmt1_high_5 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_high_core[5]),
    .scan_in  (boundary_chain[25]),
    .scan_out (boundary_chain[24])
  );

  trg_bsr_input u_bsr_pmt1_high_4 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_high_core[4]),
    .scan_in  (boundary_chain[26]),
    .scan_out (boundary_chain[25])
  );

  trg_bsr_input u_bsr_pmt1_high_3 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_high_core[3]),
    .scan_in  (boundary_chain[27]),
    .scan_out (boundary_chain[26])
  );

  trg_bsr_input u_bsr_pmt1_high_2 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_high_core[2]),
    .scan_in  (boundary_chain[28]),
    .scan_out (boundary_chain[27])
  );

  trg_bsr_input u_bsr_pmt1_high_1 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_high_core[1]),
    .scan_in  (boundary_chain[29]),
    .scan_out (boundary_chain[28])
  );

  trg_bsr_input u_bsr_pmt1_high_0 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt1_high_core[0]),
    .scan_in  (boundary_chain[30]),
    .scan_out (boundary_chain[29])
  );

  trg_bsr_input u_bsr_pmt3_high_0 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_high_core[0]),
    .scan_in  (boundary_chain[31]),
    .scan_out (boundary_chain[30])
  );

  trg_bsr_input u_bsr_pmt3_high_1 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_high_core[1]),
    .scan_in  (boundary_chain[32]),
    .scan_out (boundary_chain[31])
  );

  trg_bsr_input u_bsr_pmt3_high_2 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_high_core[2]),
    .scan_in  (boundary_chain[33]),
    .scan_out (boundary_chain[32])
  );

  trg_bsr_input u_bsr_pmt3_high_3 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_high_core[3]),
    .scan_in  (boundary_chain[34]),
    .scan_out (boundary_chain[33])
  );

  trg_bsr_input u_bsr_pmt3_high_4 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_high_core[4]),
    .scan_in  (boundary_chain[35]),
    .scan_out (boundary_chain[34])
  );

  trg_bsr_input u_bsr_pmt3_high_5 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_high_core[5]),
    .scan_in  (boundary_chain[36]),
    .scan_out (boundary_chain[35])
  );

  trg_bsr_input u_bsr_pmt3_low_0 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_low_core[0]),
    .scan_in  (boundary_chain[37]),
    .scan_out (boundary_chain[36])
  );

  trg_bsr_input u_bsr_pmt3_low_1 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_low_core[1]),
    .scan_in  (boundary_chain[38]),
    .scan_out (boundary_chain[37])
  );

  trg_bsr_input u_bsr_pmt3_low_2 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_low_core[2]),
    .scan_in  (boundary_chain[39]),
    .scan_out (boundary_chain[38])
  );

  trg_bsr_input u_bsr_pmt3_low_3 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_low_core[3]),
    .scan_in  (boundary_chain[40]),
    .scan_out (boundary_chain[39])
  );

  trg_bsr_input u_bsr_pmt3_low_4 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_low_core[4]),
    .scan_in  (boundary_chain[41]),
    .scan_out (boundary_chain[40])
  );

  trg_bsr_input u_bsr_pmt3_low_5 (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pmt3_low_core[5]),
    .scan_in  (boundary_chain[42]),
    .scan_out (boundary_chain[41])
  );

  trg_bsr_input u_bsr_rst_n (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (rst_n_core),
    .scan_in  (boundary_chain[43]),
    .scan_out (boundary_chain[42])
  );

  trg_bsr_input u_bsr_pps (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (pps_core),
    .scan_in  (boundary_chain[44]),
    .scan_out (boundary_chain[43])
  );

  trg_bsr_output u_bsr_trigger_threshold (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .select   (extest_pins),
    .system   (trigger_threshold_out),
    .scan_in  (boundary_chain[45]),
    .scan_out (boundary_chain[44]),
    .pin      (trigger_threshold_pin)
  );

  trg_bsr_output u_bsr_trigger_shape (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .select   (extest_pins),
    .system   (trigger_shape_out),
    .scan_in  (boundary_chain[46]),
    .scan_out (boundary_chain[45]),
    .pin      (trigger_shape_pin)
  );

  trg_bsr_output u_bsr_interrupt (
    .tck      (tck_core),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .select   (extest_pins),
    .system   (interrupt_out),
    .scan_in  (boundary_chain[47]),
    .scan_out (boundary_chain[46]),
    .pin      (interrupt_pin)
  );

  // WEST PADS
  sg13g2_IOPadIn u_pad_w_pmt1_high_0 (.pad(pmt1_high_pad_0), .p2c(pmt1_high_core[0]));
  sg13g2_IOPadIn u_pad_w_pmt1_high_1 (.pad(pmt1_high_pad_1), .p2c(pmt1_high_core[1]));
  sg13g2_IOPadIn u_pad_w_pmt1_high_2 (.pad(pmt1_high_pad_2), .p2c(pmt1_high_core[2]));
  sg13g2_IOPadIn u_pad_w_pmt1_high_3 (.pad(pmt1_high_pad_3), .p2c(pmt1_high_core[3]));
  sg13g2_IOPadIn u_pad_w_pmt1_high_4 (.pad(pmt1_high_pad_4), .p2c(pmt1_high_core[4]));
  sg13g2_IOPadIn u_pad_w_pmt1_high_5 (.pad(pmt1_high_pad_5), .p2c(pmt1_high_core[5]));
  sg13g2_IOPadIn u_pad_w_pmt1_low_0 (.pad(pmt1_low_pad_0), .p2c(pmt1_low_core[0]));
  sg13g2_IOPadIn u_pad_w_pmt1_low_1 (.pad(pmt1_low_pad_1), .p2c(pmt1_low_core[1]));
  sg13g2_IOPadIn u_pad_w_pmt1_low_2 (.pad(pmt1_low_pad_2), .p2c(pmt1_low_core[2]));
  sg13g2_IOPadIn u_pad_w_pmt1_low_3 (.pad(pmt1_low_pad_3), .p2c(pmt1_low_core[3]));
  sg13g2_IOPadIn u_pad_w_pmt1_low_4 (.pad(pmt1_low_pad_4), .p2c(pmt1_low_core[4]));
  sg13g2_IOPadIn u_pad_w_pmt1_low_5 (.pad(pmt1_low_pad_5), .p2c(pmt1_low_core[5]));
  sg13g2_IOPadIn u_pad_w_adc_clk (.pad(adc_clk_pad), .p2c(adc_clk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_w_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_w_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_w_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_w_iovss_0 ();

  // NORTH PADS
  sg13g2_IOPadIn u_pad_n_pmt2_high_0 (.pad(pmt2_high_pad_0), .p2c(pmt2_high_core[0]));
  sg13g2_IOPadIn u_pad_n_pmt2_high_1 (.pad(pmt2_high_pad_1), .p2c(pmt2_high_core[1]));
  sg13g2_IOPadIn u_pad_n_pmt2_high_2 (.pad(pmt2_high_pad_2), .p2c(pmt2_high_core[2]));
  sg13g2_IOPadIn u_pad_n_pmt2_high_3 (.pad(pmt2_high_pad_3), .p2c(pmt2_high_core[3]));
  sg13g2_IOPadIn u_pad_n_pmt2_high_4 (.pad(pmt2_high_pad_4), .p2c(pmt2_high_core[4]));
  sg13g2_IOPadIn u_pad_n_pmt2_high_5 (.pad(pmt2_high_pad_5), .p2c(pmt2_high_core[5]));
  sg13g2_IOPadIn u_pad_n_pmt2_low_0 (.pad(pmt2_low_pad_0), .p2c(pmt2_low_core[0]));
  sg13g2_IOPadIn u_pad_n_pmt2_low_1 (.pad(pmt2_low_pad_1), .p2c(pmt2_low_core[1]));
  sg13g2_IOPadIn u_pad_n_pmt2_low_2 (.pad(pmt2_low_pad_2), .p2c(pmt2_low_core[2]));
  sg13g2_IOPadIn u_pad_n_pmt2_low_3 (.pad(pmt2_low_pad_3), .p2c(pmt2_low_core[3]));
  sg13g2_IOPadIn u_pad_n_pmt2_low_4 (.pad(pmt2_low_pad_4), .p2c(pmt2_low_core[4]));
  sg13g2_IOPadIn u_pad_n_pmt2_low_5 (.pad(pmt2_low_pad_5), .p2c(pmt2_low_core[5]));
  sg13g2_IOPadIn u_pad_n_core_clk (.pad(core_clk_pad), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_n_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n_iovss_0 ();

  // SOUTH PADS
  sg13g2_IOPadIn u_pad_s_pmt3_high_0 (.pad(pmt3_high_pad_0), .p2c(pmt3_high_core[0]));
  sg13g2_IOPadIn u_pad_s_pmt3_high_1 (.pad(pmt3_high_pad_1), .p2c(pmt3_high_core[1]));
  sg13g2_IOPadIn u_pad_s_pmt3_high_2 (.pad(pmt3_high_pad_2), .p2c(pmt3_high_core[2]));
  sg13g2_IOPadIn u_pad_s_pmt3_high_3 (.pad(pmt3_high_pad_3), .p2c(pmt3_high_core[3]));
  sg13g2_IOPadIn u_pad_s_pmt3_high_4 (.pad(pmt3_high_pad_4), .p2c(pmt3_high_core[4]));
  sg13g2_IOPadIn u_pad_s_pmt3_high_5 (.pad(pmt3_high_pad_5), .p2c(pmt3_high_core[5]));
  sg13g2_IOPadIn u_pad_s_pmt3_low_0 (.pad(pmt3_low_pad_0), .p2c(pmt3_low_core[0]));
  sg13g2_IOPadIn u_pad_s_pmt3_low_1 (.pad(pmt3_low_pad_1), .p2c(pmt3_low_core[1]));
  sg13g2_IOPadIn u_pad_s_pmt3_low_2 (.pad(pmt3_low_pad_2), .p2c(pmt3_low_core[2]));
  sg13g2_IOPadIn u_pad_s_pmt3_low_3 (.pad(pmt3_low_pad_3), .p2c(pmt3_low_core[3]));
  sg13g2_IOPadIn u_pad_s_pmt3_low_4 (.pad(pmt3_low_pad_4), .p2c(pmt3_low_core[4]));
  sg13g2_IOPadIn u_pad_s_pmt3_low_5 (.pad(pmt3_low_pad_5), .p2c(pmt3_low_core[5]));
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_s_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s_iovss_0 ();

  // EAST PADS
  sg13g2_IOPadIn u_pad_e_tck (.pad(tck_pad), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_e_tms (.pad(tms_pad), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_e_tdi (.pad(tdi_pad), .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_e_trst_n (.pad(trst_n_pad), .p2c(trst_n_core));
  sg13g2_IOPadIn u_pad_e_spi_sck (.pad(spi_sck_pad), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_e_spi_cs_n (.pad(spi_cs_n_pad), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_e_spi_mosi (.pad(spi_mosi_pad), .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_e_pps (.pad(pps_pad), .p2c(pps_core));
  sg13g2_IOPadIn u_pad_e_rst_n (.pad(rst_n_pad), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_e_test_mode (.pad(test_mode_pad), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_e_scan_enable (.pad(scan_enable_pad), .p2c(scan_enable_core));
  sg13g2_IOPadTriOut30mA u_pad_e_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_enable_core));
  sg13g2_IOPadOut30mA u_pad_e_spi_miso (.pad(spi_miso), .c2p(spi_miso_pin));
  sg13g2_IOPadOut30mA u_pad_e_trigger_threshold (.pad(trigger_threshold), .c2p(trigger_threshold_pin));
  sg13g2_IOPadOut30mA u_pad_e_trigger_shape (.pad(trigger_shape), .c2p(trigger_shape_pin));
  sg13g2_IOPadOut30mA u_pad_e_interrupt (.pad(interrupt), .c2p(interrupt_pin));
  (* keep *) sg13g2_IOPadVdd u_pad_e_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_e_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e_iovss_0 ();

endmodule
