// Running baseline of one gain channel, 12.12 fixed point.
module trg_baseline
  import trg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cg_test_enable,
  input  logic                   lag_select,   // the previous sample has not updated yet
  input  logic                   s2_valid,
  input  logic                   s2_first,     // sample 0 loads the raw value
  input  logic [SAMPLE_BITS-1:0] s2_raw,
  input  logic                   s3_valid,
  input  logic                   s3_hold,      // PMT frozen at this sample
  input  logic [3:0]             base_shift,
  output logic [BASE_BITS-1:0]   baseline,
  output logic [SAMPLE_BITS-1:0] subtract
);

  logic [BASE_BITS-1:0]         base;
  logic [SAMPLE_BITS-1:0]       base_lag;
  logic [3:0]                   shift;
  logic signed [BASE_BITS:0]    difference;
  logic [BASE_BITS-1:0]         s3_delta;      // modulo 2^24
  logic                         delta_clk;
  logic                         update_clk;

  // CLOCK GATES
  trg_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (delta_clk)
  );

  trg_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (update_clk)
  );

  // S2 STEP TOWARDS THE SAMPLE
  always_comb begin
    if (s2_first) begin
      shift = 4'd0;
    end else if (base_shift > 4'd12) begin
      shift = 4'd12;
    end else begin
      shift = base_shift;
    end
  end

  assign difference = $signed({1'b0, s2_raw, 12'b0}) - $signed({1'b0, base});

  always_ff @(posedge delta_clk) begin
    s3_delta <= BASE_BITS'(difference >>> shift);
  end

  // S3 UPDATE
  // The new value lies between the old one and the sample, so the sum never leaves 24 bits.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (!s3_hold) begin
      base <= base + s3_delta;
    end
  end

  always_ff @(posedge update_clk) begin
    base_lag <= base[BASE_BITS-1:12];
  end

  // LAGGED INTEGER PART
  // Sample n takes the value after sample n-2. While sample n-1 is still in S2 or S3, that is the
  // live register, and after its update it is the copy taken before it.
  assign subtract = lag_select ? base[BASE_BITS-1:12] : base_lag;
  assign baseline = base;

endmodule
