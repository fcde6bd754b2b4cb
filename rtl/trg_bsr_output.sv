// Boundary-scan cell of an output pin with its EXTEST multiplexer.
module trg_bsr_output (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic update,                   // sampled on the falling tck edge
  input  logic select,                   // EXTEST select, already forced off in test mode
  input  logic system,                   // value from the core and its scan-out multiplexer
  input  logic scan_in,
  output logic scan_out,
  output logic pin                       // to the pad
);

  logic capture_shift;
  logic update_stage;

  always_ff @(posedge tck) begin
    if (capture) begin
      capture_shift <= system;
    end else if (shift) begin
      capture_shift <= scan_in;
    end
  end

  // No reset, as the standard allows, so a board preloads the cells before EXTEST.
  always_ff @(negedge tck) begin
    if (update) begin
      update_stage <= capture_shift;
    end
  end

  assign scan_out = capture_shift;

  // Kit cell, so that the multiplexer stays the last gate before the pad.
  (* keep *) sg13g2_mux2_1 u_extest_mux (.A0(system), .A1(update_stage), .S(select), .X(pin));

endmodule
