// Double-data-rate capture of one PMT's high- and low-gain ADC samples.
module trg_capture (
  input  logic        adc_clk,
  input  logic [5:0]  high_pins,
  input  logic [5:0]  low_pins,
  output logic [11:0] sample_high,
  output logic [11:0] sample_low
);

  logic [5:0] upper_high;                // bits 11..6, caught on the falling edge
  logic [5:0] upper_low;

  // FALLING EDGE
  always_ff @(negedge adc_clk) begin
    upper_high <= high_pins;
    upper_low <= low_pins;
  end

  // SAMPLE REGISTER
  always_ff @(posedge adc_clk) begin
    sample_high <= {upper_high, high_pins};
    sample_low <= {upper_low, low_pins};
  end

endmodule
