// Crossing of the memory test's status word from the core clock to tck under a four-phase handshake.
module trg_status_crossing #(
  parameter int WIDTH = 2
) (
  input  logic             core_clk,
  input  logic             cg_test_enable,
  input  logic [WIDTH-1:0] status_core,
  input  logic             tck,
  input  logic             tck_rst_n,
  output logic [WIDTH-1:0] status_tck
);

  // CORE DOMAIN
  // No flop on this side has a reset. rst_n clears the status as it asserts, and a reset here could
  // change the held word while tck loads it. After each freeze request the status is sampled in
  // consecutive cycles, and only a word seen in two fresh samples is held, so a word torn by the
  // reset's arrival is never offered.
  logic             freeze;
  logic             freeze_sync;
  logic             frozen;
  logic [1:0]       fresh;                // samples taken since the request, stops at 2
  logic             sampling;
  logic             load;
  logic             sample_clk;
  logic             hold_clk;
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

  assign sampling = freeze_sync && !frozen;
  assign load = sampling && fresh == 2'd2 && status_sample == status_previous;

  always_ff @(posedge core_clk) begin
    if (!freeze_sync) begin
      frozen <= 1'b0;
      fresh <= 2'd0;
    end else if (!frozen) begin
      frozen <= load;
      if (fresh != 2'd2) begin
        fresh <= fresh + 2'd1;
      end
    end
  end

  trg_clock_gate u_sample_gate (
    .clk         (core_clk),
    .enable      (sampling),
    .test_enable (cg_test_enable),
    .gated_clk   (sample_clk)
  );

  trg_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (cg_test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge sample_clk) begin
    status_sample <= status_core;
    status_previous <= status_sample;
  end

  // The held word changes only on the edge where frozen rises, and stays until the next request,
  // which tck raises only after it has loaded the word.
  always_ff @(posedge hold_clk) begin
    status_hold <= status_previous;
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
