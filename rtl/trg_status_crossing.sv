// Crossing of the memory test's status word from the core clock to tck under a four-phase handshake.
module trg_status_crossing #(
  parameter int WIDTH = 2
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] status_core,
  input  logic             tck,
  input  logic             tck_rst_n,
  output logic [WIDTH-1:0] status_tck
);

  // CORE DOMAIN
  // No flop on this side has a reset. rst_n clears the status as it asserts, and a reset here could
  // change the held word while tck loads it. The status is sampled twice, and only a word seen in
  // two consecutive cycles is held, so a word torn by the reset's arrival is never offered.
  logic             freeze;
  logic             freeze_sync;
  logic             frozen;
  logic [WIDTH-1:0] status_sample;
  logic [WIDTH-1:0] status_previous;
  logic [WIDTH-1:0] status_hold;

  trg_sync #(
    .WIDTH (1)
  ) u_freeze_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (freeze),
    .sync_out (freeze_sync)
  );

  always_ff @(posedge core_clk) begin
    status_sample <= status_core;
    status_previous <= status_sample;
  end

  // The held word changes only while freeze is low as seen here, and frozen rises one cycle after
  // the last change, so tck loads it while it stands still.
  always_ff @(posedge core_clk) begin
    frozen <= freeze_sync;
    if (!freeze_sync && status_sample == status_previous) begin
      status_hold <= status_previous;
    end
  end

  // TCK DOMAIN
  logic frozen_sync;

  trg_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_frozen_sync (
    .clk      (tck),
    .rst_n    (tck_rst_n),
    .async_in (frozen),
    .sync_out (frozen_sync)
  );

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      freeze <= 1'b0;
      status_tck <= '0;
    end else if (freeze && frozen_sync) begin
      freeze <= 1'b0;
      status_tck <= status_hold;
    end else if (!freeze && !frozen_sync) begin
      freeze <= 1'b1;
    end
  end

endmodule
