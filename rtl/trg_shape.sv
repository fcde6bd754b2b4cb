// Shape bounds, shape coincidence and the sample-counted decision queue.
module trg_shape
  import trg_pkg::*;
#(
  parameter int SUM_BITS = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           cg_test_enable,
  input  logic                           coef_valid,
  input  logic [1:0]                     coef_pmt,
  input  logic                           coef_parity,
  input  logic [COEFS-1:0][SUM_BITS-1:0] coef_value,     // X(k) at index k - 1
  input  logic [15:0]                    shape_min,
  input  logic [49:0]                    shape_lower,    // k = 2..6 at [10(k-2) +: 10]
  input  logic [49:0]                    shape_upper,
  input  logic                           shape_3of3,
  input  logic                           s4_valid,
  input  logic                           s4_apply,       // a decision takes effect at this sample
  input  logic                           s4_parity,
  output logic                           s5_shape
);

  localparam int BOUNDS = COEFS - 1;
  localparam int BOUND_BITS = 10;
  localparam int PRODUCT_BITS = SUM_BITS + BOUND_BITS;
  localparam int SLOTS = 2;                               // bounds per step
  localparam logic [1:0] LAST_STEP = 2'd2;
  localparam int TABLE = 8;                               // bound table padded for 2-bit steps

  logic                           negative;
  logic [SUM_BITS-1:0]            magnitude;
  logic [1:0]                     a_pmt;
  logic                           a_parity;
  logic [SUM_BITS-1:0]            a_magnitude;
  logic signed [SUM_BITS-1:0]     a_corrected [BOUNDS];     // Y(k) for k = 2..6
  logic signed [SUM_BITS-1:0]     corrected_table [TABLE];
  logic [TABLE*BOUND_BITS-1:0]    lower_table;
  logic [TABLE*BOUND_BITS-1:0]    upper_table;
  logic                           busy;
  logic [1:0]                     step;
  logic [1:0]                     next_step;
  logic [BOUND_BITS-1:0]          lower_operand [SLOTS];
  logic [BOUND_BITS-1:0]          upper_operand [SLOTS];
  logic                           b_valid;
  logic                           b_first;
  logic                           b_last;
  logic [1:0]                     b_pmt;
  logic                           b_parity;
  logic                           b_strong;
  logic signed [PRODUCT_BITS-1:0] b_lower [SLOTS];
  logic signed [PRODUCT_BITS-1:0] b_upper [SLOTS];
  logic signed [SUM_BITS-1:0]     b_corrected [SLOTS];
  logic signed [PRODUCT_BITS-1:0] scaled [SLOTS];
  logic [SLOTS-1:0]               in_bounds;
  logic                           step_pass;
  logic                           pass_so_far;
  logic                           pass;
  logic [1:0]                     pass_early;               // PMTs 0 and 1
  logic [1:0]                     pass_count;
  logic [1:0]                     decision;                 // one per evaluation parity
  logic                           a_clk;
  logic                           operand_clk;
  logic                           b_clk;

  // STAGE CLOCK GATES
  trg_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (coef_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (a_clk)
  );

  trg_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (coef_valid || busy),
    .test_enable (cg_test_enable),
    .gated_clk   (operand_clk)
  );

  trg_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (cg_test_enable),
    .gated_clk   (b_clk)
  );

  // STAGE A SIGN CORRECTION
  // X(1) and Y(k) stay within 31 bits plus sign, so the negation cannot overflow.
  assign negative = coef_value[0][SUM_BITS-1];
  assign magnitude = negative ? -coef_value[0] : coef_value[0];

  always_ff @(posedge a_clk) begin
    a_pmt <= coef_pmt;
    a_parity <= coef_parity;
    a_magnitude <= magnitude;
    for (int k = 0; k < BOUNDS; k++) begin
      a_corrected[k] <= negative ? -$signed(coef_value[k+1]) : $signed(coef_value[k+1]);
    end
  end

  // BOUND STEPS
  // Four multipliers take the ten bounds in three steps (k = 2 and 3, 4 and 5, 6), which fits
  // between two PMTs at every lane count. The bound operands are registered one step ahead.
  // The padding bound of the last step is 0 against a Y of 0, so it always passes.
  assign next_step = coef_valid ? 2'd0 : step + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (coef_valid) begin
      assert (!busy || step == LAST_STEP)
        else $error("trg_shape: coefficients arrived before the previous PMT was bounded");
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != LAST_STEP;
      step <= next_step;
    end
  end

  assign lower_table = {{((TABLE - BOUNDS) * BOUND_BITS){1'b0}}, shape_lower};
  assign upper_table = {{((TABLE - BOUNDS) * BOUND_BITS){1'b0}}, shape_upper};

  always_ff @(posedge operand_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      lower_operand[s] <= lower_table[BOUND_BITS*(SLOTS*int'(next_step)+s) +: BOUND_BITS];
      upper_operand[s] <= upper_table[BOUND_BITS*(SLOTS*int'(next_step)+s) +: BOUND_BITS];
    end
  end

  // STAGE B BOUND PRODUCTS
  for (genvar i = 0; i < TABLE; i++) begin : g_table
    if (i < BOUNDS) begin : g_bound
      assign corrected_table[i] = a_corrected[i];
    end else begin : g_pad
      assign corrected_table[i] = '0;
    end
  end

  always_ff @(posedge b_clk) begin
    b_strong <= a_magnitude > {{(SUM_BITS - 24){1'b0}}, shape_min, 8'd0};
    b_first <= step == 2'd0;
    b_last <= step == LAST_STEP;
    b_pmt <= a_pmt;
    b_parity <= a_parity;
    for (int s = 0; s < SLOTS; s++) begin
      b_lower[s] <= $signed(a_magnitude) * $signed(lower_operand[s]);
      b_upper[s] <= $signed(a_magnitude) * $signed(upper_operand[s]);
      b_corrected[s] <= corrected_table[SLOTS*int'(step)+s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= busy;
    end
  end

  // STAGE C COMPARE AND COINCIDENCE
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign scaled[s] = PRODUCT_BITS'(b_corrected[s]) <<< 7;
    assign in_bounds[s] = (b_lower[s] <= scaled[s]) && (scaled[s] <= b_upper[s]);
  end

  assign step_pass = b_strong && (&in_bounds);
  assign pass = (b_first || pass_so_far) && step_pass;
  assign pass_count = {1'b0, pass_early[0]} + {1'b0, pass_early[1]} + {1'b0, pass};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_so_far <= 1'b0;
      pass_early <= '0;
      decision <= '0;
    end else if (b_valid) begin
      pass_so_far <= pass;
      if (b_last) begin
        if (b_pmt == 2'd2) begin
          decision[b_parity] <= pass_count >= (shape_3of3 ? 2'd3 : 2'd2);
        end else begin
          pass_early[b_pmt[0]] <= pass;
        end
      end
    end
  end

  // DECISION QUEUE
  // Windows alternate between the two decision registers. The sample that starts window j takes
  // the decision of window j - 2 from the same register before window j overwrites it, which is
  // exactly 2 STEP samples after that window. Both registers reset to 0, so the first two
  // windows apply no decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_shape <= 1'b0;
    end else if (s4_valid && s4_apply) begin
      s5_shape <= decision[s4_parity];
    end
  end

  // CHECKS
  // The flags only feed the assertion.
  logic [1:0] written;
  logic [1:0] applied;   // stops at 2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      applied <= '0;
    end else begin
      if (b_valid && b_last && b_pmt == 2'd2) begin
        written[b_parity] <= 1'b1;
      end
      if (s4_valid && s4_apply) begin
        assert (applied != 2'd2 || written[s4_parity])
          else $error("trg_shape: decision applied before its window was evaluated");
        written[s4_parity] <= 1'b0;
        if (applied != 2'd2) begin
          applied <= applied + 2'd1;
        end
      end
    end
  end

endmodule
