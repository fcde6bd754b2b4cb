`timescale 1ns/1ps

module mbist_tb;

  // PINS
  logic       adc_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       rst_n = 1'b1;
  logic       trst_n = 1'b1;
  wire        spi_miso;
  wire        trigger_threshold;
  wire        trigger_shape;
  wire        interrupt;
  wire        tdo;

  pullup (tdo);                                     // board pull-up

  trg_chip dut (
    .pmt1_high         (6'd0),
    .pmt1_low          (6'd0),
    .pmt2_high         (6'd0),
    .pmt2_low          (6'd0),
    .pmt3_high         (6'd0),
    .pmt3_low          (6'd0),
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
    .tms               (tms),
    .tdi               (tdi),
    .trst_n            (trst_n),
    .tdo               (tdo),
    .test_mode         (1'b0),
    .scan_enable       (1'b0)
  );

  // CLOCKS
  // Offsets keep the edges of the three clocks apart.
  localparam realtime CORE_HALF = 4.255;
  localparam realtime ADC_HALF = 12.5;
  localparam realtime TCK_HALF = 50;

  longint core_cycles = 0;

  initial begin
    #1.003;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    core_cycles++;

  initial begin
    #5.3;
    forever #ADC_HALF adc_clk = ~adc_clk;
  end

  initial begin
    #13.7;
    forever #TCK_HALF tck = ~tck;
  end

  // Both resets fall just after time 0, so that the RTL's assertions see no clock edge before reset. The runs below
  // keep them low until their own release.
  initial begin
    #0.5;
    rst_n = 1'b0;
    trst_n = 1'b0;
  end

  // JTAG
  // TMS and TDI change 10 ns after TCK rises, and TDO is taken on the rising edge.
  localparam logic [3:0] MBIST_CODE = 4'b1000;
`ifndef TRACE_WORDS
  `define TRACE_WORDS 512
`endif
  localparam int WORDS = `TRACE_WORDS;
  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int STATUS_BITS = 17 + ADDRESS_BITS;   // first failing address above bit 16

  longint capture_cycle;
  longint update_cycle;

  // Vector file of the replay, one line a TCK. TDO is written where the replay compares it and X elsewhere.
  int     vectors = 0;
  bit     compare = 1'b0;
  bit     compare_shift = 1'b0;
  longint tck_count = 0;

  // TDO is driven only from Shift-IR and Shift-DR, so every other step must read the pull-up's 1.
  bit     shifting = 1'b0;
  int     released_errors = 0;
  int     errors = 0;

  task automatic step(input logic mode, input logic data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (!shifting && tdo !== 1'b1) begin
      released_errors++;
      errors++;
      if (released_errors <= 5)
        $display("MBIST FAIL: tdo is %b at TCK %0d outside Shift-IR and Shift-DR, expected 1 from the pull-up", tdo,
                 tck_count);
    end
    if (vectors != 0)
      $fwrite(vectors, "%0d\t%b\t%b\t%b\t%b\t%s\n", tck_count, trst_n, rst_n, mode, data_in,
              compare ? $sformatf("%b", data_out) : "X");
    tck_count++;
    #10;
  endtask

  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic out_bit;
    step(1'b1, 1'b0, out_bit);
    if (instruction)
      step(1'b1, 1'b0, out_bit);
    step(1'b0, 1'b0, out_bit);
    step(1'b0, 1'b0, out_bit);
    capture_cycle = core_cycles;
    data_out = '0;
    compare = compare_shift;
    shifting = 1'b1;
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], out_bit);
      data_out[index] = out_bit;
    end
    shifting = 1'b0;
    compare = 1'b0;
    step(1'b1, 1'b0, out_bit);
    update_cycle = core_cycles;
    step(1'b0, 1'b0, out_bit);
  endtask

  // RUN
  string fault = "none";
  int    expect_macro = -1;
  int    expect_address = -1;
  int    limit = 50000;
  int    runs = 1;
  longint replay_wait;

  // March C- with six backgrounds at 512 words and four at 1024, one operation a cycle
  localparam longint MARCH_CYCLES = (WORDS == 512 ? 6 : 4) * 10 * WORDS;

  longint done_cycle = -1;
  longint last_busy_cycle = 0;
  int     polls = 0;

  initial begin
    logic [63:0] ignored;

    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("expect_address=%d", expect_address));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("runs=%d", runs));
    if ($value$plusargs("replay_wait=%d", replay_wait)) begin
      replay(replay_wait);
      if (errors == 0)
        $display("MBIST PASS");
      $finish;
    end

    // RESET
    #40;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #100 rst_n = 1'b1;
    #100 trst_n = 1'b1;
    repeat (4) @(posedge tck);
    #10;
    for (int index = 0; index < 5; index++)
      step(1'b1, 1'b0, ignored[0]);
    step(1'b0, 1'b0, ignored[0]);

    // INSTRUCTION
    scan(1'b1, 4, 64'(MBIST_CODE), ignored);
    if (ignored[3:0] !== 4'b0001) begin
      $display("MBIST FAIL: Capture-IR gave %b, expected 0001", ignored[3:0]);
      errors++;
    end

    // RUNS
    // Later runs follow on the same reset, each after the request of the one before has been ended.
    for (int run = 1; run <= runs; run++) begin
      bit finished;
      if (run > 1)
        end_request(run - 1);
      test_run(run, finished);
      if (!finished)
        break;
    end
    if (errors == 0)
      $display("MBIST PASS");
    $finish;
  end

  function automatic string run_label(input int run);
    return runs > 1 ? $sformatf("run %0d: ", run) : "";
  endfunction

  // A run without done ends the test, so later runs are not tried.
  task automatic test_run(input int run, output bit finished);
    logic [63:0] ignored;
    logic [63:0] status;
    longint request_cycle;
    string label;

    label = run_label(run);
    done_cycle = -1;
    polls = 0;

    // REQUEST
    scan(1'b0, STATUS_BITS, 64'd1, ignored);
    request_cycle = update_cycle;
    last_busy_cycle = request_cycle;

    // POLL
    // Every poll writes the request again and reads the status captured at its Capture-DR.
    while (done_cycle < 0 && core_cycles - request_cycle < 2 * limit) begin
      scan(1'b0, STATUS_BITS, 64'd1, status);
      polls++;
      if ($isunknown(status[STATUS_BITS - 1:0])) begin
        $display("MBIST FAIL: %sstatus %b has unknown bits", label, status[STATUS_BITS - 1:0]);
        errors++;
        break;
      end
      if (status[2])
        done_cycle = capture_cycle;
      else
        last_busy_cycle = capture_cycle;
    end

    // VERDICT
    finished = 1'b0;
    if (done_cycle < 0) begin
      $display("MBIST FAIL: %sno done within %0d core cycles (%0d polls)", label, 2 * limit, polls);
      errors++;
      return;
    end
    finished = 1'b1;
    $display("MBIST %sstatus %07h: request %b busy %b done %b pass %b flags %09b first macro %0d first address %0d",
             label, status[STATUS_BITS - 1:0], status[0], status[1], status[2], status[3], status[12:4],
             status[16:13], status[STATUS_BITS - 1:17]);
    $display("MBIST %sdone after %0d to %0d core cycles from the request (polls %0d, fault %s)", label,
             last_busy_cycle - request_cycle, done_cycle - request_cycle, polls, fault);
    if (done_cycle - request_cycle >= limit) begin
      $display("MBIST FAIL: %sdone seen %0d core cycles after the request, the limit is %0d", label,
               done_cycle - request_cycle, limit);
      errors++;
    end

    // A done seen before the March could have finished is left over from an earlier run.
    if (done_cycle - request_cycle < MARCH_CYCLES) begin
      $display("MBIST FAIL: %sdone seen %0d core cycles after the request, before the %0d cycles of the March",
               label, done_cycle - request_cycle, MARCH_CYCLES);
      errors++;
    end
    judge(status);
  endtask

  // The request is written 0, and after an idle microsecond the status must read all 0 again.
  task automatic end_request(input int run);
    logic [63:0] ignored;
    logic [63:0] status;
    logic        unused;

    scan(1'b0, STATUS_BITS, 64'd0, ignored);
    for (int index = 0; index < 10; index++)
      step(1'b0, 1'b0, unused);
    scan(1'b0, STATUS_BITS, 64'd0, status);
    $display("MBIST %sstatus %07h after the request was ended", run_label(run), status[STATUS_BITS - 1:0]);
    if (status[STATUS_BITS - 1:0] !== '0) begin
      $display("MBIST FAIL: %sstatus %07h after the request was ended, expected 0", run_label(run),
               status[STATUS_BITS - 1:0]);
      errors++;
    end
  endtask

  task automatic judge(input logic [63:0] status);
    logic [8:0] expected_flags;
    if (status[1:0] !== 2'b01) begin
      $display("MBIST FAIL: request %b busy %b at done, expected 1 and 0", status[0], status[1]);
      errors++;
    end
    if (expect_macro < 0) begin
      if (status[STATUS_BITS - 1:3] !== (STATUS_BITS - 3)'(1)) begin
        $display("MBIST FAIL: expected pass with no fail flag");
        errors++;
      end
    end else begin
      expected_flags = 9'b1 << expect_macro;
      if (status[3] !== 1'b0 || status[12:4] !== expected_flags || status[16:13] !== 4'(expect_macro) ||
          status[STATUS_BITS - 1:17] !== ADDRESS_BITS'(expect_address)) begin
        $display("MBIST FAIL: expected fail with flags %09b, first macro %0d, first address %0d", expected_flags,
                 expect_macro, expect_address);
        errors++;
      end
    end
  endtask

  // REPLAY
  // The tester's sequence has no polling: resets on TCK edges, the request, a fixed wait in Run-Test/Idle and one
  // read-back. Each TCK goes to the vector file and each operation to the operation file.
  int operations = 0;

  task automatic operation(input string name, input string register, input int bits, input string data_in,
                           input string data_out, input longint first);
    if (operations != 0)
      $fwrite(operations, "%s\t%s\t%0d\t%s\t%s\t%0d\t%0d\n", name, register, bits, data_in, data_out, first,
              tck_count - first);
  endtask

  task automatic replay(input longint wait_cycles);
    string       path;
    logic        unused;
    logic [63:0] ignored;
    logic [63:0] status;
    longint      first;
    longint      request_cycle;
    longint      idle = 0;
    longint      tck_cycles = longint'($ceil(TCK_HALF / CORE_HALF));
    longint      capture_lead = longint'($ceil(3 * TCK_HALF / CORE_HALF));

    if ($value$plusargs("vectors=%s", path)) begin
      vectors = $fopen(path, "w");
      $fwrite(vectors, "tck\ttrst_n\trst_n\ttms\ttdi\ttdo\n");
    end
    if ($value$plusargs("operations=%s", path)) begin
      operations = $fopen(path, "w");
      $fwrite(operations, "operation\tregister\tbits\ttdi\ttdo\tfirst_tck\ttck\n");
    end
    $display("MBIST clocks: core_clk %.3f ns, adc_clk %.3f ns, tck %.3f ns", 2 * CORE_HALF, 2 * ADC_HALF,
             2 * TCK_HALF);

    // RESET
    // Three TCK periods hold both resets longer than their minimum lengths, 100 ns and 200 ns.
    rst_n = 1'b0;
    trst_n = 1'b0;
    @(posedge tck);
    #10;
    first = tck_count;
    for (int index = 0; index < 3; index++)
      step(1'b1, 1'b0, unused);
    operation("reset", "rst_n trst_n", 0, "-", "-", first);
    rst_n = 1'b1;
    trst_n = 1'b1;
    first = tck_count;
    for (int index = 0; index < 5; index++)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    operation("tms", "Run-Test/Idle", 0, "-", "-", first);

    // REQUEST
    first = tck_count;
    compare_shift = 1'b1;
    scan(1'b1, 4, 64'(MBIST_CODE), ignored);
    compare_shift = 1'b0;
    operation("ir", "IR", 4, $sformatf("0x%0h", MBIST_CODE), $sformatf("0x%0h", ignored[3:0]), first);
    if (ignored[3:0] !== 4'b0001) begin
      $display("MBIST FAIL: Capture-IR gave %b, expected 0001", ignored[3:0]);
      errors++;
    end
    first = tck_count;
    scan(1'b0, STATUS_BITS, 64'd1, ignored);
    request_cycle = update_cycle;
    operation("dr", "MBIST", STATUS_BITS, "0x0000001", "-", first);

    // WAIT
    // The read-back is captured on the third TCK edge after Run-Test/Idle, and that capture must fall within the wait,
    // so that a done seen there is a done within the limit.
    first = tck_count;
    while (core_cycles - request_cycle + tck_cycles + capture_lead <= wait_cycles) begin
      step(1'b0, 1'b0, unused);
      idle++;
    end
    operation("idle", "Run-Test/Idle", 0, "-", "-", first);

    // READ-BACK
    first = tck_count;
    compare_shift = 1'b1;
    scan(1'b0, STATUS_BITS, 64'd1, status);
    compare_shift = 1'b0;
    operation("dr", "MBIST", STATUS_BITS, "0x0000001", $sformatf("0x%07h", status[STATUS_BITS - 1:0]), first);
    $display("MBIST replay: %0d TCK in Run-Test/Idle, read-back captured %0d core cycles after the request",
             idle, capture_cycle - request_cycle);
    $display("MBIST status %07h: request %b busy %b done %b pass %b flags %09b first macro %0d first address %0d",
             status[STATUS_BITS - 1:0], status[0], status[1], status[2], status[3], status[12:4], status[16:13],
             status[STATUS_BITS - 1:17]);
    if ($isunknown(status[STATUS_BITS - 1:0])) begin
      $display("MBIST FAIL: status %b has unknown bits", status[STATUS_BITS - 1:0]);
      errors++;
    end else if (capture_cycle - request_cycle > wait_cycles) begin
      $display("MBIST FAIL: read-back captured %0d core cycles after the request, after the wait of %0d",
               capture_cycle - request_cycle, wait_cycles);
      errors++;
    end else if (status[2] !== 1'b1) begin
      $display("MBIST FAIL: no done at the read-back, %0d core cycles after the request",
               capture_cycle - request_cycle);
      errors++;
    end else begin
      judge(status);
    end

    // END
    first = tck_count;
    scan(1'b0, STATUS_BITS, 64'd0, ignored);
    operation("dr", "MBIST", STATUS_BITS, "0x0000000", "-", first);
    $display("MBIST replay: %0d TCK in all", tck_count);
    if (vectors != 0)
      $fclose(vectors);
    if (operations != 0)
      $fclose(operations);
  endtask

endmodule
