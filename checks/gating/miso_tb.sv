`timescale 1ns/1ps

module miso_tb;

  // PINS
  logic [5:0] pmt_high = 6'd0;
  logic [5:0] pmt_low = 6'd0;
  logic       adc_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b1;
  logic       trst_n = 1'b1;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        trigger_threshold;
  wire        trigger_shape;
  wire        interrupt;
  wire        tdo;

  // The three PMTs see the same samples.
  trg_chip dut (
    .pmt1_high         (pmt_high),
    .pmt1_low          (pmt_low),
    .pmt2_high         (pmt_high),
    .pmt2_low          (pmt_low),
    .pmt3_high         (pmt_high),
    .pmt3_low          (pmt_low),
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
  localparam realtime CORE_HALF = 4.255;
  localparam realtime TCK_HALF = 50;

  // The ADC clock runs at half its rated rate, so that vectors reach S0 about six core cycles apart and every trace
  // word after sample 0 carries the gap flag in bit 31.
  localparam realtime ADC_HALF = 25;

  longint core_cycles = 0;

  initial begin
    #1.003;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    core_cycles++;

  initial begin
    #13.7;
    forever #TCK_HALF tck = ~tck;
  end

  // ADC SAMPLES
  // H and L are both BASE, and H steps to PULSE while pulse is set. Bits 11..6 follow the rising edge and bits 5..0
  // the falling edge.
  localparam logic [11:0] BASE = 12'd100;
  localparam logic [11:0] PULSE = 12'd400;
  localparam logic [17:0] THRESHOLD = 18'd100;

  bit          pulse = 1'b0;
  logic [11:0] high_sample;

  initial begin
    #5.3;
    forever begin
      adc_clk = 1'b1;
      high_sample = pulse ? PULSE : BASE;
      #3;
      pmt_high = high_sample[11:6];
      pmt_low = BASE[11:6];
      #(ADC_HALF - 3);
      adc_clk = 1'b0;
      #3;
      pmt_high = high_sample[5:0];
      pmt_low = BASE[5:0];
      #(ADC_HALF - 3);
    end
  end

  // SPI MASTER
  // Mode 0 at 10 MHz. MOSI changes 5 ns after SCK falls and MISO is taken on the rising edge. Chip select rises 100 ns
  // after the last falling edge.
  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h03;

  int errors = 0;
  logic miso_before_rise;

  task automatic frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data_in,
                       output logic [31:0] data_out);
    logic [55:0] bits;
    bits = {command, address, data_in};
    data_out = '0;
    spi_cs_n = 1'b0;
    #55;
    for (int index = 0; index < 56; index++) begin
      spi_mosi = bits[55 - index];
      #45;
      spi_sck = 1'b1;
      if (index >= 24)
        data_out[55 - index] = spi_miso;
      #50;
      spi_sck = 1'b0;
      #5;
    end
    spi_mosi = 1'b0;
    #95;
    miso_before_rise = spi_miso;
    spi_cs_n = 1'b1;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    frame(WRITE, address, data, unused);
    #2000;
  endtask

  // MISO WHILE CHIP SELECT IS HIGH
  // From the fourth core edge after spi_cs_n rises until it falls again, MISO must be 0 at every edge and never
  // change. Three edges are left for the synchronizer and the clear, as for a falling SCK edge in Peel-TRG
  // interface, SPI.
  localparam int SETTLE_EDGES = 4;

  int      high_edges = 0;
  bit      window = 1'b0;
  longint  window_edges = 0;
  longint  clear_edge = -1;
  realtime rise_time;

  always @(posedge spi_cs_n) begin
    rise_time = $realtime;
    high_edges = 0;
    clear_edge = -1;
  end

  always @(negedge spi_cs_n)
    window = 1'b0;

  always @(posedge core_clk) begin
    if (spi_cs_n === 1'b1 && rst_n === 1'b1) begin
      high_edges++;
      if (high_edges >= SETTLE_EDGES)
        window = 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (spi_cs_n === 1'b1 && clear_edge < 0 && spi_miso === 1'b0)
      clear_edge = high_edges;
    if (window) begin
      window_edges++;
      check_low("at a core edge");
    end
  end

  always @(spi_miso)
    if (window)
      check_low("on a change");

  int window_failures = 0;

  function automatic void check_low(input string where);
    if (spi_miso !== 1'b0) begin
      window_failures++;
      if (errors < 5)
        $display("MISO FAIL: spi_miso is %b while spi_cs_n is high, %s %0d core edges and %.1f ns after it rose",
                 spi_miso, where, high_edges, $realtime - rise_time);
      errors++;
    end
  endfunction

  // RUN
`ifndef TRACE_WORDS
  `define TRACE_WORDS 512
`endif
  localparam logic [31:0] EXPECTED_ID = (`TRACE_WORDS == 1024) ? 32'h5452_4732 : 32'h5452_4731;
  localparam logic [15:0] CHIP_ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] THRESHOLD_1 = 16'h000A;
  localparam logic [15:0] READ_ADDRESS = 16'h8100;  // PMT 1, segment 0, SRAM address 256

  initial begin
    logic [31:0] word;
    logic [31:0] next_word;
    logic        hazard;
    longint      low_edge;
    longint      start;

    // RESET
    #0.5;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #300 rst_n = 1'b1;
    trst_n = 1'b1;
    #2000;

    // IDENTITY
    frame(READ, CHIP_ID, '0, word);
    $display("MISO chip id %08h", word);
    if (word !== EXPECTED_ID) begin
      $display("MISO FAIL: chip id %08h, expected %08h", word, EXPECTED_ID);
      errors++;
    end
    #2000;

    // TRIGGER
    // The pulse takes every PMT over threshold and starts an event, which fills segment 0 at once with no
    // post-trigger delay.
    for (int pmt = 0; pmt < 3; pmt++)
      write_register(THRESHOLD_1 + 16'(pmt), 32'(THRESHOLD));
    write_register(CONTROL, 32'h1);
    #30000;
    pulse = 1'b1;
    #400;
    pulse = 1'b0;
    start = core_cycles;
    while (interrupt !== 1'b1 && core_cycles - start < 2000)
      @(posedge core_clk);
    if (interrupt !== 1'b1) begin
      $display("MISO FAIL: no interrupt within 2000 core cycles of the pulse, so segment 0 is not full");
      $finish;
    end
    #2000;

    // READ WITH A PREFETCHED BIT 31
    // The last falling SCK edge of a one-word read loads bit 31 of the next word into MISO.
    frame(READ, READ_ADDRESS, '0, word);
    hazard = miso_before_rise;
    #3000;
    low_edge = clear_edge;
    frame(READ, READ_ADDRESS + 16'd1, '0, next_word);
    #3000;
    $display("MISO read %04h: %08h, next word %08h, spi_miso %b before spi_cs_n rose, %s", READ_ADDRESS, word,
             next_word, hazard, low_edge < 0 ? "not 0 again before the next frame" :
             $sformatf("0 from core edge %0d after it rose", low_edge));
    $display("MISO window: %0d core edges with spi_cs_n high checked, %0d checks found spi_miso not 0", window_edges,
             window_failures);

    // HAZARD
    // Without bit 31 in the next word there is nothing to clear, and the run proves nothing.
    if (next_word[31] !== 1'b1) begin
      $display("MISO FAIL: the word after %04h has bit 31 = %b, so the read set up no hazard", READ_ADDRESS,
               next_word[31]);
      errors++;
    end
    if (hazard !== 1'b1) begin
      $display("MISO FAIL: spi_miso was %b before spi_cs_n rose, so the read set up no hazard", hazard);
      errors++;
    end
    if (word[23:12] !== BASE || next_word[23:12] !== BASE) begin
      $display("MISO FAIL: the low-gain fields %0d and %0d are not the %0d driven", word[23:12], next_word[23:12],
               BASE);
      errors++;
    end
    if (window_edges == 0) begin
      $display("MISO FAIL: no core edge was checked with spi_cs_n high");
      errors++;
    end
    if (errors == 0)
      $display("MISO PASS");
    $finish;
  end

endmodule
