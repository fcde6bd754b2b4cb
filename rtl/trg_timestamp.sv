// Cycle counter and 1PPS count for the event time stamps.
module trg_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test_enable,
  input  logic        pps,

  output logic        pps_edge,          // one cycle per rising 1PPS edge
  output logic [31:0] pps_count,
  output logic [26:0] last_second,
  output logic [26:0] cycle_count
);

  logic pps_sync;
  logic pps_last;

  // PPS EDGE
  // The synchronizer and its follower have no reset, so a 1PPS level that is high as the core
  // leaves reset is not taken for an edge.
  trg_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pps_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (pps),
    .sync_out (pps_sync)
  );

  always_ff @(posedge clk) begin
    pps_last <= pps_sync;
  end

  assign pps_edge = pps_sync & ~pps_last;

  // COUNTERS
  logic pps_clk;

  trg_clock_gate u_pps_gate (
    .clk         (clk),
    .enable      (pps_edge),
    .test_enable (cg_test_enable),
    .gated_clk   (pps_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 27'd0;
    end else if (pps_edge) begin
      cycle_count <= 27'd0;
    end else if (cycle_count != {27{1'b1}}) begin
      cycle_count <= cycle_count + 27'd1;
    end
  end

  always_ff @(posedge pps_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_second <= 27'd0;
      pps_count <= 32'd0;
    end else begin
      last_second <= cycle_count;
      pps_count <= pps_count + 32'd1;
    end
  end

endmodule
