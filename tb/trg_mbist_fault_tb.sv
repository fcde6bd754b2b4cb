`timescale 1ns/1ps

`ifndef TRACE_WORDS
`define TRACE_WORDS 512
`endif

// The kit's macro of the build's depth, RM_IHPSG13_1P_512x32_c2_bm_bist or RM_IHPSG13_1P_1024x32_c2_bm_bist.
`define TRG_SRAM_MACRO(words) RM_IHPSG13_1P_``words``x32_c2_bm_bist

// FAULTS
// +fault=SRAM:ADDRESS:BIT:VALUE and optionally +second_fault=..., SRAM numbered 3p + s. A faulty read
// returns VALUE in BIT of the addressed word, whatever was written there. +bridges=SRAM:ADDRESS:BIT:SOURCE+...
// lists bridged bits, joined by +: a read of that word returns bit SOURCE in BIT as well. Each SRAM takes
// one fault at most.
package trg_mbist_fault_pkg;

  localparam int SRAMS = 9;
  localparam int FAULT_WORDS = `TRACE_WORDS;

  typedef struct {
    int sram;
    int address;
    int bit_index;
    bit value;
    bit bridge;
    int source;
  } fault_t;

  // Returns 0 for text that is not a stuck bit.
  function automatic bit parse_fault(input string text, output fault_t fault);
    int count;
    int value;
    count = $sscanf(text, "%d:%d:%d:%d", fault.sram, fault.address, fault.bit_index, value);
    fault.value = value[0];
    fault.bridge = 1'b0;
    fault.source = 0;
    return count == 4 && fault.sram >= 0 && fault.sram < SRAMS && fault.address >= 0 && fault.address < FAULT_WORDS &&
           fault.bit_index >= 0 && fault.bit_index < 32 && (value == 0 || value == 1);
  endfunction

  // Splits the +bridges list. Returns 0 when an entry is not a bridge of two bits of one word.
  function automatic bit parse_bridges(input string text, output fault_t faults [$]);
    int start;
    int count;
    fault_t fault;
    string entry;
    faults.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == "+") begin
        entry = text.substr(start, index - 1);
        start = index + 1;
        count = $sscanf(entry, "%d:%d:%d:%d", fault.sram, fault.address, fault.bit_index, fault.source);
        fault.bridge = 1'b1;
        fault.value = 1'b0;
        if (count != 4 || fault.sram < 0 || fault.sram >= SRAMS || fault.address < 0 ||
            fault.address >= FAULT_WORDS || fault.bit_index < 0 || fault.bit_index >= 32 || fault.source < 0 ||
            fault.source >= 32 || fault.source == fault.bit_index) begin
          return 1'b0;
        end
        faults.push_back(fault);
      end
    end
    return faults.size() > 0;
  endfunction

endpackage

