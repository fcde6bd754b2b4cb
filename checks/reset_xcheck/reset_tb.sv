`timescale 1ns/1ps

module reset_tb;

  // PINS
  logic [5:0] pmt1_high = '0;
  logic [5:0] pmt1_low = '0;
  logic [5:0] pmt2_high = '0;
  logic [5:0] pmt2_low = '0;
  logic [5:0] pmt3_high = '0;
  logic [5:0] pmt3_low = '0;
  logic       adc_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b1;
  logic       trst_n = 1'b1;
  wire        spi_miso;
  wire        trigger_threshold;
  wire        trigger_shape;
  wire        interrupt;
  wire        tdo;

  trg_chip dut (
    .pmt1_high         (pmt1_high),
    .pmt1_low          (pmt1_low),
    .pmt2_high         (pmt2_high),
    .pmt2_low          (pmt2_low),
    .pmt3_high         (pmt3_high),
    .pmt3_low          (pmt3_low),
    .adc_clk           (adc_clk),
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .spi_sck           (1'b0),
    .spi_cs_n          (1'b1),
    .spi_mosi          (1'b0),
    .spi_miso          (spi_miso),
    .trigger_threshold (trigger_threshold),
    .trigger_shape     (trigger_shape),
    .interrupt         (interrupt),
    .pps               (1'b0),
    .tck               (tck),
    .tms               (1'b1),
    .tdi               (1'b0),
    .trst_n            (trst_n),
    .tdo               (tdo),
    .test_mode         (1'b0),
    .scan_enable       (1'b0)
  );

  // CLOCKS
  // The three clocks start at offsets that keep their edges, and the samples below, from ever meeting.
  initial begin
    #1.003;
    forever #4.255 core_clk = ~core_clk;
  end

  initial begin
    #5.3;
    forever #12.5 adc_clk = ~adc_clk;
  end

  initial begin
    #13.7;
    forever #50 tck = ~tck;
  end

  // ADC DATA
  // Random bits change 3 ns after each ADC edge, so the datapath runs on real samples after reset.
  always @(adc_clk) begin
    #3;
    {pmt1_high, pmt1_low, pmt2_high, pmt2_low, pmt3_high, pmt3_low} = {$urandom, $urandom, $urandom};
  end

  int checked = 0;
  int unknown = 0;
  int cycles = 400;

  wire [4:0] outputs = {trigger_threshold, trigger_shape, interrupt, spi_miso, tdo};
  string names [5] = '{"tdo", "spi_miso", "interrupt", "trigger_shape", "trigger_threshold"};

  task automatic check_outputs(int cycle);
    checked++;
    for (int bit_index = 0; bit_index < 5; bit_index++)
      if ($isunknown(outputs[bit_index])) begin
        unknown++;
        if (unknown <= 20)
          $display("RESET X: %s is %b in core cycle %0d after reset", names[bit_index], outputs[bit_index], cycle);
      end
  endtask

  int seed = 1;

  initial begin

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));

    // RESET
    // Both resets are asserted with the clocks running and held for their minimum lengths, rst_n for 100 ns and
    // trst_n for 200 ns.
    // A run from X shows unknown outputs before the first reset, else the check below proves nothing.
    #40;
    if (!$isunknown(outputs)) begin
      $display("RESET FAIL: outputs %b are known before reset, so the run did not start from X", outputs);
      $finish;
    end
    $display("RESET outputs before reset: %b", outputs);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #100 rst_n = 1'b1;
    #100 trst_n = 1'b1;

    // CHECK
    // Outputs are sampled 2 ns after every rising core edge from the release of trst_n on.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #2 check_outputs(cycle);
    end

    $display("RESET outputs sampled in %0d core cycles, unknown values %0d", checked, unknown);
    if (unknown == 0 && checked == cycles)
      $display("RESET PASS");
    else
      $display("RESET FAIL: %0d unknown output values", unknown);
    $finish;
  end

endmodule
