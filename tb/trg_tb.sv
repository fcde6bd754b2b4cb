`timescale 1ns/1ps

`ifndef TRACE_WORDS
`define TRACE_WORDS 512
`endif

module trg_tb;

  // PINS
  logic [5:0] pmt1_high;
  logic [5:0] pmt1_low;
  logic [5:0] pmt2_high;
  logic [5:0] pmt2_low;
  logic [5:0] pmt3_high;
  logic [5:0] pmt3_low;
  logic       adc_clk;
  logic       core_clk;
  logic       rst_n;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        trigger_threshold;
  wire        trigger_shape;
  wire        interrupt;
  logic       pps;
  logic       tck;
  logic       tms;
  logic       tdi;
  logic       trst_n;
  wire        tdo;
  logic       test_mode;
  logic       scan_enable;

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

  string   test_name = "";
  int      seed = 1;
  realtime watchdog_ns = 4.0e6;

  `include "trg_tb_drivers.svh"
  `include "trg_tb_checks.svh"
  `include "trg_tb_traffic.svh"
  `include "trg_tb_runs.svh"
  `include "trg_tb_boundary.svh"

  // Runs joined by '+' (+test=spi+pps) share one simulation, because sign-off takes at most twelve runs of a bench.
  function automatic void split_runs(input string text, output string names [$]);
    int start;
    names.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == "+") begin
        names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // RUN SELECTION
  initial begin
    string names [$];
    rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    pps = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
    // Both resets fall after time 0, because a simulator may apply an asynchronous reset only on an
    // edge. trst_n then stays low as the board's pull-down holds it, until a run drives it high.
    #0.5;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #0.5;
    split_runs(test_name, names);
    foreach (names[index]) begin
      case (names[index])
        "workload", "threshold", "tot", "shape", "events", "baseline", "gap":
          run_case_test(names[index], names[index] == "workload");
        "spi": run_spi_test();
        "pps": run_pps_test();
        "jtag": run_jtag_test();
        "resets": run_reset_test();
        "spi_reset": run_spi_reset_test();
        "mbist_reset": run_mbist_reset_test();
        "boundary": run_boundary_test();
        default: report_error($sformatf("unknown run '%s' in '+test=%s'", names[index], test_name));
      endcase
    end
    finish_run();
  end

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) begin
        report_error($sformatf("watchdog: run '%s' still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    $display("run %s: %0d errors, %0.1f us simulated", test_name, error_count, $realtime / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
