// Observe-only boundary-scan cell of an input pin.
module trg_bsr_input (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic pin,                      // pad's core-side pin
  input  logic scan_in,                  // cell nearer tdi
  output logic scan_out
);

  logic capture_shift;

  always_ff @(posedge tck) begin
    if (capture) begin
      capture_shift <= pin;
    end else if (shift) begin
      capture_shift <= scan_in;
    end
  end

  assign scan_out = capture_shift;

endmodule
