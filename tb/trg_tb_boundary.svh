  // BOUNDARY REGISTER
  // Cell 0 is next to tdo and tdi feeds cell 46. Four cells serve output pins, every other cell observes an input.
  localparam int         BOUNDARY_CELLS = 47;
  localparam logic [3:0] CODE_EXTEST = 4'b0000;
  localparam logic [3:0] CODE_IDCODE = 4'b0001;
  localparam logic [3:0] CODE_SAMPLE = 4'b0010;
  localparam logic [3:0] CODE_MBIST = 4'b1000;
  localparam logic [3:0] CODE_BYPASS = 4'b1111;
  localparam int         OUTPUT_CELLS [4] = '{3, 44, 45, 46};  // spi_miso, trigger_threshold, trigger_shape, interrupt

  localparam logic [15:0] REG_SHAPE_LOWER = 16'h0010;
  localparam logic [15:0] REG_SHAPE_UPPER = 16'h0018;

  function automatic bit is_output_cell(input int cell_number);
    return cell_number == 3 || cell_number >= 44;
  endfunction

  function automatic string cell_pin(input int cell_number);
    case (cell_number)
      0: return "spi_sck";
      1: return "spi_cs_n";
      2: return "spi_mosi";
      3: return "spi_miso";
      10: return "core_clk";
      23: return "adc_clk";
      42: return "rst_n";
      43: return "pps";
      44: return "trigger_threshold";
      45: return "trigger_shape";
      46: return "interrupt";
      default: ;
    endcase
    if (cell_number >= 4 && cell_number <= 9) return $sformatf("pmt2_low[%0d]", 9 - cell_number);
    if (cell_number >= 11 && cell_number <= 16) return $sformatf("pmt2_high[%0d]", 16 - cell_number);
    if (cell_number >= 17 && cell_number <= 22) return $sformatf("pmt1_low[%0d]", 22 - cell_number);
    if (cell_number >= 24 && cell_number <= 29) return $sformatf("pmt1_high[%0d]", 29 - cell_number);
    if (cell_number >= 30 && cell_number <= 35) return $sformatf("pmt3_high[%0d]", cell_number - 30);
    if (cell_number >= 36 && cell_number <= 41) return $sformatf("pmt3_low[%0d]", cell_number - 36);
    return "shifted in";
  endfunction

  // Every pin in cell order, as the bench drives or sees it.
  function automatic logic [46:0] cell_pins();
    logic [46:0] value;
    value[0] = spi_sck;
    value[1] = spi_cs_n;
    value[2] = spi_mosi;
    value[3] = spi_miso;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      value[4 + bit_index] = pmt2_low[5 - bit_index];
      value[11 + bit_index] = pmt2_high[5 - bit_index];
      value[17 + bit_index] = pmt1_low[5 - bit_index];
      value[24 + bit_index] = pmt1_high[5 - bit_index];
      value[30 + bit_index] = pmt3_high[bit_index];
      value[36 + bit_index] = pmt3_low[bit_index];
    end
    value[10] = core_clk;
    value[23] = adc_clk;
    value[42] = rst_n;
    value[43] = pps;
    value[44] = trigger_threshold;
    value[45] = trigger_shape;
    value[46] = interrupt;
    return value;
  endfunction

  // The PMT pins and pps always, the clock, reset and SPI inputs only where the core state does not matter.
  // core_clk keeps running.
  task automatic drive_cell_pins(input logic [46:0] value, input bit every_input);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      pmt2_low[5 - bit_index] = value[4 + bit_index];
      pmt2_high[5 - bit_index] = value[11 + bit_index];
      pmt1_low[5 - bit_index] = value[17 + bit_index];
      pmt1_high[5 - bit_index] = value[24 + bit_index];
      pmt3_high[bit_index] = value[30 + bit_index];
      pmt3_low[bit_index] = value[36 + bit_index];
    end
    pps = value[43];
    if (every_input) begin
      spi_sck = value[0];
      spi_cs_n = value[1];
      spi_mosi = value[2];
      adc_clk = value[23];
      rst_n = value[42];
    end
  endtask

  // Output values are given as {interrupt, trigger_shape, trigger_threshold, spi_miso}.
  function automatic logic [46:0] with_outputs(input logic [46:0] value, input logic [3:0] outputs);
    foreach (OUTPUT_CELLS[index]) begin
      value[OUTPUT_CELLS[index]] = outputs[index];
    end
    return value;
  endfunction

  function automatic logic [3:0] outputs_of(input logic [46:0] value);
    logic [3:0] outputs;
    foreach (OUTPUT_CELLS[index]) begin
      outputs[index] = value[OUTPUT_CELLS[index]];
    end
    return outputs;
  endfunction

  function automatic logic [46:0] random_cells();
    return 47'({random_word(), random_word()});
  endfunction

  // MODEL
  // A copy of the instruction register, the EXTEST select and both stages of the register, stepped by the bench's
  // TAP state. tdo is recorded in every Shift-DR cycle and compared with the known bits after each scan.
  bit          boundary_check_on = 1'b0;
  logic [3:0]  model_ir_shift = CODE_IDCODE;
  logic [3:0]  model_instruction = CODE_IDCODE;
  logic        model_select = 1'b0;
  logic [46:0] model_capture = '0;
  logic [46:0] model_capture_known = '0;
  logic [46:0] model_update = '0;
  logic [46:0] model_update_known = '0;    // the update stage has no reset and is known once loaded
  logic [46:0] core_value = '0;            // what the core presents on each output cell
  bit          core_known = 1'b0;
  logic [46:0] scan_out_value = '0;        // output pins while test_mode is 1
  logic [46:0] sampled_pins;               // pins at the last Capture-DR
  bit          scan_out_known = 1'b0;

  logic        shifted_expected [$];
  logic        shifted_known [$];
  logic        shifted_seen [$];

  // stimulus record: captures of each value per cell, and output pins seen at each update value
  int          captured_count [2][BOUNDARY_CELLS];
  int          update_seen [2][BOUNDARY_CELLS];
  int          output_pin_errors = 0;
  int          output_pin_checks = 0;
  int          shifted_compared = 0;
  int          boundary_scans = 0;

  function automatic bit boundary_selected();
    return model_instruction == CODE_EXTEST || model_instruction == CODE_SAMPLE;
  endfunction

  function automatic void model_capture_now();
    logic [46:0] pins;
    pins = cell_pins();
    sampled_pins = pins;
    model_capture = pins;
    model_capture_known = '1;
    // Under EXTEST the pins show the update stage, and the output cells take what the core presents.
    if (model_select && test_mode === 1'b0) begin
      foreach (OUTPUT_CELLS[index]) begin
        model_capture[OUTPUT_CELLS[index]] = core_value[OUTPUT_CELLS[index]];
        model_capture_known[OUTPUT_CELLS[index]] = core_known;
      end
    end
    for (int cell_number = 0; cell_number < BOUNDARY_CELLS; cell_number++) begin
      if (model_capture_known[cell_number] &&
          (!is_output_cell(cell_number) || (model_select && test_mode === 1'b0))) begin
        captured_count[model_capture[cell_number]][cell_number]++;
      end
    end
    shifted_expected.delete();
    shifted_known.delete();
    shifted_seen.delete();
  endfunction

  function automatic void model_shift_now();
    shifted_expected.push_back(model_capture[0]);
    shifted_known.push_back(model_capture_known[0]);
    shifted_seen.push_back(tdo);
    model_capture = {tdi, model_capture[46:1]};
    model_capture_known = {1'b1, model_capture_known[46:1]};
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      model_instruction = CODE_IDCODE;
      model_select = 1'b0;
    end else begin
      case (tap_state)
        TAP_CAPTURE_IR: model_ir_shift = 4'b0001;
        TAP_SHIFT_IR: model_ir_shift = {tdi, model_ir_shift[3:1]};
        TAP_CAPTURE_DR: if (boundary_selected()) model_capture_now();
        TAP_SHIFT_DR: if (boundary_selected()) model_shift_now();
        default: ;
      endcase
    end
  end

  always @(negedge tck) begin
    if (trst_n === 1'b1) begin
      case (tap_state)
        TAP_RESET: begin
          model_instruction = CODE_IDCODE;
          model_select = 1'b0;
        end
        TAP_UPDATE_IR: begin
          model_instruction = model_ir_shift;
          model_select = model_ir_shift == CODE_EXTEST;
        end
        TAP_UPDATE_DR: begin
          if (boundary_selected()) begin
            foreach (OUTPUT_CELLS[index]) begin
              model_update[OUTPUT_CELLS[index]] = model_capture[OUTPUT_CELLS[index]];
              model_update_known[OUTPUT_CELLS[index]] = model_capture_known[OUTPUT_CELLS[index]];
            end
          end
        end
        default: ;
      endcase
    end
  end

  // OUTPUT PINS
  // Checked 1 ns after every TCK edge: the update stage under EXTEST, else the core's value where the bench knows it,
  // and the scan-outs while test_mode is 1. The first few mismatches are reported.
  task automatic output_pin_mismatch(input string message);
    output_pin_errors++;
    if (output_pin_errors <= 4) begin
      report_error(message);
    end
  endtask

  task automatic check_output_pins(input string where);
    logic [46:0] pins;
    int cell_number;
    if (!boundary_check_on) return;
    pins = cell_pins();
    output_pin_checks++;
    foreach (OUTPUT_CELLS[index]) begin
      cell_number = OUTPUT_CELLS[index];
      if (test_mode === 1'b1) begin
        if (scan_out_known && pins[cell_number] !== scan_out_value[cell_number]) begin
          output_pin_mismatch($sformatf("boundary: %s is %b %s with test_mode high, expected %b, the scan-out as test_mode rose",
                                        cell_pin(cell_number), pins[cell_number], where,
                                        scan_out_value[cell_number]));
        end
      end else if (model_select) begin
        if (!model_update_known[cell_number]) continue;
        if (pins[cell_number] !== model_update[cell_number]) begin
          output_pin_mismatch($sformatf("boundary: %s is %b %s under EXTEST, expected %b from its update stage",
                                 cell_pin(cell_number), pins[cell_number], where, model_update[cell_number]));
        end else begin
          update_seen[pins[cell_number]][cell_number]++;
        end
      end else if (core_known && pins[cell_number] !== core_value[cell_number]) begin
        output_pin_mismatch($sformatf("boundary: %s is %b %s with %04b loaded, expected %b from the core",
                                      cell_pin(cell_number), pins[cell_number], where, model_instruction,
                                      core_value[cell_number]));
      end
    end
  endtask

  // Other runs skip the delay, since every extra time step makes the simulator evaluate the whole chip.
  always @(posedge tck) begin
    if (boundary_check_on) begin
      #1.0;
      check_output_pins($sformatf("after the rising TCK edge into %s", tap_state.name()));
    end
  end

  always @(negedge tck) begin
    if (boundary_check_on) begin
      #1.0;
      check_output_pins($sformatf("after the falling TCK edge in %s", tap_state.name()));
    end
  end

  task automatic expect_outputs(input logic [3:0] expected, input string what);
    logic [3:0] seen;
    seen = outputs_of(cell_pins());
    if (seen !== expected) begin
      report_error($sformatf("boundary: %s: pins {interrupt, trigger_shape, trigger_threshold, spi_miso} %04b, expected %04b",
                             what, seen, expected));
    end
  endtask

  task automatic set_core(input logic [3:0] outputs);
    core_value = with_outputs('0, outputs);
    core_known = 1'b1;
    if (!model_select && test_mode === 1'b0) begin
      expect_outputs(outputs, "core outputs");
    end
  endtask

  // SCANS
  task automatic compare_shifted(input string what);
    int mismatches;
    string detail;
    mismatches = 0;
    detail = "";
    if (shifted_seen.size() == 0) begin
      report_error($sformatf("boundary: %s: no bit of the boundary register reached tdo", what));
    end
    boundary_scans++;
    foreach (shifted_seen[index]) begin
      shifted_compared += shifted_known[index];
      if (shifted_known[index] && shifted_seen[index] !== shifted_expected[index]) begin
        mismatches++;
        if (mismatches <= 4) begin
          detail = {detail, $sformatf(" bit %0d (%s) expected %b got %b,", index,
                                      index < BOUNDARY_CELLS ? cell_pin(index) : "shifted in", shifted_expected[index],
                                      shifted_seen[index])};
        end
      end
    end
    if (mismatches > 0) begin
      report_error($sformatf("boundary: %s: %0d of %0d bits out of tdo differ:%s", what, mismatches,
                             shifted_seen.size(), detail));
    end
    shifted_expected.delete();
    shifted_known.delete();
    shifted_seen.delete();
  endtask

  task automatic load_instruction(input logic [3:0] code);
    jtag_instruction(code);
    if (model_instruction !== code) begin
      report_error($sformatf("boundary: the bench's copy of the instruction is %04b after loading %04b",
                             model_instruction, code));
    end
  endtask

  task automatic boundary_scan(input int length, input logic [JTAG_MAX_BITS-1:0] data_in, input string what);
    logic [JTAG_MAX_BITS-1:0] unused;
    jtag_scan_wide(1'b0, length, data_in, unused);
    compare_shifted(what);
  endtask

  task automatic scan_cells(input logic [46:0] data_in, input string what);
    boundary_scan(BOUNDARY_CELLS, {81'h0, data_in}, what);
  endtask

  // A DR scan that rests in Pause-DR after the given bit.
  task automatic scan_with_pause(input logic [46:0] data_in, input int pause_after, input string what);
    logic unused;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    for (int index = 0; index < BOUNDARY_CELLS; index++) begin
      jtag_step(index == pause_after || index == BOUNDARY_CELLS - 1, data_in[index], unused);
      if (index == pause_after) begin
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b1, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
      end
    end
    jtag_step(1'b1, 1'b0, unused);
    @(negedge tck);
    jtag_step(1'b0, 1'b0, unused);
    compare_shifted(what);
  endtask

  // An IR scan that rests in Pause-IR after its second bit.
  task automatic instruction_with_pause(input logic [3:0] code);
    logic [3:0] captured;
    logic unused;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      jtag_step(index == 1 || index == 3, code[index], captured[index]);
      if (index == 1) begin
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b1, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
      end
    end
    jtag_step(1'b1, 1'b0, unused);
    @(negedge tck);
    jtag_step(1'b0, 1'b0, unused);
    check_equal("boundary: Capture-IR pattern of a paused load", {28'h0, captured}, 32'h1, 32'hF);
    if (model_instruction !== code) begin
      report_error($sformatf("boundary: the bench's copy of the instruction is %04b after a paused load of %04b",
                             model_instruction, code));
    end
  endtask

  // An IR path from Capture-IR straight to Exit1-IR loads the captured 0001, which is IDCODE.
  task automatic instruction_without_shift();
    logic unused;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    @(negedge tck);
    jtag_step(1'b0, 1'b0, unused);
    if (model_instruction !== CODE_IDCODE) begin
      report_error($sformatf("boundary: the bench's copy of the instruction is %04b after an IR path without Shift-IR",
                             model_instruction));
    end
  endtask

  // CORE STATES
  // Quiet: the core just out of reset with the ADC clock held, so every output is 0. Busy: a ramp on the high gains of
  // PMTs 1 and 2 held by the ADC clock keeps both triggers high, since every window of a straight ramp passes the
  // shape bounds set here, and its event fills segment 0, so interrupt is high too. A read of CHIP_ID that rests after
  // its second data bit holds spi_miso at bit 30, which is 1.
  localparam int RAMP_START = 20;
  localparam int RAMP_HOLD = 100;

  task automatic quiet_core();
    core_known = 1'b0;
    reset_and_hold(200.0);
    spi_quiet_check = 1'b0;
    wait_core_cycles(10);
    set_core(4'b0000);
  endtask

  task automatic park_chip_id_read();
    logic [23:0] header;
    header = {SPI_READ, REG_CHIP_ID};
    spi_cs_n = 1'b0;
    #55.0;
    for (int index = 0; index < 25; index++) begin
      spi_mosi = index < 24 ? header[23 - index] : 1'b0;
      #45.0;
      spi_sck = 1'b1;
      #50.0;
      spi_sck = 1'b0;
      #5.0;
    end
    spi_mosi = 1'b0;
    #100.0;
  endtask

  task automatic busy_core();
    int ramp;
    core_known = 1'b0;
    reset_and_hold(200.0);
    spi_quiet_check = 1'b0;
    reg_write(REG_CONTROL, 32'h5);
    spi_data = '{32'd1000, 32'd1000, 32'd1000};
    spi_frame(SPI_WRITE, REG_THRESHOLD, 3, -1);
    spi_data = '{32'h200, 32'h200, 32'h200, 32'h200, 32'h200};
    spi_frame(SPI_WRITE, REG_SHAPE_LOWER, 5, -1);
    spi_data = '{32'h1FF, 32'h1FF, 32'h1FF, 32'h1FF, 32'h1FF};
    spi_frame(SPI_WRITE, REG_SHAPE_UPPER, 5, -1);
    stim_vector.delete();
    stim_stop.delete();
    for (int sample = 0; sample < RAMP_HOLD + 20; sample++) begin
      ramp = sample < RAMP_START ? 0 : 1200 + 12 * (sample - RAMP_START);
      stim_vector.push_back({12'(400 + ramp), 12'd300, 12'(420 + ramp), 12'd310, 12'd440, 12'd320});
    end
    run_until(RAMP_HOLD);
    park_chip_id_read();
    set_core(4'b1111);
  endtask

  // STEPS
  // Length and flush under SAMPLE/PRELOAD, with a paused DR scan and a paused IR scan on the way.
  task automatic flush_cells();
    int length;
    logic [JTAG_MAX_BITS-1:0] captured;
    load_instruction(CODE_SAMPLE);
    register_probe(length, captured);
    compare_shifted("length probe under SAMPLE/PRELOAD");
    if (length != BOUNDARY_CELLS) begin
      report_error($sformatf("boundary: the boundary register is %0d bits long, expected %0d", length, BOUNDARY_CELLS));
    end
    boundary_scan(2 * BOUNDARY_CELLS, {81'h0, {BOUNDARY_CELLS{1'b1}}}, "flush of ones, then zeros");
    boundary_scan(2 * BOUNDARY_CELLS, {34'h0, {BOUNDARY_CELLS{1'b1}}, {BOUNDARY_CELLS{1'b0}}},
                  "flush of zeros, then ones");
    scan_with_pause(random_cells(), 20, "SAMPLE/PRELOAD scan resting in Pause-DR");
    instruction_with_pause(CODE_BYPASS);
    instruction_with_pause(CODE_SAMPLE);
    scan_cells(random_cells(), "SAMPLE/PRELOAD after a paused instruction load");
  endtask

  task automatic sample_random_pins(input int count, input string what);
    load_instruction(CODE_SAMPLE);
    repeat (count) begin
      drive_cell_pins(random_cells(), 1'b0);
      scan_cells(random_cells(), $sformatf("SAMPLE/PRELOAD with random pins, %s", what));
    end
  endtask

  // The ADC stream runs on random data with the thresholds at their reset values, so the PMT pins, adc_clk and
  // possibly the triggers change between captures.
  task automatic sample_running();
    logic [46:0] previous;
    int changes;
    core_known = 1'b0;
    reset_and_hold(200.0);
    spi_quiet_check = 1'b0;
    stim_vector.delete();
    stim_stop.delete();
    load_instruction(CODE_SAMPLE);
    adc_hold = 1'b0;
    wait (!adc_held);
    changes = 0;
    for (int scan = 0; scan < 4; scan++) begin
      scan_cells(random_cells(), "SAMPLE/PRELOAD while the ADC stream runs");
      if (scan > 0) begin
        changes += $countones(sampled_pins ^ previous);
      end
      previous = sampled_pins;
    end
    adc_hold = 1'b1;
    wait (adc_held);
    $display("boundary: %0d cell values changed between four captures while the ADC stream ran", changes);
    if (changes == 0) begin
      report_error("boundary: no pin changed between the captures while the ADC stream ran");
    end
  endtask

  // PRELOAD, then EXTEST with the outputs at 0, at 1, a walking 1 and a walking 0, each scan with new tester values
  // on the inputs.
  task automatic extest_patterns(input logic [3:0] core, input string what);
    logic [3:0] patterns [10] = '{4'b0000, 4'b1111, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1110, 4'b1101, 4'b1011,
                                  4'b0111};
    load_instruction(CODE_SAMPLE);
    scan_cells(with_outputs(random_cells(), ~core), $sformatf("PRELOAD, %s", what));
    expect_outputs(core, $sformatf("after PRELOAD, %s", what));
    load_instruction(CODE_EXTEST);
    expect_outputs(~core, $sformatf("EXTEST after PRELOAD, %s", what));
    foreach (patterns[index]) begin
      drive_cell_pins(random_cells(), 1'b0);
      scan_cells(with_outputs(random_cells(), patterns[index]), $sformatf("EXTEST driving %04b, %s", patterns[index],
                                                                          what));
      expect_outputs(patterns[index], $sformatf("EXTEST driving %04b, %s", patterns[index], what));
    end
  endtask

  // Every other instruction after EXTEST hands the pins back at the falling edge in its Update-IR, and so does
  // Test-Logic-Reset reached through tms.
  task automatic hand_back(input logic [3:0] core);
    logic [3:0] codes [4] = '{CODE_BYPASS, CODE_IDCODE, CODE_SAMPLE, CODE_MBIST};
    load_instruction(CODE_EXTEST);
    scan_cells(with_outputs(random_cells(), ~core), "EXTEST against the core");
    foreach (codes[index]) begin
      load_instruction(CODE_EXTEST);
      expect_outputs(~core, $sformatf("EXTEST before loading %04b", codes[index]));
      load_instruction(codes[index]);
      expect_outputs(core, $sformatf("%04b loaded after EXTEST", codes[index]));
      case (codes[index])
        CODE_BYPASS: check_bypass("boundary: BYPASS after EXTEST");
        CODE_IDCODE: check_idcode("boundary: IDCODE after EXTEST");
        CODE_SAMPLE: scan_cells(with_outputs(random_cells(), ~core), "SAMPLE/PRELOAD after EXTEST");
        default: ;
      endcase
    end
    load_instruction(CODE_EXTEST);
    expect_outputs(~core, "EXTEST before an IR path without Shift-IR");
    instruction_without_shift();
    expect_outputs(core, "IDCODE from Capture-IR after EXTEST");
    check_idcode("boundary: IDCODE loaded without Shift-IR");
    load_instruction(CODE_EXTEST);
    expect_outputs(~core, "EXTEST before a reset through tms");
    jtag_reset_by_tms();
    expect_outputs(core, "Test-Logic-Reset through tms after EXTEST");
    check_idcode("boundary: IDCODE after a reset through tms");
  endtask

  // trst_n falls in Shift-DR of an EXTEST scan, six bits in. The shifted bits put the core's values into the last
  // output cells, so the update stage would change if an access after the reset loaded it.
  task automatic trst_in_extest(input logic [3:0] core);
    logic unused;
    logic [5:0] cut_bits;
    load_instruction(CODE_EXTEST);
    expect_outputs(~core, "EXTEST before trst_n");
    cut_bits = {core[3], core[2], core[1], 3'b000};
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 6; index++) begin
      jtag_step(1'b0, cut_bits[index], unused);
    end
    if ((model_capture & with_outputs('0, 4'hF)) === (model_update & with_outputs('0, 4'hF))) begin
      report_error("boundary: the cut scan leaves the output cells as the update stage, so it cannot show an update");
    end
    #20.0;
    trst_n = 1'b0;
    tms = 1'b1;
    #0.5;
    expect_outputs(core, "just after trst_n fell in mid-EXTEST");
    tdo_drive_check(1'b0, "just after trst_n fell in Shift-DR");
    compare_shifted("EXTEST scan cut by trst_n");
    #200.0;
    trst_release();
    check_idcode("boundary: IDCODE in the first access after trst_n");
    expect_outputs(core, "after trst_n and an IDCODE access");
    load_instruction(CODE_EXTEST);
    expect_outputs(~core, "EXTEST again after trst_n, update stage kept");
  endtask

  // With EXTEST loaded, test_mode high must give the pins to the scan-outs whatever the update stage holds.
  // core_clk and adc_clk are stopped before test_mode rises, so that every scan flop holds its value and the
  // scan-outs stay still. rst_n alone does not hold them, because a chain may end on a flop without a reset, such as
  // the freeze request's synchronizer, which follows the TAP.
  task automatic extest_in_test_mode();
    logic [46:0] pins;
    load_instruction(CODE_EXTEST);
    scan_cells(with_outputs(random_cells(), 4'b1111), "EXTEST driving 1111 before test_mode");
    expect_outputs(4'b1111, "EXTEST before test_mode");
    core_known = 1'b0;
    rst_n = 1'b0;
    wait_core_cycles(4);
    core_clock_hold = 1'b1;
    adc_hold = 1'b1;
    wait (core_clk === 1'b0 && adc_held);
    #(core_period / 4.0);
    test_mode = 1'b1;
    #1.0;
    pins = cell_pins();
    scan_out_value = pins;
    scan_out_known = 1'b1;
    $display("boundary: scan-outs with test_mode high %04b", outputs_of(pins));
    scan_cells(with_outputs(random_cells(), 4'b0000), "EXTEST scan loading 0000 with test_mode high");
    load_instruction(CODE_BYPASS);
    load_instruction(CODE_EXTEST);
    expect_outputs(outputs_of(scan_out_value), "EXTEST again with test_mode high");
    #(core_period / 4.0);
    test_mode = 1'b0;
    scan_out_known = 1'b0;
    #1.0;
    expect_outputs(4'b0000, "EXTEST after test_mode fell");
    core_clock_hold = 1'b0;
    rst_n = 1'b1;
  endtask

  // Every input at random, reset and clocks too, under SAMPLE/PRELOAD and EXTEST. The core's outputs are unknown
  // here, so the output cells are compared only with their pins under SAMPLE/PRELOAD.
  task automatic scramble();
    core_known = 1'b0;
    load_instruction(CODE_SAMPLE);
    repeat (4) begin
      drive_cell_pins(random_cells(), 1'b1);
      scan_cells(random_cells(), "SAMPLE/PRELOAD with every input at random");
    end
    load_instruction(CODE_EXTEST);
    repeat (3) begin
      drive_cell_pins(random_cells(), 1'b1);
      scan_cells(random_cells(), "EXTEST with every input at random");
    end
    load_instruction(CODE_BYPASS);
    rst_n = 1'b1;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    adc_clk = 1'b0;
  endtask

  // Guards the stimulus: each cell must have captured both values, each output pin must have shown both values from
  // its update stage, and tdo must have been probed in every TAP state.
  task automatic check_stimulus();
    int fewest;
    int probed;
    fewest = 1 << 30;
    probed = 0;
    for (int state = 0; state < 16; state++) begin
      tap_state_t named;
      named = tap_state_t'(state);
      probed += tdo_probed[state];
      if (!tdo_probed[state]) begin
        report_error($sformatf("boundary: tdo never probed in state %s", named.name()));
      end
    end
    for (int cell_number = 0; cell_number < BOUNDARY_CELLS; cell_number++) begin
      for (int value = 0; value < 2; value++) begin
        if (captured_count[value][cell_number] == 0) begin
          report_error($sformatf("boundary: cell %0d (%s) never captured a known %0d", cell_number,
                                 cell_pin(cell_number), value));
        end
        if (is_output_cell(cell_number) && update_seen[value][cell_number] == 0) begin
          report_error($sformatf("boundary: %s never showed %0d from its update stage", cell_pin(cell_number), value));
        end
        if (captured_count[value][cell_number] < fewest) begin
          fewest = captured_count[value][cell_number];
        end
      end
    end
    $display("boundary: %0d boundary scans, %0d bits compared on tdo, output pins checked at %0d TCK edges",
             boundary_scans, shifted_compared, output_pin_checks);
    $display("boundary: every cell captured each value at least %0d times, tdo probed in %0d of 16 TAP states", fewest,
             probed);
    if (output_pin_errors > 0) begin
      report_error($sformatf("boundary: %0d output pin mismatches in all", output_pin_errors));
    end
  endtask

  task automatic run_boundary_test();
    watchdog_ns = $realtime + 2.0e6;
    for (int value = 0; value < 2; value++) begin
      for (int cell_number = 0; cell_number < BOUNDARY_CELLS; cell_number++) begin
        captured_count[value][cell_number] = 0;
        update_seen[value][cell_number] = 0;
      end
    end
    foreach (tdo_probed[state]) begin
      tdo_probed[state] = 1'b0;
    end

    // TAP reset by trst_n, since a netlist starts anywhere
    trst_n = 1'b0;
    #300.0;
    jtag_align();
    trst_pulse(200.0);
    tdo_check = 1'b1;
    boundary_check_on = 1'b1;
    check_idcode("boundary: IDCODE after trst_n");

    // quiet core
    quiet_core();
    flush_cells();
    sample_random_pins(3, "quiet core");
    extest_patterns(4'b0000, "quiet core");
    hand_back(4'b0000);

    // running and busy core
    sample_running();
    load_instruction(CODE_SAMPLE);
    busy_core();
    sample_random_pins(3, "busy core");
    extest_patterns(4'b1111, "busy core");
    hand_back(4'b1111);
    trst_in_extest(4'b1111);

    extest_in_test_mode();
    scramble();
    check_stimulus();
  endtask
