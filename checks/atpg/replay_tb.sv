`timescale 1ns/1ps

module replay_tb;

  // PINS
  logic [5:0] pmt1_high = '0;
  logic [5:0] pmt1_low = '0;
  logic [5:0] pmt2_high = '0;
  logic [5:0] pmt2_low = '0;
  logic [5:0] pmt3_high = '0;
  logic [5:0] pmt3_low = '0;
  logic       adc_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       pps = 1'b0;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       trst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_enable = 1'b1;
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
    .spi_sck           (spi_sck),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .trigger_threshold (trigger_threshold),
    .trigger_shape     (trigger_shape),
    .interrupt         (interrupt),
    .pps               (pps),
    .tck               (tck),
    .tms               (tms),
    .tdi               (tdi),
    .trst_n            (trst_n),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable)
  );

  // The include gives PATTERNS, CYCLES, CHAINS and INPUTS, and the tasks that map the pattern file's pins onto
  // the ports: shift_pins, capture_pins, set_scan_in and scan_out.
  `include "replay_pins.svh"

  logic [CYCLES-1:0] load_bits [PATTERNS * CHAINS];
  logic [CYCLES-1:0] unload_bits [PATTERNS * CHAINS];
  logic [INPUTS + 1:0] capture [PATTERNS];

  int errors = 0;
  int compared = 0;
  int shifted = 0;

  // SHIFT
  // Inputs change at 0 ns, the scan-outs are strobed at 5 ns, the clocks rise at 10 ns and fall at 30 ns.
  task automatic shift_cycle(int loading, int unloading, int cycle);
    for (int chain = 0; chain < CHAINS; chain++)
      set_scan_in(chain, loading >= 0 ? load_bits[loading * CHAINS + chain][cycle] : 1'b0);
    #5;
    if (unloading >= 0)
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic expected = unload_bits[unloading * CHAINS + chain][cycle];
        automatic logic seen = scan_out(chain);
        if (expected === 1'bx)
          continue;
        compared++;
        if (seen !== expected) begin
          errors++;
          if (errors <= 20)
            $display("REPLAY MISMATCH pattern %0d chain %0d cycle %0d: expected %b, seen %b", unloading, chain, cycle,
                     expected, seen);
        end
      end
    #5 core_clk = 1'b1;
    adc_clk = 1'b1;
    #20 core_clk = 1'b0;
    adc_clk = 1'b0;
    #10;
    shifted++;
  endtask

  // CAPTURE
  // Three 40 ns cycles: scan_enable falls and the inputs take the pattern's values, the procedure pulses its pin at
  // 10 ns and 30 ns of the second cycle, and the third raises scan_enable again with the inputs back at shift values.
  task automatic capture_cycles(int pattern);
    automatic logic [1:0] procedure = capture[pattern][INPUTS + 1:INPUTS];
    scan_enable = 1'b0;
    capture_pins(capture[pattern][INPUTS - 1:0]);
    #40;
    #10;
    case (procedure)
      2'd1: core_clk = 1'b1;
      2'd2: adc_clk = 1'b1;
      2'd3: rst_n = 1'b0;
      default: ;
    endcase
    #20;
    core_clk = 1'b0;
    adc_clk = 1'b0;
    rst_n = 1'b1;
    #10;
    scan_enable = 1'b1;
    shift_pins();
    #40;
  endtask

  initial begin
    $readmemb("load.mem", load_bits);
    $readmemb("unload.mem", unload_bits);
    $readmemb("capture.mem", capture);
    shift_pins();
    #40;
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++)
        shift_cycle(pattern < PATTERNS ? pattern : -1, pattern > 0 ? pattern - 1 : -1, cycle);
      if (pattern < PATTERNS && capture[pattern][INPUTS + 1:INPUTS] != 2'd0)
        capture_cycles(pattern);
    end
    $display("REPLAY patterns %0d, shift cycles %0d, bits compared %0d, mismatches %0d", PATTERNS, shifted, compared,
             errors);
    if (errors == 0 && compared > 0)
      $display("REPLAY PASS");
    else
      $display("REPLAY FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
