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

  // The include gives PATTERNS, CYCLES, CHAINS, INPUTS, PROCEDURE_BITS and the VCD settings, the tasks that map the
  // pattern file's pins onto the ports (shift_pins, capture_pins, set_scan_in, scan_out) and capture_procedure, which
  // runs the three capture cycles of each procedure with the file's times.
  `include "replay_pins.svh"

  logic [CYCLES-1:0] load_bits [PATTERNS * CHAINS];
  logic [CYCLES-1:0] unload_bits [PATTERNS * CHAINS];
  logic [INPUTS + PROCEDURE_BITS - 1:0] capture [PATTERNS];

  int errors = 0;
  int compared = 0;
  int shifted = 0;

  // High from just before the launch edge to just after the capture pulse of a launch-on-capture procedure, and
  // launch_sample counts the moments in it where a slow pin takes the value it then holds. Injected transition faults
  // read both by their hierarchical names.
  logic launch_window = 1'b0;
  int launch_sample = 0;
  realtime window_start;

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

  // LAUNCH WINDOW
  task automatic launch_window_open(int pattern);
    launch_window = 1'b1;
    launch_sample++;
    if (pattern == VCD_PATTERN) begin
      window_start = $realtime;
      $dumpfile(VCD_FILE);
      $dumpvars(0, dut);
    end
  endtask

  // The VCD run ends here, so the file stops just before the capture edge and its pattern is never unloaded.
  task automatic launch_window_end(int pattern);
    if (pattern == VCD_PATTERN) begin
      $dumpflush;
      $display("REPLAY VCD pattern %0d from %0.3f ns to %0.3f ns", pattern, window_start, $realtime);
      report();
      $finish;
    end
  endtask

  task automatic launch_window_sample();
    launch_sample++;
  endtask

  task automatic launch_window_close();
    launch_window = 1'b0;
  endtask

  // CAPTURE
  task automatic capture_cycles(int pattern);
    capture_procedure(pattern, capture[pattern][INPUTS +: PROCEDURE_BITS], capture[pattern][INPUTS - 1:0]);
  endtask

  task automatic report();
    $display("REPLAY patterns %0d, shift cycles %0d, bits compared %0d, mismatches %0d", PATTERNS, shifted, compared,
             errors);
    if (errors == 0 && compared > 0)
      $display("REPLAY PASS");
    else
      $display("REPLAY FAIL: %0d mismatches", errors);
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
      if (pattern < PATTERNS && capture[pattern][INPUTS +: PROCEDURE_BITS] != '0)
        capture_cycles(pattern);
    end
    report();
    $finish;
  end

endmodule
