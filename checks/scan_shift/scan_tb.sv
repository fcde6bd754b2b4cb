`timescale 1ns/1ps

module scan_tb;

  // PINS
  logic [5:0] pmt1_high = '0;
  logic [5:0] pmt1_low = '0;
  logic [5:0] pmt2_high = '0;
  logic [5:0] pmt2_low = '0;
  logic [5:0] pmt3_high = '0;
  logic [5:0] pmt3_low = '0;
  logic       clock = 1'b0;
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
    .adc_clk           (clock),
    .core_clk          (clock),
    .rst_n             (1'b1),
    .spi_sck           (1'b0),
    .spi_cs_n          (1'b1),
    .spi_mosi          (1'b0),
    .spi_miso          (spi_miso),
    .trigger_threshold (trigger_threshold),
    .trigger_shape     (trigger_shape),
    .interrupt         (interrupt),
    .pps               (1'b0),
    .tck               (1'b0),
    .tms               (1'b1),
    .tdi               (1'b0),
    .trst_n            (1'b0),
    .tdo               (tdo),
    .test_mode         (1'b1),
    .scan_enable       (1'b1)
  );

  // One 40 ns source clocks both domains in phase, rising at 20 ns + 40 ns * n.
  always #20 clock = ~clock;

  bit pattern [4][];
  int errors = 0;
  int checked = 0;
  int observed [4];
  int flops_checked = 0;
  int longest = 0;

  `include "chains.svh"

  function automatic void check_flop(int chain, int order, int index, logic value);
    flops_checked++;
    if (value !== pattern[chain][index]) begin
      errors++;
      if (errors <= 20)
        $display("SCAN MISMATCH chain %0d element %0d holds %b, expected %b (bit %0d)", chain, order, value,
                 pattern[chain][index], index);
    end
  endfunction

  function automatic logic scan_out(int chain);
    case (chain)
      0: return trigger_threshold;
      1: return trigger_shape;
      2: return interrupt;
      default: return spi_miso;
    endcase
  endfunction

  task automatic drive(int cycle);
    pmt1_high[0] = cycle < pattern[0].size() ? pattern[0][cycle] : 1'b0;
    pmt2_high[0] = cycle < pattern[1].size() ? pattern[1][cycle] : 1'b0;
    pmt3_high[0] = cycle < pattern[2].size() ? pattern[2][cycle] : 1'b0;
    pmt1_low[0] = cycle < pattern[3].size() ? pattern[3][cycle] : 1'b0;
  endtask

  int seed = 1;

  // ACTIVITY DUMP
  // With +vcd=FILE the netlist is dumped for +vcd_cycles shift cycles from cycle +vcd_from, and the run ends there.
  // The dump is never switched off and on again, because the activity would then be spread over the idle time.
  string vcd_file;
  int vcd_from = 0;
  int vcd_cycles = 0;

  task automatic dump_window(int cycle);
    if (vcd_cycles == 0)
      return;
    if (cycle == vcd_from) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    if (cycle == vcd_from + vcd_cycles) begin
      $dumpflush;
      if (errors == 0)
        $display("VCD PASS %0d shift cycles of 40 ns from cycle %0d in %s", vcd_cycles, vcd_from, vcd_file);
      else
        $display("VCD FAIL: %0d scan mismatches before the end of the dump", errors);
      $finish;
    end
  endtask

  initial begin
    int flush_sample;
    int fill_sample;
    int cycles;

    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("vcd_from=%d", vcd_from));
      void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
      if (vcd_cycles <= 0)
        $fatal(1, "+vcd needs +vcd_cycles above 0");
    end
    void'($urandom(seed));
    foreach (LENGTH[chain])
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;

    // PATTERNS
    // Each chain gets a flush of two lengths (0101...), one length of random bits, and a length of 0 to push them out.
    foreach (pattern[chain]) begin
      pattern[chain] = new[4 * longest];
      for (int cycle = 0; cycle < 4 * longest; cycle++)
        pattern[chain][cycle] = cycle < 2 * longest ? cycle[0] :
                                cycle < 3 * longest ? 1'($urandom) : 1'b0;
    end
    flush_sample = 2 * longest;
    fill_sample = 3 * longest;
    cycles = 4 * longest + 4;

    // SHIFT
    // Bit n is driven 10 ns into the high phase of cycle n. Sample s is taken 5 ns before rising edge s and must
    // show bit s - LATENCY.
    @(posedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      dump_window(cycle);
      #10 drive(cycle);
      #25;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle + 1 - LATENCY[chain];
        automatic logic value = scan_out(chain);
        if (index < 0 || index >= pattern[chain].size())
          continue;
        checked++;
        observed[chain]++;
        if (value !== pattern[chain][index]) begin
          errors++;
          if (errors <= 20)
            $display("SCAN MISMATCH chain %0d sample %0d: out %b, expected bit %0d = %b", chain, cycle + 1, value,
                     index, pattern[chain][index]);
        end
      end
      // In place after the flush, where neighbours always hold opposite bits, so that two swapped neighbours show
      // whatever the random bits give them, and again after the random bits.
      if (cycle + 1 == flush_sample || cycle + 1 == fill_sample)
        check_contents(cycle + 1);
      @(posedge clock);
    end

    // VERDICT
    // Every flush and random bit must have reached its scan-out.
    foreach (observed[chain])
      if (observed[chain] < 3 * longest) begin
        errors++;
        $display("SCAN chain %0d: only %0d of %0d bits observed", chain, observed[chain], 3 * longest);
      end
    $display("SCAN chains %0d, bits compared at the scan-outs %0d, elements compared in place %0d, mismatches %0d",
             CHAINS, checked, flops_checked, errors);
    if (errors == 0 && flops_checked > 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