// One instance sits in every SRAM model. The macros are named by the trace buffer's generate
// scopes in the RTL and by flat escaped names in the netlists, and both hold g_pmt[p].g_segment[s],
// so the instance finds its SRAM in its own path. The read data is forced from the falling edge
// after a faulty read until the next falling edge, so the wrapper's read register takes the faulty
// word on the rising edge in between.
module trg_sram_fault (
  input logic                              clk,
  input logic                              bist_enable,
  input logic                              bist_memory_enable,
  input logic                              bist_read,
  input logic                              bist_write,
  input logic [$clog2(`TRACE_WORDS)-1:0]   bist_address
);

  import trg_mbist_fault_pkg::*;

  bit          armed = 1'b0;
  fault_t      fault;
  bit          read_issued = 1'b0;
  bit          forced = 1'b0;
  logic [31:0] word;

  function automatic int path_digit(input string path, input string key);
    for (int index = 0; index + key.len() < path.len(); index++) begin
      if (path.substr(index, index + key.len() - 1) == key) begin
        return path[index + key.len()] - "0";
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    string text;
    int sram;
    fault_t candidate;
    fault_t bridges [$];
    path = $sformatf("%m");
    sram = 3 * path_digit(path, "g_pmt[") + path_digit(path, "g_segment[");
    if ($value$plusargs("fault=%s", text) && parse_fault(text, candidate) && candidate.sram == sram) begin
      fault = candidate;
      armed = 1'b1;
    end
    if ($value$plusargs("second_fault=%s", text) && parse_fault(text, candidate) && candidate.sram == sram) begin
      fault = candidate;
      armed = 1'b1;
    end
    if ($value$plusargs("bridges=%s", text) && parse_bridges(text, bridges)) begin
      foreach (bridges[index]) begin
        if (bridges[index].sram == sram) begin
          fault = bridges[index];
          armed = 1'b1;
        end
      end
    end
    if (armed) begin
      $display("fault armed in %s", path);
    end
  end

  always @(negedge clk) begin
    if (forced) begin
      release i_SRAM_1P_behavioral_bm_bist.A_DOUT;
      forced = 1'b0;
    end
    if (read_issued) begin
      word = i_SRAM_1P_behavioral_bm_bist.A_DOUT;
      word[fault.bit_index] = fault.bridge ? word[fault.source] : fault.value;
      force i_SRAM_1P_behavioral_bm_bist.A_DOUT = word;
      forced = 1'b1;
    end
    read_issued = armed && bist_enable === 1'b1 && bist_memory_enable === 1'b1 && bist_read === 1'b1 &&
                  bist_write === 1'b0 && bist_address === $bits(bist_address)'(fault.address);
  end

endmodule

bind `TRG_SRAM_MACRO(`TRACE_WORDS) trg_sram_fault u_fault (
  .clk                (A_CLK),
  .bist_enable        (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN),
  .bist_read          (A_BIST_REN),
  .bist_write         (A_BIST_WEN),
  .bist_address       (A_BIST_ADDR)
);

module trg_mbist_fault_tb;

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

  realtime watchdog_ns = 2.0e6;

  `include "trg_tb_drivers.svh"

  // FAULTS
  import trg_mbist_fault_pkg::*;

  bit fault_on [SRAMS];
  fault_t faults [SRAMS];

  task automatic arm(input fault_t fault, input string text);
    if (fault_on[fault.sram]) begin
      report_error($sformatf("fault '%s' names SRAM %0d a second time", text, fault.sram));
      return;
    end
    fault_on[fault.sram] = 1'b1;
    faults[fault.sram] = fault;
    if (fault.bridge) begin
      $display("fault: SRAM %0d (PMT %0d segment %0d) reads bit %0d of address %0d as its bit %0d", fault.sram,
               fault.sram / 3, fault.sram % 3, fault.bit_index, fault.address, fault.source);
    end else begin
      $display("fault: SRAM %0d (PMT %0d segment %0d) reads bit %0d of address %0d as %0d", fault.sram,
               fault.sram / 3, fault.sram % 3, fault.bit_index, fault.address, fault.value);
    end
  endtask

  task automatic take_fault(input string text);
    fault_t fault;
    if (!parse_fault(text, fault)) begin
      report_error($sformatf("fault '%s' is not SRAM:ADDRESS:BIT:VALUE within %0d words", text, TRACE_WORDS));
      return;
    end
    arm(fault, text);
  endtask

  task automatic take_bridges(input string text);
    fault_t bridges [$];
    if (!parse_bridges(text, bridges)) begin
      report_error($sformatf("bridges '%s' are not SRAM:ADDRESS:BIT:SOURCE within %0d words", text, TRACE_WORDS));
      return;
    end
    foreach (bridges[index]) begin
      arm(bridges[index], text);
    end
  endtask

  // EXPECTED RESULT
  // March C- in the interface's order: up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0);
  // up(r0), over the build's backgrounds. A stuck bit is found at the first read whose expected bit
  // differs from the stuck value, a bridge at the first read whose expected word holds opposite values
  // in its two bits. Faults found by the same read rank by SRAM number.
  function automatic logic [MBIST_BITS-1:0] expected_status();
    logic [31:0] backgrounds [6] = '{32'h0000_0000, 32'h5555_5555, 32'h3333_3333, 32'h0F0F_0F0F,
                                     32'h00FF_00FF, 32'h0000_FFFF};
    logic [8:0] flags;
    int first_sram;
    int first_address;
    logic [31:0] expected;
    int address;
    bit found;
    flags = '0;
    first_sram = -1;
    first_address = 0;
    for (int background = 0; background < BACKGROUNDS; background++) begin
      for (int element = 1; element < 6; element++) begin
        expected = (element == 2 || element == 4) ? backgrounds[background] : ~backgrounds[background];
        for (int step = 0; step < TRACE_WORDS; step++) begin
          address = (element == 3 || element == 4) ? TRACE_WORDS - 1 - step : step;
          for (int sram = 0; sram < SRAMS; sram++) begin
            if (!fault_on[sram] || faults[sram].address != address) continue;
            if (faults[sram].bridge) begin
              found = expected[faults[sram].bit_index] != expected[faults[sram].source];
            end else begin
              found = expected[faults[sram].bit_index] != faults[sram].value;
            end
            if (found) begin
              flags[sram] = 1'b1;
              if (first_sram < 0) begin
                first_sram = sram;
                first_address = address;
              end
            end
          end
        end
      end
    end
    if (first_sram < 0) begin
      return MBIST_BITS'(4'b1101);
    end
    return {ADDRESS_BITS'(first_address), 4'(first_sram), flags, 4'b0101};
  endfunction

  // JTAG
  task automatic mbist_scan(input bit request, output logic [MBIST_BITS-1:0] status);
    logic [63:0] captured;
    jtag_scan(1'b0, MBIST_BITS, {63'h0, request}, captured);
    status = captured[MBIST_BITS-1:0];
  endtask

  task automatic run_fault_test();
    string text;
    logic [MBIST_BITS-1:0] status;
    logic [MBIST_BITS-1:0] expected;
    int polls;
    bit given;
    given = 1'b0;
    if ($value$plusargs("fault=%s", text)) begin
      take_fault(text);
      given = 1'b1;
    end
    if ($value$plusargs("second_fault=%s", text)) begin
      take_fault(text);
    end
    if ($value$plusargs("bridges=%s", text)) begin
      take_bridges(text);
      given = 1'b1;
    end
    if (!given) begin
      report_error("no +fault or +bridges given");
      return;
    end
    if (error_count > 0) return;
    expected = expected_status();

    // both resets with the clocks running, the TAP released into Run-Test/Idle
    #300.0;
    rst_n = 1'b1;
    jtag_align();
    trst_n = 1'b1;
    @(posedge tck);
    @(posedge tck);
    #10.0;
    tms = 1'b0;
    @(posedge tck);
    #10.0;
    tdo_check = 1'b1;

    jtag_instruction(4'b1000);
    mbist_scan(1'b1, status);
    polls = 0;
    do begin
      mbist_scan(1'b1, status);
      polls++;
    end while (!status[2] && polls < 200);
    $display("MBIST status %07h after %0d polls: flags %03h, first failing SRAM %0d at address %0d", status, polls,
             status[12:4], status[16:13], status[MBIST_BITS-1:17]);
    check_equal("MBIST result with the faults", 32'(status), 32'(expected), 32'((64'd1 << MBIST_BITS) - 1));

    // the result clears with the request
    // A change of the status takes up to 13 rising TCK edges to reach the register, so the capture waits 14 in
    // Run-Test/Idle.
    mbist_scan(1'b0, status);
    jtag_idle(14);
    mbist_scan(1'b0, status);
    check_equal("MBIST status after the request is cleared", 32'(status), 32'h0, 32'((64'd1 << MBIST_BITS) - 1));
  endtask

  // RUN
  initial begin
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
    #0.5;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #0.5;
    run_fault_test();
    $display("run mbist_fault: %0d errors, %0.1f us simulated", error_count, $realtime / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) begin
        report_error($sformatf("watchdog: still going after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
