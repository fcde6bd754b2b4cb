// One multiply-accumulate lane of the DCT.
module trg_mac_lane
  import trg_pkg::*;
#(
  parameter int GROUP = 0,          // coefficient group
  parameter int PAIR_GROUP = 0,
  parameter int GROUPS = 6,
  parameter int PAIR_GROUPS = 2,
  parameter int SUM_BITS = 32
) (
  input  logic                       clk,
  input  logic                       cg_test_enable,
  input  logic                       enable,
  input  logic [1:0]                 coef_step,     // which k of the group
  input  logic [1:0]                 pair_step,     // which pair of the group
  input  logic [PAIR_BITS-1:0]       pair,
  input  logic                       acc_first,     // aligned with the product register
  output logic signed [SUM_BITS-1:0] acc
);

  localparam int GROUP_COEFS = COEFS / GROUPS;
  localparam int GROUP_PAIRS = PAIRS / PAIR_GROUPS;
  localparam int PRODUCT_BITS = PAIR_BITS + COEF_BITS;

  logic                           lane_clk;
  logic signed [COEF_BITS-1:0]    coef;
  logic signed [PRODUCT_BITS-1:0] product;

  trg_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (cg_test_enable),
    .gated_clk   (lane_clk)
  );

  // COEFFICIENT TABLE
  // k = GROUP + 1 + GROUPS * coef_step, pair i = PAIR_GROUP * GROUP_PAIRS + pair_step
  always_comb begin
    coef = '0;
    for (int a = 0; a < GROUP_COEFS; a++) begin
      for (int b = 0; b < GROUP_PAIRS; b++) begin
        if (coef_step == 2'(a) && pair_step == 2'(b)) begin
          coef = dct_coef(GROUP + 1 + GROUPS * a, PAIR_GROUP * GROUP_PAIRS + b);
        end
      end
    end
  end

  // MULTIPLY AND ACCUMULATE
  always_ff @(posedge lane_clk) begin
    product <= $signed(pair) * coef;
    acc <= (acc_first ? SUM_BITS'(0) : acc) + SUM_BITS'(product);
  end

endmodule
