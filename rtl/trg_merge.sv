// Baseline subtraction and gain merge of one PMT.
module trg_merge
  import trg_pkg::*;
(
  input  logic                          clk,
  input  logic                          cg_test_enable,
  input  logic                          s0_valid,
  input  logic                          s1_valid,
  input  logic                          s2_valid,
  input  logic                          s2_early,      // sample 0 or 1
  input  logic [SAMPLE_BITS-1:0]        s0_high,
  input  logic [SAMPLE_BITS-1:0]        s0_low,
  input  logic [SAMPLE_BITS-1:0]        base_high,     // integer part to subtract
  input  logic [SAMPLE_BITS-1:0]        base_low,
  input  logic [SAMPLE_BITS-1:0]        sat_level,
  input  logic [9:0]                    gain_ratio,
  output logic [SAMPLE_BITS-1:0]        s2_high,
  output logic [SAMPLE_BITS-1:0]        s2_low,
  output logic                          s3_saturated,
  output logic signed [MERGED_BITS-1:0] s3_merged
);

  localparam int DIFF_BITS = SAMPLE_BITS + 1;
  localparam int PRODUCT_BITS = DIFF_BITS + 10;   // 4095 * 1023 stays below 2^22

  logic signed [DIFF_BITS-1:0]    s1_diff_high;
  logic signed [DIFF_BITS-1:0]    s1_diff_low;
  logic                           s1_saturated;
  logic [SAMPLE_BITS-1:0]         s1_high;
  logic [SAMPLE_BITS-1:0]         s1_low;
  logic signed [DIFF_BITS-1:0]    s2_diff_high;
  logic signed [MERGED_BITS-1:0]  s2_product;      // product >>> 4
  logic                           s2_saturated;
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [MERGED_BITS-1:0]  merged;
  logic                           s1_clk;
  logic                           s2_clk;
  logic                           s3_clk;

  // STAGE CLOCK GATES
  trg_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (s1_clk)
  );

  trg_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (s2_clk)
  );

  trg_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (s3_clk)
  );

  // S1 SUBTRACT AND SATURATION
  always_ff @(posedge s1_clk) begin
    s1_diff_high <= $signed({1'b0, s0_high}) - $signed({1'b0, base_high});
    s1_diff_low <= $signed({1'b0, s0_low}) - $signed({1'b0, base_low});
    s1_saturated <= s0_high >= sat_level;
    s1_high <= s0_high;
    s1_low <= s0_low;
  end

  // S2 LOW GAIN PRODUCT
  assign product = s1_diff_low * $signed({1'b0, gain_ratio});

  always_ff @(posedge s2_clk) begin
    s2_product <= MERGED_BITS'(product >>> 4);
    s2_diff_high <= s1_diff_high;
    s2_saturated <= s1_saturated;
    s2_high <= s1_high;
    s2_low <= s1_low;
  end

  // S3 MERGED VALUE
  always_comb begin
    if (s2_early) begin
      merged = '0;
    end else if (s2_saturated) begin
      merged = s2_product;
    end else begin
      merged = MERGED_BITS'(s2_diff_high);
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_merged <= merged;
    s3_saturated <= s2_saturated;
  end

endmodule
