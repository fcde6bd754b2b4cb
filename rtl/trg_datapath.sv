// Trigger datapath: merge, baselines, threshold, time over threshold and shape.
module trg_datapath
  import trg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test_enable,
  input  logic         s0_valid,
  input  logic [35:0]  s0_high,
  input  logic [35:0]  s0_low,
  input  logic [11:0]  cfg_sat_level,
  input  logic [9:0]   cfg_gain_ratio,
  input  logic [3:0]   cfg_base_shift,
  input  logic [15:0]  cfg_freeze_limit,
  input  logic [53:0]  cfg_threshold,
  input  logic         cfg_thr_3of3,
  input  logic [6:0]   cfg_tot_occupancy,
  input  logic [1:0]   cfg_tot_pmts,
  input  logic [15:0]  cfg_shape_min,
  input  logic [49:0]  cfg_shape_lower,
  input  logic [49:0]  cfg_shape_upper,
  input  logic         cfg_shape_3of3,
  output logic         s5_valid,
  output logic [2:0]   s5_over,
  output logic [2:0]   s5_saturated,
  output logic         s5_thr,
  output logic         s5_tot,
  output logic         s5_shape,
  output logic [143:0] baseline
);

  // LANE ORGANIZATION
  // 12 lanes: one k per lane, pairs in two groups of four.
  // 8 and 16 lanes: odd and even k, pairs in groups of two or one.
  localparam int GROUPS = (LANES == 12) ? 6 : 2;
  localparam int PAIR_GROUPS = LANES / GROUPS;
  localparam int STEP = window_step(LANES);
  localparam int SUM_BITS = 32;

  if (!(LANES == 8 || LANES == 12 || LANES == 16)) begin : g_lanes_check
    $error("trg_datapath: LANES must be 8, 12 or 16, not %0d", LANES);
  end

  if (STEP != ((LANES == 8) ? 7 : (LANES == 12) ? 5 : 4)) begin : g_step_check
    $error("trg_datapath: window step %0d does not match %0d lanes", STEP, LANES);
  end

  logic                             s1_valid;
  logic                             s2_valid;
  logic                             s3_valid;
  logic                             s4_valid;
  logic [1:0]                       sample_count;   // stops at 2
  logic [2:0]                       phase;          // n mod STEP
  logic                             parity;         // window count mod 2
  logic                             s1_first;
  logic                             s1_early;
  logic                             s1_evaluate;
  logic                             s1_parity;
  logic                             s2_first;
  logic                             s2_early;
  logic                             s2_evaluate;
  logic                             s2_parity;
  logic                             s3_evaluate;
  logic                             s3_parity;
  logic                             s4_evaluate;
  logic                             s4_parity;
  logic                             lag_select;
  logic [PMTS-1:0][SAMPLE_BITS-1:0] subtract_high;
  logic [PMTS-1:0][SAMPLE_BITS-1:0] subtract_low;
  logic [PMTS-1:0][SAMPLE_BITS-1:0] s2_high;
  logic [PMTS-1:0][SAMPLE_BITS-1:0] s2_low;
  logic [PMTS-1:0]                  s3_saturated;
  logic [PMTS-1:0]                  s4_saturated;
  logic [PMTS-1:0][MERGED_BITS-1:0] s3_merged;
  logic [PMTS-1:0]                  s3_hold;
  logic [PMTS-1:0]                  s4_over;
  logic                             pair_load;
  logic                             pair_rotate;
  logic [1:0]                       pair_pmt;
  logic [PAIR_GROUPS-1:0][PAIR_BITS-1:0] pair_sum;
  logic [PAIR_GROUPS-1:0][PAIR_BITS-1:0] pair_difference;
  logic                             coef_valid;
  logic [1:0]                       coef_pmt;
  logic                             coef_parity;
  logic [COEFS-1:0][SUM_BITS-1:0]   coef_value;

  // PIPELINE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // SAMPLE COUNTING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      phase <= '0;
      parity <= 1'b0;
    end else if (s0_valid) begin
      if (sample_count != 2'd2) begin
        sample_count <= sample_count + 2'd1;
      end
      if (phase == 3'(STEP - 1)) begin
        phase <= '0;
        parity <= !parity;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_first <= 1'b0;
      s1_early <= 1'b0;
      s1_evaluate <= 1'b0;
      s1_parity <= 1'b0;
      s2_first <= 1'b0;
      s2_early <= 1'b0;
      s2_evaluate <= 1'b0;
      s2_parity <= 1'b0;
      s3_evaluate <= 1'b0;
      s3_parity <= 1'b0;
      s4_evaluate <= 1'b0;
      s4_parity <= 1'b0;
    end else begin
      if (s0_valid) begin
        s1_first <= sample_count == 2'd0;
        s1_early <= sample_count != 2'd2;
        s1_evaluate <= phase == 3'(STEP - 1);
        s1_parity <= parity;
      end
      if (s1_valid) begin
        s2_first <= s1_first;
        s2_early <= s1_early;
        s2_evaluate <= s1_evaluate;
        s2_parity <= s1_parity;
      end
      if (s2_valid) begin
        s3_evaluate <= s2_evaluate;
        s3_parity <= s2_parity;
      end
      if (s3_valid) begin
        s4_evaluate <= s3_evaluate;
        s4_parity <= s3_parity;
      end
    end
  end

  // MERGE AND BASELINES
  assign lag_select = s2_valid || s3_valid;

  for (genvar p = 0; p < PMTS; p++) begin : g_pmt
    trg_merge u_merge (
      .clk            (clk),
      .cg_test_enable (cg_test_enable),
      .s0_valid       (s0_valid),
      .s1_valid       (s1_valid),
      .s2_valid       (s2_valid),
      .s2_early       (s2_early),
      .s0_high        (s0_high[SAMPLE_BITS*p +: SAMPLE_BITS]),
      .s0_low         (s0_low[SAMPLE_BITS*p +: SAMPLE_BITS]),
      .base_high      (subtract_high[p]),
      .base_low       (subtract_low[p]),
      .sat_level      (cfg_sat_level),
      .gain_ratio     (cfg_gain_ratio),
      .s2_high        (s2_high[p]),
      .s2_low         (s2_low[p]),
      .s3_saturated   (s3_saturated[p]),
      .s3_merged      (s3_merged[p])
    );

    trg_baseline u_baseline_high (
      .clk            (clk),
      .rst_n          (rst_n),
      .cg_test_enable (cg_test_enable),
      .lag_select     (lag_select),
      .s2_valid       (s2_valid),
      .s2_first       (s2_first),
      .s2_raw         (s2_high[p]),
      .s3_valid       (s3_valid),
      .s3_hold        (s3_hold[p]),
      .base_shift     (cfg_base_shift),
      .baseline       (baseline[BASE_BITS*(2*p) +: BASE_BITS]),
      .subtract       (subtract_high[p])
    );

    trg_baseline u_baseline_low (
      .clk            (clk),
      .rst_n          (rst_n),
      .cg_test_enable (cg_test_enable),
      .lag_select     (lag_select),
      .s2_valid       (s2_valid),
      .s2_first       (s2_first),
      .s2_raw         (s2_low[p]),
      .s3_valid       (s3_valid),
      .s3_hold        (s3_hold[p]),
      .base_shift     (cfg_base_shift),
      .baseline       (baseline[BASE_BITS*(2*p+1) +: BASE_BITS]),
      .subtract       (subtract_low[p])
    );
  end

  // SATURATION FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_saturated <= '0;
      s5_saturated <= '0;
    end else begin
      if (s3_valid) begin
        s4_saturated <= s3_saturated;
      end
      if (s4_valid) begin
        s5_saturated <= s4_saturated;
      end
    end
  end

  // THRESHOLD AND TIME OVER THRESHOLD
  trg_threshold u_threshold (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test_enable (cg_test_enable),
    .s3_valid       (s3_valid),
    .s3_merged      (s3_merged),
    .s4_valid       (s4_valid),
    .threshold      (cfg_threshold),
    .freeze_limit   (cfg_freeze_limit),
    .thr_3of3       (cfg_thr_3of3),
    .s3_hold        (s3_hold),
    .s4_over        (s4_over),
    .s5_over        (s5_over),
    .s5_thr         (s5_thr)
  );

  trg_tot u_tot (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test_enable (cg_test_enable),
    .s4_valid       (s4_valid),
    .s4_over        (s4_over),
    .occupancy      (cfg_tot_occupancy),
    .tot_pmts       (cfg_tot_pmts),
    .s5_tot         (s5_tot)
  );

  // SHAPE
  trg_window #(
    .PAIR_GROUPS (PAIR_GROUPS)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .cg_test_enable  (cg_test_enable),
    .s3_valid        (s3_valid),
    .s3_evaluate     (s3_evaluate),
    .s3_merged       (s3_merged),
    .pair_load       (pair_load),
    .pair_rotate     (pair_rotate),
    .pair_pmt        (pair_pmt),
    .pair_sum        (pair_sum),
    .pair_difference (pair_difference)
  );

  trg_dct #(
    .GROUPS      (GROUPS),
    .PAIR_GROUPS (PAIR_GROUPS),
    .SUM_BITS    (SUM_BITS)
  ) u_dct (
    .clk             (clk),
    .rst_n           (rst_n),
    .cg_test_enable  (cg_test_enable),
    .start           (s3_valid && s3_evaluate),
    .start_parity    (s3_parity),
    .pair_load       (pair_load),
    .pair_rotate     (pair_rotate),
    .pair_pmt        (pair_pmt),
    .pair_sum        (pair_sum),
    .pair_difference (pair_difference),
    .coef_valid      (coef_valid),
    .coef_pmt        (coef_pmt),
    .coef_parity     (coef_parity),
    .coef_value      (coef_value)
  );

  trg_shape #(
    .SUM_BITS (SUM_BITS)
  ) u_shape (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test_enable (cg_test_enable),
    .coef_valid     (coef_valid),
    .coef_pmt       (coef_pmt),
    .coef_parity    (coef_parity),
    .coef_value     (coef_value),
    .shape_min      (cfg_shape_min),
    .shape_lower    (cfg_shape_lower),
    .shape_upper    (cfg_shape_upper),
    .shape_3of3     (cfg_shape_3of3),
    .s4_valid       (s4_valid),
    .s4_apply       (s4_evaluate),
    .s4_parity      (s4_parity),
    .s5_shape       (s5_shape)
  );

  // CHECKS
  // The history only feeds the assertion.
  logic [4:0] valid_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_history <= '0;
    end else begin
      valid_history <= {valid_history[3:0], s0_valid};
      assert (s5_valid == valid_history[4])
        else $error("trg_datapath: s5_valid is not s0_valid five cycles later");
      assert (!(s0_valid && s1_valid))
        else $error("trg_datapath: samples in consecutive cycles");
    end
  end

endmodule
