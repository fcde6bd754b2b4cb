// Lane sequencer, MAC lanes and coefficient sums of the window DCT.
module trg_dct
  import trg_pkg::*;
#(
  parameter int GROUPS = 6,
  parameter int PAIR_GROUPS = 2,
  parameter int SUM_BITS = 32
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cg_test_enable,
  input  logic                                 start,          // windows copied in this cycle
  input  logic                                 start_parity,
  output logic                                 pair_load,
  output logic                                 pair_rotate,
  output logic [1:0]                           pair_pmt,
  input  logic [PAIR_GROUPS-1:0][PAIR_BITS-1:0] pair_sum,
  input  logic [PAIR_GROUPS-1:0][PAIR_BITS-1:0] pair_difference,
  output logic                                 coef_valid,     // all six X(k) of one PMT
  output logic [1:0]                           coef_pmt,
  output logic                                 coef_parity,
  output logic [COEFS-1:0][SUM_BITS-1:0]       coef_value      // X(k) at index k - 1
);

  localparam int GROUP_COEFS = COEFS / GROUPS;
  localparam int GROUP_PAIRS = PAIRS / PAIR_GROUPS;
  localparam logic [1:0] LAST_COEF = 2'(GROUP_COEFS - 1);
  localparam logic [1:0] LAST_PAIR = 2'(GROUP_PAIRS - 1);

  logic                       go;
  logic                       go_parity;
  logic                       active;
  logic [1:0]                 pair_step;
  logic [1:0]                 coef_step;
  logic [1:0]                 pmt;
  logic                       parity;
  logic                       step_last;
  logic                       pmt_last;
  logic                       acc_active;
  logic                       acc_first;
  logic                       acc_last;
  logic [1:0]                 acc_coef_step;
  logic [1:0]                 acc_pmt;
  logic                       acc_parity;
  logic                       sum_valid;
  logic [1:0]                 sum_coef_step;
  logic [1:0]                 sum_pmt;
  logic                       sum_parity;
  logic                       lane_enable;
  logic signed [SUM_BITS-1:0] lane_acc [GROUPS][PAIR_GROUPS];
  logic signed [SUM_BITS-1:0] group_sum [GROUPS];

  // SEQUENCER
  // The pre-add of PMT 0 runs in the cycle after the copy, and that of the next PMT in the last
  // multiply cycle of the current one, so the lanes never wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go <= 1'b0;
      go_parity <= 1'b0;
    end else begin
      go <= start;
      go_parity <= start_parity;
    end
  end

  assign step_last = (pair_step == LAST_PAIR) && (coef_step == LAST_COEF);
  assign pmt_last = pmt == 2'd2;
  assign pair_load = go || (active && step_last && !pmt_last);
  assign pair_pmt = go ? 2'd0 : pmt + 2'd1;
  assign pair_rotate = active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair_step <= '0;
      coef_step <= '0;
      pmt <= '0;
      parity <= 1'b0;
    end else if (go) begin
      // A new window must not reach the lanes before they have taken the last PMT of the previous one.
      assert (!active || (step_last && pmt_last))
        else $error("trg_dct: window arrived while the lanes were busy");
      active <= 1'b1;
      pair_step <= '0;
      coef_step <= '0;
      pmt <= '0;
      parity <= go_parity;
    end else if (active) begin
      if (pair_step == LAST_PAIR) begin
        pair_step <= '0;
        if (coef_step == LAST_COEF) begin
          coef_step <= '0;
          if (pmt_last) begin
            active <= 1'b0;
          end else begin
            pmt <= pmt + 2'd1;
          end
        end else begin
          coef_step <= coef_step + 2'd1;
        end
      end else begin
        pair_step <= pair_step + 2'd1;
      end
    end
  end

  // LANE CONTROL PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_active <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
      acc_coef_step <= '0;
      acc_pmt <= '0;
      acc_parity <= 1'b0;
      sum_valid <= 1'b0;
      sum_coef_step <= '0;
      sum_pmt <= '0;
      sum_parity <= 1'b0;
    end else begin
      acc_active <= active;
      acc_first <= pair_step == '0;
      acc_last <= active && (pair_step == LAST_PAIR);
      acc_coef_step <= coef_step;
      acc_pmt <= pmt;
      acc_parity <= parity;
      sum_valid <= acc_last;
      sum_coef_step <= acc_coef_step;
      sum_pmt <= acc_pmt;
      sum_parity <= acc_parity;
    end
  end

  assign lane_enable = active || acc_active;

  // LANES
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar q = 0; q < PAIR_GROUPS; q++) begin : g_lane
      // odd k take differences, even k sums
      localparam bit ODD = (g % 2) == 0;

      trg_mac_lane #(
        .GROUP       (g),
        .PAIR_GROUP  (q),
        .GROUPS      (GROUPS),
        .PAIR_GROUPS (PAIR_GROUPS),
        .SUM_BITS    (SUM_BITS)
      ) u_lane (
        .clk            (clk),
        .cg_test_enable (cg_test_enable),
        .enable         (lane_enable),
        .coef_step      (coef_step),
        .pair_step      (pair_step),
        .pair           (ODD ? pair_difference[q] : pair_sum[q]),
        .acc_first      (acc_first),
        .acc            (lane_acc[g][q])
      );
    end

    always_comb begin
      group_sum[g] = '0;
      for (int q = 0; q < PAIR_GROUPS; q++) begin
        group_sum[g] = group_sum[g] + lane_acc[g][q];
      end
    end
  end

  // COEFFICIENT REGISTERS
  // A lane result is final for exactly one cycle, the one after its last accumulate. Each step's
  // coefficients have a gate of their own.
  for (genvar a = 0; a < GROUP_COEFS; a++) begin : g_coef_step
    logic coef_clk;

    trg_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (sum_valid && sum_coef_step == 2'(a)),
      .test_enable (cg_test_enable),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        coef_value[g + GROUPS * a] <= group_sum[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_pmt <= '0;
      coef_parity <= 1'b0;
    end else begin
      coef_valid <= sum_valid && (sum_coef_step == LAST_COEF);
      coef_pmt <= sum_pmt;
      coef_parity <= sum_parity;
    end
  end

endmodule
