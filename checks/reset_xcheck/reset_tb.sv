`timescale 1ns/1ps

module reset_tb;

  // PINS
  // With no probe on the header, trst_n is held low by the board, tck idles low, and tms and tdi are pulled up.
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
  logic       trst_n = 1'b0;
  wire        spi_miso;
  wire        trigger_threshold;
  wire        trigger_shape;
  wire        interrupt;
  wire        tdo;

  pullup (tdo);                                     // board pull-up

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
    .tdi               (1'b1),
    .trst_n            (trst_n),
    .tdo               (tdo),
    .test_mode         (1'b0),
    .scan_enable       (1'b0)
  );

  // START STATE
  // The module is written for each run from the netlist. It leaves every flop and memory unknown or sets them all to
  // 1, and reports what it found at 0.4 ns.
  reset_start u_start ();

  // CLOCKS
  // The clocks start at offsets that keep their edges, and the samples below, from ever meeting.
  bit tck_running = 1'b0;

  initial begin
    #1.003;
    forever #4.255 core_clk = ~core_clk;
  end

  initial begin
    #5.3;
    forever #12.5 adc_clk = ~adc_clk;
  end

  always begin
    wait (tck_running);
    #50 tck = ~tck;
  end

  // ADC DATA
  // The bits come from an LFSR, not from the simulator's generator, so that both starts see the same samples.
  logic [31:0] lfsr = 32'h1;

  always @(adc_clk) begin
    #3;
    repeat (36) lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    {pmt1_high, pmt1_low, pmt2_high, pmt2_low, pmt3_high, pmt3_low} = {lfsr, lfsr[3:0]};
  end

  // CHECKS
  // Every output must be known, tdo must be 1 because it is released to the pull-up, and the TAP's controls of the
  // pins and the memory test must be 0. A signature of the outputs is compared between the two starts.
  wire [4:0] outputs = {trigger_threshold, trigger_shape, interrupt, spi_miso, tdo};
  string output_names [5] = '{"tdo", "spi_miso", "interrupt", "trigger_shape", "trigger_threshold"};

  wire [2:0] controls = {dut.\u_core.u_tap.extest_select , dut.\u_core.u_tap.mbist_request ,
                         dut.\u_core.u_tap.tdo_enable };
  string control_names [3] = '{"tdo_enable", "mbist_request", "extest_select"};

  int checked = 0;
  int errors = 0;
  logic [31:0] signature;

  task automatic report(string line);
    errors++;
    if (errors <= 20)
      $display("%s", line);
  endtask

  task automatic check_pins(int cycle, string after);
    checked++;
    signature = {signature[30:0], signature[31]} ^ {27'd0, outputs};

    for (int index = 1; index < 5; index++)
      if ($isunknown(outputs[index]))
        report($sformatf("RESET X: %s is %b in core cycle %0d after %s", output_names[index], outputs[index], cycle,
                         after));

    if (tdo !== 1'b1)
      report($sformatf("RESET TDO: tdo is %b in core cycle %0d after %s, expected 1 from the pull-up", tdo, cycle,
                       after));

    for (int index = 0; index < 3; index++)
      if (controls[index] !== 1'b0)
        report($sformatf("RESET CONTROL: %s is %b in core cycle %0d after %s, expected 0", control_names[index],
                         controls[index], cycle, after));
  endtask

  task automatic check_phase(string name, string after);
    signature = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #2 check_pins(cycle, after);
    end
    $display("RESET TRACE %s %08h over %0d samples", name, signature, cycles);
  endtask

  int seed = 1;
  int cycles = 400;
  string start = "x";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("start=%s", start));
    lfsr = seed == 0 ? 32'h1 : seed;

    // GUARD
    // From X the core's outputs must be unknown before rst_n is pulsed, and from ones they must be known, else the
    // run did not start as it claims.
    #40;
    if (start == "x" && !$isunknown(outputs[4:1]) || start == "ones" && $isunknown(outputs[4:1])) begin
      $display("RESET FAIL: outputs %b before the rst_n pulse do not fit a start from %s", outputs, start);
      $finish;
    end
    $display("RESET outputs before the rst_n pulse: %b", outputs);

    // BOARD WITHOUT A PROBE
    // trst_n stays low and tck idle, and rst_n alone is pulsed for its minimum of 100 ns.
    rst_n = 1'b0;
    #100 rst_n = 1'b1;
    check_phase("rst_n", "the rst_n pulse");

    // PROBE ATTACHED
    // tck starts, and trst_n is driven high after two tck periods while tms stays high, so the TAP stays in
    // Test-Logic-Reset with tdo released.
    tck_running = 1'b1;
    #200 trst_n = 1'b1;
    check_phase("trst_n", "the trst_n release");

    $display("RESET outputs sampled in %0d core cycles, %0d errors", checked, errors);
    if (errors == 0 && checked == 2 * cycles)
      $display("RESET PASS");
    else
      $display("RESET FAIL: %0d errors after reset", errors);
    $finish;
  end

endmodule
