// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module trg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  (* async_reg = "true" *) logic release_stage1;
  (* async_reg = "true" *) logic release_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Scan drives every reset pin straight from the pad. Kit cells keep the reset path to
  // single cells, so it cannot glitch into the clears.
  sg13g2_mux2_1 u_test_mux (
    .A0 (release_stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
