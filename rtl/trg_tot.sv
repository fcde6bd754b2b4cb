// Time over threshold: 120-sample histories, running counts and PMT coincidence.
module trg_tot
  import trg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cg_test_enable,
  input  logic            s4_valid,
  input  logic [PMTS-1:0] s4_over,
  input  logic [6:0]      occupancy,
  input  logic [1:0]      tot_pmts,
  output logic            s5_tot
);

  logic                   history_clk;
  logic [TOT_SAMPLES-1:0] history [PMTS];   // newest at bit 0
  logic [6:0]             count [PMTS];
  logic [6:0]             next_count [PMTS];
  logic [PMTS-1:0]        occupied;
  logic [1:0]             occupied_count;
  logic [1:0]             needed;

  trg_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (history_clk)
  );

  // S4 RUNNING COUNTS
  for (genvar p = 0; p < PMTS; p++) begin : g_pmt
    assign next_count[p] = count[p] + {6'd0, s4_over[p]} - {6'd0, history[p][TOT_SAMPLES-1]};
    assign occupied[p] = next_count[p] >= occupancy;

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        history[p] <= '0;
        count[p] <= '0;
      end else begin
        history[p] <= {history[p][TOT_SAMPLES-2:0], s4_over[p]};
        count[p] <= next_count[p];
      end
    end
  end

  // S5 COINCIDENCE
  assign occupied_count = {1'b0, occupied[0]} + {1'b0, occupied[1]} + {1'b0, occupied[2]};
  assign needed = (tot_pmts == 2'd0) ? 2'd1 : tot_pmts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_tot <= 1'b0;
    end else if (s4_valid) begin
      s5_tot <= occupied_count >= needed;
    end
  end

endmodule
