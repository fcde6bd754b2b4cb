diff -ruN a/tb/trg_tap_edge_tb.sv b/tb/trg_tap_edge_tb.sv
--- /dev/null
+++ b/tb/trg_tap_edge_tb.sv
@@ -0,0 +1,531 @@
+`timescale 1ns/1ps
+
+// Checks that the TAP's instruction and MBIST request change only on a falling TCK edge in their Update states.
+// EDGE_NETLIST selects the names of a flattened netlist, in which instruction[0] is held inverted on _00079_.
+module trg_tap_edge_tb;
+
+`ifdef EDGE_NETLIST
+`ifndef EDGE_INSTRUCTION0
+`define EDGE_INSTRUCTION0 ~dut._00079_
+`endif
+`define EDGE_INSTRUCTION {dut.\u_core.u_tap.instruction[3] , dut.\u_core.u_tap.instruction[2] , \
+  dut.\u_core.u_tap.instruction[1] , `EDGE_INSTRUCTION0 }
+`define EDGE_REQUEST dut.\u_core.u_tap.mbist_request
+`define EDGE_VIEW "netlist"
+`else
+`define EDGE_INSTRUCTION dut.u_core.u_tap.instruction
+`define EDGE_REQUEST dut.u_core.u_tap.mbist_request
+`define EDGE_VIEW "RTL"
+`endif
+
+  // PINS
+  logic adc_clk = 1'b0;
+  logic core_clk = 1'b0;
+  logic tck = 1'b0;
+  logic tms = 1'b1;
+  logic tdi = 1'b0;
+  logic rst_n = 1'b1;
+  logic trst_n = 1'b1;
+  wire  spi_miso;
+  wire  trigger_threshold;
+  wire  trigger_shape;
+  wire  interrupt;
+  wire  tdo;
+
+  // Every other input is quiet: no ADC data, no SPI frame, no PPS, functional mode.
+  trg_chip dut (
+    .pmt1_high         (6'd0),
+    .pmt1_low          (6'd0),
+    .pmt2_high         (6'd0),
+    .pmt2_low          (6'd0),
+    .pmt3_high         (6'd0),
+    .pmt3_low          (6'd0),
+    .adc_clk           (adc_clk),
+    .core_clk          (core_clk),
+    .rst_n             (rst_n),
+    .spi_sck           (1'b0),
+    .spi_cs_n          (1'b1),
+    .spi_mosi          (1'b0),
+    .spi_miso          (spi_miso),
+    .trigger_threshold (trigger_threshold),
+    .trigger_shape     (trigger_shape),
+    .interrupt         (interrupt),
+    .pps               (1'b0),
+    .tck               (tck),
+    .tms               (tms),
+    .tdi               (tdi),
+    .trst_n            (trst_n),
+    .tdo               (tdo),
+    .test_mode         (1'b0),
+    .scan_enable       (1'b0)
+  );
+
+  // OBSERVED REGISTERS
+  wire [3:0] instruction_now = `EDGE_INSTRUCTION ;
+  wire       request_now = `EDGE_REQUEST ;
+
+  // TAP STATE COPY
+  typedef enum int {
+    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
+    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
+    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
+  } tap_state_t;
+
+  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
+    case (state)
+      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
+      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
+      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
+      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
+      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
+      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
+      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
+      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
+      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
+      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
+      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
+      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
+      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
+      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
+      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
+      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
+    endcase
+  endfunction
+
+  function automatic string state_name(input tap_state_t state);
+    case (state)
+      TAP_RESET: return "Test-Logic-Reset";
+      TAP_IDLE: return "Run-Test/Idle";
+      TAP_SELECT_DR: return "Select-DR-Scan";
+      TAP_CAPTURE_DR: return "Capture-DR";
+      TAP_SHIFT_DR: return "Shift-DR";
+      TAP_EXIT1_DR: return "Exit1-DR";
+      TAP_PAUSE_DR: return "Pause-DR";
+      TAP_EXIT2_DR: return "Exit2-DR";
+      TAP_UPDATE_DR: return "Update-DR";
+      TAP_SELECT_IR: return "Select-IR-Scan";
+      TAP_CAPTURE_IR: return "Capture-IR";
+      TAP_SHIFT_IR: return "Shift-IR";
+      TAP_EXIT1_IR: return "Exit1-IR";
+      TAP_PAUSE_IR: return "Pause-IR";
+      TAP_EXIT2_IR: return "Exit2-IR";
+      default: return "Update-IR";
+    endcase
+  endfunction
+
+  localparam logic [3:0] IDCODE_CODE = 4'b0001;
+  localparam logic [3:0] MBIST_CODE = 4'b1000;
+  localparam logic [3:0] BYPASS_CODE = 4'b1111;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1726_1001;
+
+  // The copy of the state, the expected register values and the last TCK edge are all written by the TCK generator
+  // just before it turns TCK, so that they are settled before any process of the chip sees the edge.
+  tap_state_t tap_state = TAP_RESET;
+  tap_state_t edge_from = TAP_RESET;   // state during the last edge (the state left, on a rising edge)
+  tap_state_t edge_to = TAP_RESET;     // state after the last edge
+  int         release_edges = 0;
+  realtime    edge_time = -1.0;
+  bit         edge_rising = 1'b0;
+  longint     rising_edges = 0;
+
+  // expected values, and the changes they must cause
+  logic [3:0] expect_instruction = IDCODE_CODE;
+  logic       expect_request = 1'b0;
+  logic [3:0] shifted_instruction;     // what Update-IR will load
+  logic       shifted_request;         // what Update-DR will load while the instruction is MBIST
+  int         due_instruction = 0;
+  int         due_instruction_update = 0;
+  int         due_instruction_reset = 0;
+  int         due_request = 0;
+
+  localparam realtime CORE_HALF = 4.255;   // 117.5 MHz
+  localparam realtime ADC_HALF = 12.5;     // 40 MHz
+  localparam realtime TCK_HALF = 50.0;     // 10 MHz
+
+  initial begin
+    #1.003;
+    forever #CORE_HALF core_clk = ~core_clk;
+  end
+
+  initial begin
+    #5.3;
+    forever #ADC_HALF adc_clk = ~adc_clk;
+  end
+
+  // The falling edge loads the register the state asks for (the model of the standard); the rising edge moves the
+  // state. TAP reset by trst_n is asynchronous, and its synchronizer holds the TAP in Test-Logic-Reset for two more
+  // rising edges after the release.
+  initial begin
+    #13.7;
+    forever begin
+      #TCK_HALF;
+      edge_time = $realtime;
+      edge_from = tap_state;
+      if (!tck) begin
+        edge_rising = 1'b1;
+        rising_edges++;
+        if (trst_n !== 1'b1) begin
+          release_edges = 0;
+        end else if (release_edges < 2) begin
+          release_edges++;
+        end else begin
+          tap_state = tap_next(tap_state, tms);
+        end
+      end else begin
+        edge_rising = 1'b0;
+        if (trst_n === 1'b1) begin
+          model_update(tap_state);
+        end
+      end
+      edge_to = tap_state;
+      tck = ~tck;
+    end
+  end
+
+  always @(negedge trst_n) begin
+    tap_state = TAP_RESET;
+    release_edges = 0;
+  end
+
+  function automatic void model_update(input tap_state_t state);
+    case (state)
+      TAP_RESET: set_instruction(IDCODE_CODE, 1'b1);
+      TAP_UPDATE_IR: set_instruction(shifted_instruction, 1'b0);
+      TAP_UPDATE_DR: begin
+        if (expect_instruction == MBIST_CODE && shifted_request !== expect_request) begin
+          expect_request = shifted_request;
+          due_request++;
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void set_instruction(input logic [3:0] code, input bit in_reset);
+    if (code !== expect_instruction) begin
+      expect_instruction = code;
+      due_instruction++;
+      if (in_reset)
+        due_instruction_reset++;
+      else
+        due_instruction_update++;
+    end
+  endfunction
+
+  // CHANGE WATCH
+  // Checking starts when trst_n is first released. A change is judged by the last TCK edge: it must come within
+  // WINDOW of a falling edge, in a state allowed for the register. Bits that move in one time step make one change.
+  localparam realtime WINDOW = 5.0;
+  // What the sequence below must cause at least: seven instruction changes (five in Update-IR, two in
+  // Test-Logic-Reset) and four request changes.
+  localparam int MIN_INSTRUCTION = 7;
+  localparam int MIN_INSTRUCTION_RESET = 2;
+  localparam int MIN_REQUEST = 4;
+  bit      armed = 1'b0;
+  int      bad_changes = 0;
+  string   first_bad = "";
+  int      value_errors = 0;
+  string   first_value_error = "";
+  int      seen_instruction = 0;
+  int      seen_instruction_update = 0;
+  int      seen_instruction_reset = 0;
+  int      seen_request = 0;
+  int      seen_during_trst = 0;
+  int      value_checks = 0;
+
+  task automatic judge(input string signal, input string from_value, input string to_value, input bit unknown,
+                       input realtime when, input realtime last_edge, input bit rising, input tap_state_t from,
+                       input tap_state_t to, input bit in_trst);
+    string  where;
+    string  problem;
+    bit     allowed;
+    if (in_trst) begin
+      seen_during_trst++;
+      $display("edge note: %s %s->%s at %0.3f ns while trst_n is low", signal, from_value, to_value, when);
+      return;
+    end
+    if (signal == "instruction")
+      seen_instruction++;
+    else
+      seen_request++;
+    if (last_edge < 0.0 || when - last_edge > WINDOW) begin
+      where = $sformatf("away from any TCK edge (%0.3f ns after the last, a %s edge) in %s", when - last_edge,
+                        rising ? "rising" : "falling", state_name(to));
+      allowed = 1'b0;
+    end else if (rising) begin
+      where = (from == to) ? $sformatf("on a rising TCK edge in %s", state_name(from))
+                           : $sformatf("on a rising TCK edge in %s (to %s)", state_name(from), state_name(to));
+      allowed = 1'b0;
+    end else begin
+      where = $sformatf("on a falling TCK edge in %s", state_name(from));
+      if (signal == "instruction")
+        allowed = (from == TAP_UPDATE_IR || from == TAP_RESET);
+      else
+        allowed = (from == TAP_UPDATE_DR);
+      if (allowed && signal == "instruction") begin
+        if (from == TAP_RESET)
+          seen_instruction_reset++;
+        else
+          seen_instruction_update++;
+      end
+    end
+    if (unknown) begin
+      allowed = 1'b0;
+      where = {where, ", to an unknown value"};
+    end
+    problem = $sformatf("%s %s->%s at %0.3f ns %s", signal, from_value, to_value, when, where);
+    if (allowed) begin
+      $display("edge change: %s", problem);
+    end else begin
+      bad_changes++;
+      if (bad_changes == 1)
+        first_bad = problem;
+      $display("edge violation: %s", problem);
+    end
+  endtask
+
+  logic [3:0] instruction_seen;
+  logic       request_seen;
+
+  initial begin
+    instruction_seen = instruction_now;
+    forever begin
+      realtime when, last_edge;
+      bit rising, in_trst;
+      tap_state_t from, to;
+      logic [3:0] old_value;
+      @(instruction_now);
+      when = $realtime;
+      last_edge = edge_time;
+      rising = edge_rising;
+      from = edge_from;
+      to = edge_to;
+      in_trst = (trst_n !== 1'b1);
+      old_value = instruction_seen;
+      #0.001;
+      instruction_seen = instruction_now;
+      if (armed)
+        judge("instruction", $sformatf("%b", old_value), $sformatf("%b", instruction_seen),
+              $isunknown(instruction_seen), when, last_edge, rising, from, to, in_trst);
+    end
+  end
+
+  initial begin
+    request_seen = request_now;
+    forever begin
+      realtime when, last_edge;
+      bit rising, in_trst;
+      tap_state_t from, to;
+      logic old_value;
+      @(request_now);
+      when = $realtime;
+      last_edge = edge_time;
+      rising = edge_rising;
+      from = edge_from;
+      to = edge_to;
+      in_trst = (trst_n !== 1'b1);
+      old_value = request_seen;
+      #0.001;
+      request_seen = request_now;
+      if (armed)
+        judge("request", $sformatf("%b", old_value), $sformatf("%b", request_seen), $isunknown(request_seen),
+              when, last_edge, rising, from, to, in_trst);
+    end
+  end
+
+  // VALUE CHECKS
+  // Between scans both registers must hold the values the sequence gave them; this also proves the paths and the
+  // polarity of the observed nets.
+  function automatic void value_error(input string message);
+    value_errors++;
+    if (value_errors == 1)
+      first_value_error = message;
+    $display("edge value error: %s", message);
+  endfunction
+
+  function automatic void check_values(input string where);
+    value_checks++;
+    if (instruction_now !== expect_instruction)
+      value_error($sformatf("%s: instruction %b, expected %b (at %0.3f ns)", where, instruction_now,
+                            expect_instruction, $realtime));
+    if (request_now !== expect_request)
+      value_error($sformatf("%s: request %b, expected %b (at %0.3f ns)", where, request_now, expect_request,
+                            $realtime));
+  endfunction
+
+  // JTAG MASTER
+  // TMS and TDI change 10 ns after TCK rises, and TDO is taken on the rising edge.
+  task automatic step(input logic mode, input logic data_in, output logic data_out);
+    tms = mode;
+    tdi = data_in;
+    @(posedge tck);
+    data_out = tdo;
+    #10.0;
+  endtask
+
+  task automatic steps(input logic mode, input int count);
+    logic unused;
+    repeat (count) step(mode, 1'b0, unused);
+  endtask
+
+  typedef enum int {DETOUR_NONE, DETOUR_RESUME, DETOUR_TO_UPDATE} detour_t;
+
+  // One scan from Run-Test/Idle or Select-DR-Scan to Update and one step beyond: to Run-Test/Idle, or to
+  // Select-DR-Scan when chain is set. DETOUR_RESUME pauses after the first half of the bits (Exit1, Pause, Pause,
+  // Exit2, Shift); DETOUR_TO_UPDATE pauses after the last bit and goes to Update from Exit2.
+  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in, input detour_t detour,
+                      input bit chain, output logic [63:0] data_out);
+    logic out_bit;
+    int   pause_after;
+    pause_after = (detour == DETOUR_RESUME) ? length / 2 - 1 : -1;
+    if (tap_state == TAP_IDLE)
+      step(1'b1, 1'b0, out_bit);
+    if (tap_state != TAP_SELECT_DR) begin
+      $display("EDGE FAIL bench: a scan starts in %s", state_name(tap_state));
+      $finish;
+    end
+    if (instruction)
+      step(1'b1, 1'b0, out_bit);
+    step(1'b0, 1'b0, out_bit);                   // Capture
+    step(1'b0, 1'b0, out_bit);                   // Shift
+    data_out = '0;
+    for (int index = 0; index < length; index++) begin
+      if (index == length - 1 && instruction)
+        shifted_instruction = data_in[3:0];
+      if (index == length - 1 && !instruction)
+        shifted_request = data_in[0];
+      step(index == length - 1 || index == pause_after, data_in[index], out_bit);
+      data_out[index] = out_bit;
+      if (index == pause_after) begin
+        step(1'b0, 1'b0, out_bit);               // Pause
+        step(1'b0, 1'b0, out_bit);               // Pause
+        step(1'b1, 1'b0, out_bit);               // Exit2
+        step(1'b0, 1'b0, out_bit);               // Shift
+      end
+    end
+    if (detour == DETOUR_TO_UPDATE) begin
+      step(1'b0, 1'b0, out_bit);                 // Pause
+      step(1'b0, 1'b0, out_bit);                 // Pause
+      step(1'b1, 1'b0, out_bit);                 // Exit2
+    end
+    step(1'b1, 1'b0, out_bit);                   // Update
+    if (tap_state != (instruction ? TAP_UPDATE_IR : TAP_UPDATE_DR)) begin
+      $display("EDGE FAIL bench: the scan ends in %s", state_name(tap_state));
+      $finish;
+    end
+    step(chain, 1'b0, out_bit);                  // Run-Test/Idle or Select-DR-Scan
+  endtask
+
+  task automatic load_instruction(input logic [3:0] code, input detour_t detour, input bit chain, input string what);
+    logic [63:0] captured;
+    scan(1'b1, 4, 64'(code), detour, chain, captured);
+    if (captured[3:0] !== 4'b0001)
+      value_error($sformatf("%s: Capture-IR gave %b on TDO, expected 0001", what, captured[3:0]));
+    check_values(what);
+  endtask
+
+  // The request is bit 0 of the MBIST register, which also captures the request as last updated.
+  task automatic load_request(input logic value, input detour_t detour, input bit chain, input string what);
+    logic [63:0] captured;
+    logic        old_value;
+    old_value = expect_request;
+    scan(1'b0, 26, 64'(value), detour, chain, captured);
+    if (expect_instruction == MBIST_CODE && captured[0] !== old_value)
+      value_error($sformatf("%s: the MBIST register captured request %b, expected %b", what, captured[0], old_value));
+    check_values(what);
+  endtask
+
+  // RUN
+  initial begin
+    logic [63:0] captured;
+    realtime     start;
+
+    // RESET
+    // Both resets fall after time 0, as a simulator may apply an asynchronous reset only on an edge.
+    #0.5;
+    rst_n = 1'b0;
+    trst_n = 1'b0;
+    #200.0 rst_n = 1'b1;
+    @(posedge tck);
+    #10.0;
+    trst_n = 1'b1;
+    armed = 1'b1;
+    start = $realtime;
+    $display("edge bench: %s paths, checking from %0.3f ns", `EDGE_VIEW, start);
+    steps(1'b1, 4);                               // the synchronizer's two edges, then Test-Logic-Reset
+    check_values("after trst_n");
+    steps(1'b0, 2);                               // Run-Test/Idle
+
+    // IR SCANS
+    load_instruction(BYPASS_CODE, DETOUR_NONE, 1'b0, "BYPASS");
+    load_instruction(IDCODE_CODE, DETOUR_RESUME, 1'b1, "IDCODE, Pause-IR mid-shift, to Select-DR-Scan");
+    scan(1'b0, 32, 64'd0, DETOUR_NONE, 1'b0, captured);
+    if (captured[31:0] !== IDCODE_VALUE)
+      value_error($sformatf("IDCODE read %08h, expected %08h", captured[31:0], IDCODE_VALUE));
+    check_values("IDCODE read");
+    load_instruction(MBIST_CODE, DETOUR_TO_UPDATE, 1'b0, "MBIST, Update-IR from Exit2-IR");
+
+    // DR SCANS OF THE REQUEST
+    load_request(1'b1, DETOUR_RESUME, 1'b0, "request set, Pause-DR mid-shift");
+    steps(1'b0, 3);
+    load_request(1'b1, DETOUR_NONE, 1'b1, "request written again, to Select-DR-Scan");
+    load_request(1'b0, DETOUR_TO_UPDATE, 1'b0, "request cleared, Update-DR from Exit2-DR");
+    load_request(1'b1, DETOUR_NONE, 1'b0, "request set again");
+
+    // BYPASS: Update-DR must leave the request alone
+    load_instruction(BYPASS_CODE, DETOUR_NONE, 1'b0, "BYPASS with the request set");
+    load_request(1'b0, DETOUR_RESUME, 1'b0, "Update-DR under BYPASS");
+
+    // TEST-LOGIC-RESET BY TMS, from BYPASS through Select-IR-Scan, held for three more edges
+    steps(1'b1, 6);
+    check_values("Test-Logic-Reset by TMS from BYPASS");
+    steps(1'b0, 2);
+
+    // MBIST again, request cleared, then Test-Logic-Reset straight from Update-DR
+    load_instruction(MBIST_CODE, DETOUR_NONE, 1'b1, "MBIST, to Select-DR-Scan");
+    load_request(1'b0, DETOUR_NONE, 1'b1, "request cleared, to Select-DR-Scan");
+    steps(1'b1, 2);                               // Select-IR-Scan, Test-Logic-Reset
+    steps(1'b1, 1);
+    check_values("Test-Logic-Reset by TMS from MBIST");
+    steps(1'b0, 3);
+    check_values("end");
+
+    finish(start);
+  end
+
+  initial begin
+    #200000.0;
+    $display("EDGE FAIL bench: watchdog at %0.3f ns", $realtime);
+    $finish;
+  end
+
+  task automatic finish(input realtime start);
+    string counts;
+    string failure;
+    // the last change settles 1 ps after its edge
+    #1.0;
+    counts = $sformatf("instruction %0d changes of %0d due (%0d in Update-IR of %0d, %0d in Test-Logic-Reset of %0d)",
+                       seen_instruction, due_instruction, seen_instruction_update, due_instruction_update,
+                       seen_instruction_reset, due_instruction_reset);
+    counts = $sformatf("%s, request %0d of %0d due, %0d value checks, %0d TCK cycles", counts, seen_request,
+                       due_request, value_checks, rising_edges);
+    $display("edge counts: %s; %0d changes while trst_n was low (not judged)", counts, seen_during_trst);
+    failure = "";
+    if (bad_changes > 0)
+      failure = $sformatf("%s (%0d bad changes in all)", first_bad, bad_changes);
+    else if (value_errors > 0)
+      failure = $sformatf("value: %s (%0d value errors in all)", first_value_error, value_errors);
+    else if (due_instruction < MIN_INSTRUCTION || due_instruction_reset < MIN_INSTRUCTION_RESET ||
+             due_request < MIN_REQUEST)
+      failure = $sformatf("bench: the sequence caused too few changes: %s", counts);
+    else if (seen_instruction != due_instruction || seen_instruction_update != due_instruction_update ||
+             seen_instruction_reset != due_instruction_reset || seen_request != due_request)
+      failure = $sformatf("count: %s", counts);
+    if (failure == "")
+      $display("EDGE PASS %s: every change on a falling TCK edge in its state; %s", `EDGE_VIEW, counts);
+    else
+      $display("EDGE FAIL %s", failure);
+    $finish;
+  endtask
+
+endmodule
diff -ruN a/tb/trg_tb_drivers.svh b/tb/trg_tb_drivers.svh
--- a/tb/trg_tb_drivers.svh
+++ b/tb/trg_tb_drivers.svh
@@ -327,7 +327,8 @@
   realtime    tap_capture_time;
   int         tap_release_edges = 0;
   bit         tdo_check = 1'b0;
-  realtime    tap_update_time;
+  realtime    tap_update_time;        // falling TCK edge in Update-DR or Update-IR
+  longint     tap_update_edges;       // core edges counted at that edge
 
   function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
     case (state)
@@ -431,7 +432,10 @@
         jtag_result[index] = bit_out;
       end
       jtag_step(1'b1, 1'b0, bit_out);
+      // The update registers take their new value on the falling TCK edge in the Update state.
+      @(negedge tck);
       tap_update_time = $realtime;
+      tap_update_edges = core_edges;
       jtag_step(1'b0, 1'b0, bit_out);
       jtag_request = 1'b0;
     end
diff -ruN a/tb/trg_tb_runs.svh b/tb/trg_tb_runs.svh
--- a/tb/trg_tb_runs.svh
+++ b/tb/trg_tb_runs.svh
@@ -739,7 +739,7 @@
     mbist_scan(1'b1, status);
     mbist_status_check(status, 26'h0, "jtag: MBIST status captured with the request");
     request_time = tap_update_time;
-    pattern_mbist_entry();
+    pattern_mbist_entry(tap_update_edges);
     idle_capture = request_time;
     done_capture = 0;
     busy_seen = 1'b0;
@@ -810,7 +810,7 @@
     // trst_n ends a running MBIST
     jtag_instruction(4'b1000);
     mbist_scan(1'b1, status);
-    pattern_mbist_entry();
+    pattern_mbist_entry(tap_update_edges);
     mbist_scan(1'b1, status);
     mbist_status_check(status, 26'h3, "jtag: second MBIST running");
     reg_check(REG_STATUS, 32'hC0, 32'hFF, "jtag: STATUS in the second MBIST");
diff -ruN a/tb/trg_tb_traffic.svh b/tb/trg_tb_traffic.svh
--- a/tb/trg_tb_traffic.svh
+++ b/tb/trg_tb_traffic.svh
@@ -221,8 +221,8 @@
 
   // MBIST clears the trace state and holds the write address at 0. The ADC clock is held across
   // the exit, so the vector waiting in the sample register is the first written after it.
-  task automatic pattern_mbist_entry();
-    full_change_add(core_edges, 0, 7, 2, 20);
+  task automatic pattern_mbist_entry(input longint request_edges);
+    full_change_add(request_edges, 0, 7, 2, 20);
     pattern_full = 0;
     pattern_target = 0;
     pattern_count = '{0, 0, 0};
