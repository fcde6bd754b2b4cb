// Over-threshold flags, baseline freeze and threshold coincidence.
module trg_threshold
  import trg_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                cg_test_enable,
  input  logic                                s3_valid,
  input  logic [PMTS-1:0][MERGED_BITS-1:0]    s3_merged,
  input  logic                                s4_valid,
  input  logic [53:0]                         threshold,
  input  logic [15:0]                         freeze_limit,
  input  logic                                thr_3of3,
  output logic [PMTS-1:0]                     s3_hold,
  output logic [PMTS-1:0]                     s4_over,
  output logic [PMTS-1:0]                     s5_over,
  output logic                                s5_thr
);

  logic [PMTS-1:0]       over;
  logic [15:0]           over_run [PMTS];        // consecutive samples over threshold
  logic [1:0]            over_count;
  logic                  compare_clk;

  trg_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (compare_clk)
  );

  // S3 COMPARE AND FREEZE
  // x is signed and the threshold unsigned, so a negative x is never over.
  for (genvar p = 0; p < PMTS; p++) begin : g_pmt
    assign over[p] = !s3_merged[p][MERGED_BITS-1]
                     && (s3_merged[p][MERGED_BITS-2:0] > threshold[18*p +: 18]);
    assign s3_hold[p] = over[p] && (over_run[p] < freeze_limit);

    always_ff @(posedge compare_clk or negedge rst_n) begin
      if (!rst_n) begin
        over_run[p] <= '0;
      end else if (!over[p]) begin
        over_run[p] <= 16'd0;
      end else if (over_run[p] != 16'hFFFF) begin
        over_run[p] <= over_run[p] + 16'd1;
      end
    end
  end

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_over <= '0;
    end else begin
      s4_over <= over;
    end
  end

  // S4 COINCIDENCE
  assign over_count = {1'b0, s4_over[0]} + {1'b0, s4_over[1]} + {1'b0, s4_over[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_over <= '0;
      s5_thr <= 1'b0;
    end else if (s4_valid) begin
      s5_over <= s4_over;
      s5_thr <= over_count >= (thr_3of3 ? 2'd3 : 2'd2);
    end
  end

endmodule
