// Sample histories, window registers and pair pre-add of the three PMTs.
module trg_window
  import trg_pkg::*;
#(
  parameter int PAIR_GROUPS = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cg_test_enable,
  input  logic                                 s3_valid,
  input  logic                                 s3_evaluate,   // copy the windows after this sample
  input  logic [PMTS-1:0][MERGED_BITS-1:0]     s3_merged,
  input  logic                                 pair_load,
  input  logic                                 pair_rotate,
  input  logic [1:0]                           pair_pmt,
  output logic [PAIR_GROUPS-1:0][PAIR_BITS-1:0] pair_sum,
  output logic [PAIR_GROUPS-1:0][PAIR_BITS-1:0] pair_difference
);

  localparam int GROUP_PAIRS = PAIRS / PAIR_GROUPS;

  logic                                 history_clk;
  logic                                 window_clk;
  logic                                 pair_clk;
  logic                                 window_load;
  logic [MERGED_BITS-1:0]               history [PMTS][WINDOW-1];   // oldest first
  logic [MERGED_BITS-1:0]               window [PMTS][WINDOW];
  logic [MERGED_BITS-1:0]               selected [WINDOW];
  logic signed [PAIR_BITS-1:0]          sum_next [PAIRS];
  logic signed [PAIR_BITS-1:0]          difference_next [PAIRS];
  logic [PAIR_BITS-1:0]                 sum_reg [PAIRS];
  logic [PAIR_BITS-1:0]                 difference_reg [PAIRS];

  // CLOCK GATES
  assign window_load = s3_valid && s3_evaluate;

  trg_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (history_clk)
  );

  trg_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (cg_test_enable),
    .gated_clk   (window_clk)
  );

  trg_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load || (pair_rotate && GROUP_PAIRS > 1)),
    .test_enable (cg_test_enable),
    .gated_clk   (pair_clk)
  );

  // SAMPLE HISTORIES
  // Reset clears the histories because values before sample 0 count as 0.
  for (genvar p = 0; p < PMTS; p++) begin : g_history
    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < WINDOW - 1; i++) begin
          history[p][i] <= '0;
        end
      end else begin
        for (int i = 0; i < WINDOW - 2; i++) begin
          history[p][i] <= history[p][i+1];
        end
        history[p][WINDOW-2] <= s3_merged[p];
      end
    end
  end

  // WINDOW REGISTERS
  always_ff @(posedge window_clk) begin
    for (int p = 0; p < PMTS; p++) begin
      for (int i = 0; i < WINDOW - 1; i++) begin
        window[p][i] <= history[p][i];
      end
      window[p][WINDOW-1] <= s3_merged[p];
    end
  end

  // PRE-ADD
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      case (pair_pmt)
        2'd0: selected[i] = window[0][i];
        2'd1: selected[i] = window[1][i];
        default: selected[i] = window[2][i];
      endcase
    end
  end

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    assign sum_next[i] = PAIR_BITS'($signed(selected[i])) + PAIR_BITS'($signed(selected[WINDOW-1-i]));
    assign difference_next[i] = PAIR_BITS'($signed(selected[i])) - PAIR_BITS'($signed(selected[WINDOW-1-i]));
  end

  // PAIR REGISTERS
  // Each pair group rotates by one per cycle, so its lanes always read the first register.
  always_ff @(posedge pair_clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      if (pair_load) begin
        sum_reg[i] <= sum_next[i];
        difference_reg[i] <= difference_next[i];
      end else if (i % GROUP_PAIRS == GROUP_PAIRS - 1) begin
        sum_reg[i] <= sum_reg[i-(GROUP_PAIRS-1)];
        difference_reg[i] <= difference_reg[i-(GROUP_PAIRS-1)];
      end else begin
        sum_reg[i] <= sum_reg[i+1];
        difference_reg[i] <= difference_reg[i+1];
      end
    end
  end

  for (genvar g = 0; g < PAIR_GROUPS; g++) begin : g_head
    assign pair_sum[g] = sum_reg[g*GROUP_PAIRS];
    assign pair_difference[g] = difference_reg[g*GROUP_PAIRS];
  end

endmodule
