  // CASE RUNS
  localparam int CASE_REPEATS = 60;      // last line repeated before the ADC clock stops
  localparam int WRITE_SPAN = 400;       // a write of writes.txt may land in samples N + 1 .. N + 400

  int          segment_settled [3];      // sample after which a segment full at the end no longer changes
  int          background_reads;
  longint      threshold_change_edge [$];
  logic        threshold_last;

  always @(negedge core_clk) begin
    if (pin_check_on && trigger_threshold !== threshold_last) begin
      threshold_change_edge.push_back(core_edges);
      threshold_last = trigger_threshold;
    end
  end

  task automatic apply_config();
    int index;
    int length;
    index = 0;
    while (index < config_address.size()) begin
      length = 1;
      while (index + length < config_address.size() &&
             config_address[index + length] == config_address[index] + 16'(length)) begin
        length++;
      end
      spi_data.delete();
      for (int word = 0; word < length; word++) begin
        spi_data.push_back(config_data[index + word]);
      end
      spi_frame(SPI_WRITE, config_address[index], length, -1);
      index += length;
    end
  endtask

  // One word of a segment that is full at the end, read while the stimulus runs.
  task automatic background_read();
    int pick;
    logic [31:0] data;
    background_reads++;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (trace_word.size() == 0) break;
      pick = random_range(0, trace_word.size() - 1);
      if (segment_settled[trace_segment[pick]] + 20 < samples_assembled()) begin
        reg_read(trace_address(trace_pmt[pick], trace_segment[pick], trace_word_address[pick]), data);
        check_equal($sformatf("%s: trace PMT %0d segment %0d address %0d read during the stimulus", case_name,
                              trace_pmt[pick], trace_segment[pick], trace_word_address[pick]),
                    data, trace_word[pick], 32'hFFFFFFFF);
        return;
      end
    end
    reg_check(REG_CHIP_ID, CHIP_ID_VALUE, 32'hFFFFFFFF, $sformatf("%s: CHIP_ID read during the stimulus", case_name));
  endtask

  // Register writes of the case, each started once its sample has passed the pipeline, and reads
  // in between where the next write leaves room.
  task automatic case_bus(input bit busy_bus);
    int next;
    next = 0;
    while (next < write_sample.size() || (busy_bus && samples_assembled() < stim_vector.size())) begin
      if (next < write_sample.size() && samples_assembled() > write_sample[next] + 6) begin
        reg_write(write_address[next], write_data[next]);
        if (spi_last_rise_sample > write_sample[next] + WRITE_SPAN - 10) begin
          report_error($sformatf("%s: write %0d of writes.txt landed near sample %0d, after its span", case_name,
                                 next, spi_last_rise_sample));
        end
        if (write_address[next] == REG_RELEASE) begin
          full_change_add(spi_last_rise_edge, 0, int'(write_data[next][2:0]), -1, 8);
        end
        next++;
      end else if (busy_bus && (next >= write_sample.size() ||
                                samples_assembled() + 260 < write_sample[next] + 150)) begin
        background_read();
      end else begin
        #(100.0);
      end
    end
  endtask

  task automatic compare_final(input string what);
    int index;
    int length;
    index = 0;
    while (index < final_address.size()) begin
      length = 1;
      while (index + length < final_address.size() &&
             final_address[index + length] == final_address[index] + 16'(length)) begin
        length++;
      end
      spi_frame(SPI_READ, final_address[index], length, -1);
      for (int word = 0; word < length; word++) begin
        check_equal($sformatf("%s: register %04h at the end", what, final_address[index + word]),
                    spi_data[word], final_data[index + word], final_mask[index + word]);
      end
      index += length;
    end
  endtask

  // Every valid word, or where time is short the first 16 and last 48 words of each SRAM and the words
  // within two samples of any change of the flag bits.
  task automatic compare_trace(input string what, input bit every_word);
    int members [$];
    bit chosen [$];
    logic [31:0] expected [$];
    logic [31:0] mask [$];
    int first;
    int compared;
    compared = 0;
    for (int pmt = 0; pmt < 3; pmt++) begin
      for (int segment = 0; segment < 3; segment++) begin
        members.delete();
        chosen.delete();
        foreach (trace_word[index]) begin
          if (trace_pmt[index] == pmt && trace_segment[index] == segment) begin
            members.push_back(index);
            chosen.push_back(every_word || members.size() <= 16);
          end
        end
        for (int position = 0; position < members.size(); position++) begin
          if (position >= members.size() - 48) begin
            chosen[position] = 1'b1;
          end
          if (position > 0 && trace_word[members[position]][31:24] != trace_word[members[position - 1]][31:24]) begin
            for (int near = position - 2; near <= position + 2; near++) begin
              if (near >= 0 && near < members.size()) chosen[near] = 1'b1;
            end
          end
        end
        expected.delete();
        mask.delete();
        first = -1;
        for (int position = 0; position <= members.size(); position++) begin
          if (position < members.size() && chosen[position] &&
              (first < 0 || trace_word_address[members[position]] ==
                            (trace_word_address[members[position - 1]] + 1) % 512)) begin
            if (first < 0) first = trace_word_address[members[position]];
            expected.push_back(trace_word[members[position]]);
            mask.push_back(32'hFFFFFFFF);
            continue;
          end
          if (first >= 0) begin
            trace_compare(pmt, segment, first, expected.size(), expected, mask, what);
            compared += expected.size();
            expected.delete();
            mask.delete();
            first = -1;
          end
          if (position < members.size() && chosen[position]) begin
            first = trace_word_address[members[position]];
            expected.push_back(trace_word[members[position]]);
            mask.push_back(32'hFFFFFFFF);
          end
        end
      end
    end
    $display("%s: %0d of %0d trace words compared", what, compared, trace_word.size());
  endtask

  // Core cycles per accepted vector, from the first and the last change of trigger_threshold. The
  // pins matched the model in every cycle, so every vector in between was accepted and processed.
  task automatic report_cycles_per_vector(input string what);
    int first_sample;
    int last_sample;
    longint first_edge;
    longint last_edge;
    real figure;
    first_sample = -1;
    last_sample = -1;
    for (int sample = 0; sample < pin_level.size(); sample++) begin
      if (level_of(sample)[0] != level_of(sample - 1)[0]) begin
        if (first_sample < 0) first_sample = sample;
        last_sample = sample;
      end
    end
    if (pin_errors[best_delay][best_latency] != 0) begin
      report_error($sformatf("%s: cycles per vector not measured, the pins did not follow the model", what));
      return;
    end
    if (first_sample < 0 || last_sample - first_sample < 1000 || threshold_change_edge.size() < 2) begin
      report_error($sformatf("%s: too few trigger_threshold changes to measure cycles per vector", what));
      return;
    end
    first_edge = threshold_change_edge[0];
    last_edge = threshold_change_edge[threshold_change_edge.size() - 1];
    if (first_edge != pin_edge(first_sample) || last_edge != pin_edge(last_sample)) begin
      report_error($sformatf("%s: trigger_threshold changes at core edges %0d and %0d do not belong to samples %0d and %0d",
                             what, first_edge, last_edge, first_sample, last_sample));
      return;
    end
    figure = real'(last_edge - first_edge) / real'(last_sample - first_sample);
    $display("%s: %0d core cycles from the pin change of sample %0d to that of sample %0d", what,
             last_edge - first_edge, first_sample, last_sample);
    $display("FIGURE cycles_per_vector %0.4f", figure);
  endtask

  task automatic run_case_test(input string name, input bit busy_bus);
    load_case(name);
    if (error_count > 0) return;
    // SPI words take 3.2 us each, samples 25 ns
    watchdog_ns = $realtime + 2.0e5 + 1.5 * (25.0 * (stim_vector.size() + CASE_REPEATS) +
                  3300.0 * (trace_word.size() + 2 * final_address.size() + 2 * config_address.size() +
                            (busy_bus ? 0 : 60 * write_sample.size())) + 1.0e4 * write_sample.size());
    pin_level.delete();
    foreach (sample_flags[sample]) begin
      pin_level.push_back(sample_flags[sample][10:9]);
    end
    segment_settled = '{1 << 30, 1 << 30, 1 << 30};
    foreach (event_segment[index]) begin
      segment_settled[event_segment[index]] = event_end[index];
    end
    reset_and_hold(200.0);
    apply_config();
    threshold_change_edge.delete();
    threshold_last = 1'b0;
    pin_check_start();
    irq_watch_start();
    hold_after_sample = stim_vector.size() - 1 + CASE_REPEATS;
    adc_hold = 1'b0;
    wait (!adc_held);
    background_reads = 0;
    case_bus(busy_bus);
    if (busy_bus) begin
      $display("%s: %0d SPI reads during the stimulus", name, background_reads);
    end
    wait (adc_held);
    wait_core_cycles(40);

    compare_final(name);
    compare_trace(name, name == "events");
    pin_check_finish(name);
    if (busy_bus) begin
      report_cycles_per_vector(name);
      // the stimulus window, for the power analysis
      $display("FIGURE stimulus_start_ns %0.1f", assembly_time[0]);
      $display("FIGURE stimulus_end_ns %0.1f", assembly_time[stim_vector.size() - 1]);
    end
    foreach (event_end[index]) begin
      full_change_add(pin_edge(event_end[index]), 1 << event_segment[index], 0, -1, 1);
    end
    irq_expect_build();
    irq_check_finish(name);
    if (name == "shape") begin
      shape_decision_hold();
    end
  endtask

  // SHAPE DECISION ACROSS A STOP
  // A decision, once evaluated, must not follow later writes of CONTROL. The shape case is replayed up
  // to the first window that exactly two PMTs pass, the ADC clock is held before the next window ends,
  // and shape_3of3 is set. The pins must still apply that window's decision 2 STEP samples on. The
  // next window is evaluated after the write and applied 3 STEP samples on, after the last sample
  // compared.
  task automatic shape_decision_hold();
    int descriptor;
    int line_number;
    int count;
    string text;
    bit more;
    int fields [9];
    int passes [int];
    int windows [$];
    int step;
    int chosen;
    logic [31:0] control;
    descriptor = case_open("dct.txt", 1'b0);
    if (descriptor == 0) return;
    line_number = 0;
    forever begin
      case_line(descriptor, "dct.txt", line_number, text, more);
      if (!more) break;
      count = $sscanf(text, "%h %h %d %d %d %d %d %d %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                      fields[5], fields[6], fields[7], fields[8]);
      if (count != 9) begin
        case_bad_line("dct.txt", line_number, text);
        break;
      end
      if (!passes.exists(fields[0])) begin
        passes[fields[0]] = 0;
        windows.push_back(fields[0]);
      end
      passes[fields[0]] += fields[8] != 0;
    end
    $fclose(descriptor);
    if (windows.size() < 2) begin
      report_error("shape: dct.txt holds fewer than two windows");
      return;
    end
    step = windows[1] - windows[0];
    chosen = -1;
    foreach (windows[index]) begin
      if (passes[windows[index]] == 2 && windows[index] + 3 * step < sample_flags.size() &&
          sample_flags[windows[index] + 2 * step][10]) begin
        chosen = windows[index];
        break;
      end
    end
    if (chosen < 0 || (write_sample.size() > 0 && write_sample[0] <= chosen + 3 * step)) begin
      report_error("shape: no window passed by exactly two PMTs before the first write of the case");
      return;
    end
    control = 0;
    foreach (config_address[index]) begin
      if (config_address[index] == REG_CONTROL) control = config_data[index];
    end
    $display("shape: window after sample %0d passed by two PMTs, STEP %0d, shape_3of3 set before the next window",
             chosen, step);

    reset_and_hold(200.0);
    apply_config();
    pin_level.delete();
    for (int sample = 0; sample < chosen + 3 * step; sample++) begin
      pin_level.push_back(sample_flags[sample][10:9]);
    end
    pin_check_start();
    run_until(chosen + step - 1);
    reg_write(REG_CONTROL, control | 32'h10);
    run_until(chosen + 3 * step - 1);
    pin_check_finish("shape: decision across a stop");
  endtask

  // PATTERN RUNS
  task automatic pattern_write_thresholds();
    spi_data.delete();
    repeat (3) spi_data.push_back(32'(PATTERN_THRESHOLD));
    spi_frame(SPI_WRITE, REG_THRESHOLD, 3, -1);
  endtask

  task automatic pattern_configure(input int post_delay);
    reg_write(REG_CONTROL, 32'h1);
    pattern_write_thresholds();
    if (post_delay != 0) begin
      reg_write(REG_POST_DELAY, 32'(post_delay));
    end
  endtask

  task automatic pattern_start(input int post_delay);
    reset_and_hold(200.0);
    pattern_session_begin(0, post_delay);
    pattern_configure(post_delay);
    pin_check_start();
    irq_watch_start();
  endtask

  task automatic pattern_run(input int last_sample);
    pattern_model_until(last_sample);
    run_until(last_sample);
  endtask

  task automatic pattern_finish(input string what);
    pin_check_finish(what);
    resolve_close_edges();
    irq_expect_build();
    irq_check_finish(what);
  endtask

  task automatic expect_status(input string what);
    reg_check(REG_STATUS, pattern_status(), 32'hFF, what);
  endtask

  // REGISTER TABLE
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_CONSTANT = 1;
  localparam int KIND_WRITABLE = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_RELEASE = 4;
  localparam int KIND_LOST = 5;
  localparam int KIND_READ_ONLY = 6;     // 0 from reset until traffic
  localparam int KIND_CYCLES = 7;

  function automatic void register_info(input int address, output int kind, output logic [31:0] reset,
                                        output logic [31:0] mask);
    kind = KIND_UNMAPPED;
    reset = 32'h0;
    mask = 32'h0;
    case (address)
      'h00: begin kind = KIND_CONSTANT; reset = CHIP_ID_VALUE; mask = 32'hFFFFFFFF; end
      'h01: begin kind = KIND_WRITABLE; mask = 32'h7F; end
      'h02: begin kind = KIND_STATUS; mask = 32'hFF; end
      'h03: begin kind = KIND_RELEASE; mask = 32'h7; end
      'h04: begin kind = KIND_LOST; mask = 32'hFFFF; end
      'h05: begin kind = KIND_WRITABLE; mask = 32'h1FF; end
      'h06: begin kind = KIND_WRITABLE; reset = 4095; mask = 32'hFFF; end
      'h07: begin kind = KIND_WRITABLE; reset = 512; mask = 32'h3FF; end
      'h08: begin kind = KIND_WRITABLE; reset = 6; mask = 32'hF; end
      'h09: begin kind = KIND_WRITABLE; reset = 256; mask = 32'hFFFF; end
      'h0A, 'h0B, 'h0C: begin kind = KIND_WRITABLE; reset = 262143; mask = 32'h3FFFF; end
      'h0D: begin kind = KIND_WRITABLE; reset = 120; mask = 32'h7F; end
      'h0E: begin kind = KIND_WRITABLE; mask = 32'hFFFF; end
      'h10, 'h11, 'h12, 'h13, 'h14, 'h18, 'h19, 'h1A, 'h1B, 'h1C: begin kind = KIND_WRITABLE; mask = 32'h3FF; end
      'h20: begin kind = KIND_READ_ONLY; mask = 32'hFFFFFFFF; end
      'h21: begin kind = KIND_READ_ONLY; mask = 32'h7FFFFFF; end
      'h22: begin kind = KIND_CYCLES; mask = 32'h7FFFFFF; end
      'h30, 'h34, 'h38: begin kind = KIND_READ_ONLY; mask = 32'hFFFFFFFF; end
      'h31, 'h35, 'h39: begin kind = KIND_READ_ONLY; mask = 32'h7FFFFFF; end
      'h32, 'h36, 'h3A: begin kind = KIND_READ_ONLY; mask = 32'h3FFFFF; end
      'h40, 'h41, 'h42, 'h43, 'h44, 'h45: begin kind = KIND_READ_ONLY; mask = 32'hFFFFFF; end
      default: begin end
    endcase
  endfunction

  logic [31:0] shadow [int];

  task automatic shadow_reset();
    int kind;
    logic [31:0] reset;
    logic [31:0] mask;
    shadow.delete();
    for (int address = 0; address < 'h23; address++) begin
      register_info(address, kind, reset, mask);
      if (kind == KIND_WRITABLE) begin
        shadow[address] = reset;
      end
    end
  endtask

  task automatic block_write(input int first, input int count, input logic [31:0] pattern);
    int kind;
    logic [31:0] reset;
    logic [31:0] mask;
    spi_data.delete();
    for (int index = 0; index < count; index++) begin
      spi_data.push_back(pattern);
    end
    spi_frame(SPI_WRITE, 16'(first), count, -1);
    for (int index = 0; index < count; index++) begin
      register_info(first + index, kind, reset, mask);
      if (kind == KIND_WRITABLE) begin
        shadow[first + index] = pattern & mask;
      end
    end
  endtask

  // Reads a block of registers in one frame and compares it with the table, with the ADC clock held.
  task automatic block_check(input int first, input int count, input string what);
    int kind;
    logic [31:0] reset;
    logic [31:0] mask;
    logic [31:0] expected;
    longint start_edge;
    longint low;
    longint high;
    start_edge = core_edges;
    spi_frame(SPI_READ, 16'(first), count, -1);
    for (int index = 0; index < count; index++) begin
      register_info(first + index, kind, reset, mask);
      case (kind)
        KIND_CONSTANT: expected = reset;
        KIND_WRITABLE: expected = shadow[first + index];
        KIND_CYCLES: begin
          // counts core cycles since the core left reset
          low = start_edge - reset_release_edge - 4;
          high = core_edges - reset_release_edge;
          if (spi_data[index] < low || spi_data[index] > high) begin
            report_error($sformatf("%s: CYCLE_COUNT reads %0d, expected %0d to %0d", what, spi_data[index], low, high));
          end
          continue;
        end
        default: expected = 32'h0;
      endcase
      check_equal($sformatf("%s: register %04h", what, first + index), spi_data[index], expected, 32'hFFFFFFFF);
    end
  endtask

  task automatic run_spi_test();
    logic [31:0] data;
    logic [7:0] commands [7] = '{8'h00, 8'h01, 8'h04, 8'h82, 8'h83, 8'hFF, 8'h12};
    watchdog_ns = 6.0e6;
    reset_and_hold(200.0);
    shadow_reset();

    // reset values, ADC clock held since before the release
    block_check('h00, 'h23, "spi: reset value");
    block_check('h23, 'h2D, "spi: reset value");
    reg_check(16'h0100, 32'h0, 32'hFFFFFFFF, "spi: unmapped 0100");
    reg_check(16'h1234, 32'h0, 32'hFFFFFFFF, "spi: unmapped 1234");
    reg_check(16'h7FFF, 32'h0, 32'hFFFFFFFF, "spi: unmapped 7fff");
    spi_frame(SPI_READ, trace_address(0, 0, 0), 2, -1);
    check_equal("spi: trace window of an empty segment", spi_data[0] | spi_data[1], 32'h0, 32'hFFFFFFFF);
    reg_check(trace_address(2, 2, 511), 32'h0, 32'hFFFFFFFF, "spi: trace window of an empty segment");

    // writes of every register
    block_write('h00, 'h23, 32'hFFFFFFFF);
    block_check('h00, 'h23, "spi: after writing ones");
    block_write('h00, 'h23, 32'h00000000);
    block_check('h00, 'h23, "spi: after writing zeros");
    block_write('h00, 'h23, 32'hA5A5A5A5);
    block_check('h00, 'h23, "spi: after writing a5a5a5a5");
    block_write('h23, 'h2D, 32'hFFFFFFFF);
    block_check('h23, 'h2D, "spi: read-only and unmapped after writing ones");
    reg_write(16'h1234, 32'hFFFFFFFF);
    reg_check(16'h1234, 32'h0, 32'hFFFFFFFF, "spi: unmapped 1234 after a write");
    reg_write(trace_address(0, 0, 5), 32'hFFFFFFFF);
    reg_check(trace_address(0, 0, 5), 32'h0, 32'hFFFFFFFF, "spi: trace window after a write");

    // cut frames
    spi_data = '{32'h11111, 32'h22222, 32'h33333};
    spi_frame(SPI_WRITE, REG_THRESHOLD, 3, -1);
    shadow['h0A] = 32'h11111;
    shadow['h0B] = 32'h22222;
    shadow['h0C] = 32'h33333;
    spi_data = '{32'h12345, 32'h23456};
    spi_frame(SPI_WRITE, REG_THRESHOLD, 2, 24 + 32 + 31);
    shadow['h0A] = 32'h12345;
    spi_data = '{32'h0AAAA};
    spi_frame(SPI_WRITE, REG_THRESHOLD + 2, 1, 8 + 10);
    spi_frame(SPI_WRITE, REG_THRESHOLD + 2, 1, 5);
    spi_frame(SPI_WRITE, REG_THRESHOLD + 1, 1, 24);
    spi_data = '{32'h0BBBB, 32'h55};
    spi_frame(SPI_WRITE, REG_THRESHOLD + 2, 2, 24 + 32 + 1);
    shadow['h0C] = 32'h0BBBB;
    spi_frame(SPI_READ, REG_CHIP_ID, 2, 24 + 32 + 12);
    check_equal("spi: first word of a cut read", spi_data[0], CHIP_ID_VALUE, 32'hFFFFFFFF);
    block_check('h00, 'h23, "spi: after cut frames");

    // commands other than read and write
    foreach (commands[index]) begin
      spi_data = '{32'h7F, 32'h1FF};
      spi_frame(commands[index], REG_CONTROL, 2, -1);
    end
    block_check('h00, 'h23, "spi: after unknown commands");

    // trace window, segments and releases with traffic
    pattern_start(30);
    spi_frame(SPI_READ, trace_address(0, 0, 0), 4, -1);
    check_equal("spi: trace window before any event", spi_data[0] | spi_data[1] | spi_data[2] | spi_data[3], 32'h0,
                32'hFFFFFFFF);
    pattern_add_pulse(20, 3'b011);
    pattern_run(30);
    reg_check(REG_STATUS, 32'h60, 32'hFF, "spi: STATUS while the delay runs");
    pattern_run(70);
    expect_status("spi: STATUS with segment 0 full");
    pattern_check_segment(0, 3'b111, "spi: segment 0");
    for (int segment = 1; segment < 4; segment++) begin
      spi_frame(SPI_READ, trace_address(0, segment, 0), 2, -1);
      check_equal($sformatf("spi: trace window of segment %0d, not full", segment), spi_data[0] | spi_data[1], 32'h0,
                  32'hFFFFFFFF);
    end
    spi_frame(SPI_READ, trace_address(3, 0, 0), 2, -1);
    check_equal("spi: trace window of PMT 3", spi_data[0] | spi_data[1], 32'h0, 32'hFFFFFFFF);

    pattern_add_pulse(90, 3'b110);
    pattern_add_pulse(150, 3'b101);
    // three samples long, so it is lost once
    pattern_add_pulse(160, 3'b111);
    pattern_add_pulse(161, 3'b111);
    pattern_add_pulse(162, 3'b011);
    pattern_add_pulse(175, 3'b001);
    pattern_run(190);
    expect_status("spi: STATUS with two segments full");
    reg_check(REG_LOST, 32'(pattern_lost), 32'hFFFF, "spi: LOST after two triggers with two segments full");
    pattern_check_segment(1, 3'b001, "spi: segment 1");
    reg_write(REG_LOST, 32'h0);
    reg_check(REG_LOST, 32'h0, 32'hFFFFFFFF, "spi: LOST after a write");

    pattern_release(3'b100);
    expect_status("spi: STATUS after releasing a segment that is not full");
    pattern_release(3'b001);
    expect_status("spi: STATUS after releasing segment 0");
    reg_check(trace_address(1, 0, 3), 32'h0, 32'hFFFFFFFF, "spi: trace window of a released segment");
    pattern_release(3'b010);
    expect_status("spi: STATUS after releasing segment 1");
    pattern_add_pulse(230, 3'b011);
    pattern_run(280);
    expect_status("spi: STATUS with segment 2 full");
    pattern_check_segment(2, 3'b001, "spi: segment 2");
    reg_check(REG_CHIP_ID, CHIP_ID_VALUE, 32'hFFFFFFFF, "spi: CHIP_ID");
    pattern_finish("spi");
  endtask

  // 1PPS
  task automatic pps_pulse_at(input int sample);
    wait_samples(sample + 1);
    #(10.0);
    pps = 1'b1;
    pps_edge.push_back(core_edges);
    #(1000.0);
    pps = 1'b0;
  endtask

  task automatic run_pps_test();
    logic [31:0] count;
    logic [31:0] last_second;
    logic [31:0] cycle_count;
    logic [31:0] seconds [2];
    logic [31:0] cycles [2];
    longint address_edge;
    longint data_edge;
    longint low;
    longint stamp;
    int events [2] = '{100, 200};
    watchdog_ns = 4.0e6;
    pattern_start(20);
    pps_edge.delete();
    pattern_add_pulse(events[0], 3'b011);
    pattern_add_pulse(events[1], 3'b110);
    pattern_model_until(300);
    fork
      run_until(300);
      begin
        pps_pulse_at(30);
        pps_pulse_at(150);
        pps_pulse_at(260);
      end
    join

    reg_read(REG_PPS_COUNT, count);
    reg_read(REG_LAST_SECOND, last_second);
    reg_read(REG_CYCLE_COUNT, cycle_count);
    address_edge = spi_address_edge;
    data_edge = spi_data_edge;
    for (int segment = 0; segment < 2; segment++) begin
      reg_read(REG_EVENT + 16'(4 * segment), seconds[segment]);
      reg_read(REG_EVENT + 16'(4 * segment + 1), cycles[segment]);
    end
    expect_status("pps: STATUS with two segments full");
    pattern_finish("pps");

    check_equal("pps: PPS_COUNT", count, 32'd3, 32'hFFFFFFFF);
    // The counter is cleared by the edge seen through a two-flop synchronizer, and LAST_SECOND takes
    // the value it had reached: nominally the core edges between the two pps edges less one.
    low = pps_edge[2] - pps_edge[1];
    if (last_second < low - 2 || last_second > low) begin
      report_error($sformatf("pps: LAST_SECOND is %0d, expected %0d within one cycle", last_second, low - 1));
    end
    low = address_edge - pps_edge[2] - 4;
    if (cycle_count < low || cycle_count > data_edge - pps_edge[2]) begin
      report_error($sformatf("pps: CYCLE_COUNT is %0d, expected %0d to %0d for the read", cycle_count, low,
                             data_edge - pps_edge[2]));
    end
    for (int segment = 0; segment < 2; segment++) begin
      check_equal($sformatf("pps: EVENT_SECONDS_%0d", segment), seconds[segment], 32'(segment + 1), 32'hFFFFFFFF);
      // the event's cycle is the one that registers its start at the pin edge
      stamp = pin_edge(events[segment]) - pps_edge[segment] - 4;
      if (cycles[segment] < stamp - 1 || cycles[segment] > stamp + 1) begin
        report_error($sformatf("pps: EVENT_CYCLES_%0d is %0d, expected %0d within one cycle", segment,
                               cycles[segment], stamp));
      end
      $display("pps: EVENT_CYCLES_%0d %0d, nominal %0d", segment, cycles[segment], stamp);
    end
    $display("pps: LAST_SECOND %0d for %0d core edges between the pps edges, CYCLE_COUNT %0d", last_second,
             pps_edge[2] - pps_edge[1], cycle_count);
    pattern_pps_check = 1'b1;
    pattern_check_segment(0, 3'b111, "pps: segment 0");
    pattern_check_segment(1, 3'b001, "pps: segment 1");
    pattern_pps_check = 1'b0;
  endtask

  // JTAG AND MBIST
  localparam int MBIST_CYCLES = 30720;   // March C-, ten operations per address, six backgrounds
  localparam int MBIST_LIMIT = 50000;

  task automatic jtag_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    jtag_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic mbist_scan(input bit request, output logic [25:0] status);
    logic [63:0] captured;
    jtag_dr(26, {63'h0, request}, captured);
    status = captured[25:0];
  endtask

  task automatic check_idcode(input string what);
    logic [63:0] captured;
    jtag_dr(32, 64'h0, captured);
    check_equal(what, captured[31:0], IDCODE_VALUE, 32'hFFFFFFFF);
  endtask

  task automatic check_bypass(input string what);
    logic [63:0] captured;
    jtag_dr(8, 64'hB5, captured);
    check_equal(what, {24'h0, captured[7:0]}, {24'h0, 8'hB5 << 1}, 32'hFF);
  endtask

  // The TAP reset ends on the second rising TCK edge after trst_n rises (as the ADC domain's does on
  // its second edge), so TMS is first taken on the third: it is low there, the first cycle after the
  // reset ends.
  task automatic trst_release();
    trst_n = 1'b1;
    @(posedge tck);
    @(posedge tck);
    #10.0;
    tms = 1'b0;
    @(posedge tck);
    #10.0;
  endtask

  task automatic trst_pulse(input realtime length);
    trst_n = 1'b0;
    tms = 1'b1;
    #(length);
    trst_release();
  endtask

  task automatic mbist_status_check(input logic [25:0] status, input logic [25:0] expected, input string what);
    check_equal(what, {6'h0, status}, {6'h0, expected}, 32'h3FFFFFF);
  endtask

  task automatic run_jtag_test();
    logic [63:0] captured;
    logic [25:0] status;
    realtime request_time;
    realtime idle_capture;
    realtime done_capture;
    int polls;
    bit busy_seen;
    watchdog_ns = 3.0e6;

    // TAP reset by trst_n, IDCODE and every instruction code
    trst_n = 1'b0;
    #300.0;
    jtag_align();
    trst_pulse(200.0);
    tdo_check = 1'b1;
    check_idcode("jtag: IDCODE after trst_n");
    for (int code = 0; code < 16; code++) begin
      jtag_instruction(4'(code));
      if (code == 1) begin
        check_idcode("jtag: IDCODE instruction");
      end else if (code == 8) begin
        mbist_scan(1'b0, status);
        mbist_status_check(status, 26'h0, "jtag: MBIST status before any request");
      end else begin
        check_bypass($sformatf("jtag: BYPASS with code %04b", code));
      end
    end
    jtag_instruction(4'hF);
    jtag_reset_by_tms();
    check_idcode("jtag: IDCODE after five TMS ones");

    // a full segment before MBIST
    pattern_start(5);
    pattern_add_pulse(20, 3'b011);
    pattern_run(40);
    expect_status("jtag: STATUS before MBIST");
    pattern_check_segment(0, 3'b001, "jtag: segment 0 before MBIST");

    // MBIST request; entry clears the trace state, so interrupt falls
    jtag_instruction(4'b1000);
    mbist_scan(1'b1, status);
    mbist_status_check(status, 26'h0, "jtag: MBIST status captured with the request");
    request_time = tap_update_time;
    pattern_mbist_entry();
    idle_capture = request_time;
    done_capture = 0;
    busy_seen = 1'b0;
    polls = 0;
    mbist_scan(1'b1, status);
    idle_capture = tap_capture_time;
    // busy may not have crossed back yet
    mbist_status_check(status | 26'h2, 26'h3, "jtag: MBIST status just after the request");
    busy_seen = status[1];
    reg_check(REG_STATUS, 32'hC0, 32'hFF, "jtag: STATUS in MBIST mode");
    reg_check(trace_address(0, 0, 3), 32'h0, 32'hFFFFFFFF, "jtag: trace window in MBIST mode");
    // Triggers are blocked while the SRAMs are tested. Sample 80 waits in the sample register for
    // the clock and is processed after the exit.
    for (int sample = 41; sample < 80; sample++) begin
      pattern_blocked[sample] = 1'b1;
    end
    pattern_add_pulse(50, 3'b111);
    pattern_add_pulse(60, 3'b011);
    pattern_run(80);
    forever begin
      mbist_scan(1'b1, status);
      polls++;
      if (status[2]) begin
        done_capture = tap_capture_time;
        break;
      end
      mbist_status_check(status, 26'h3, "jtag: MBIST status while running");
      busy_seen |= status[1];
      idle_capture = tap_capture_time;
      if (cycles_between(request_time, tap_capture_time) > 2 * MBIST_LIMIT) begin
        report_error("jtag: MBIST not done after 100,000 core cycles");
        break;
      end
    end
    if (done_capture > 0) begin
      mbist_status_check(status, 26'hD, "jtag: MBIST status when done");
      $display("jtag: MBIST done between %0d and %0d core cycles after the request (%0d polls)",
               cycles_between(request_time, idle_capture), cycles_between(request_time, done_capture), polls);
      if (cycles_between(request_time, done_capture) > MBIST_LIMIT) begin
        report_error($sformatf("jtag: MBIST took more than %0d core cycles", MBIST_LIMIT));
      end
      // polls are about 380 core cycles apart, and the status crosses two synchronizers
      if (cycles_between(request_time, idle_capture) + 500 < MBIST_CYCLES) begin
        report_error($sformatf("jtag: MBIST done within %0d core cycles, shorter than March C- over six backgrounds",
                               cycles_between(request_time, idle_capture) + 500));
      end
    end
    if (!busy_seen) begin
      report_error("jtag: MBIST never showed busy");
    end
    mbist_scan(1'b1, status);
    mbist_status_check(status, 26'hD, "jtag: MBIST status stays done");
    reg_check(REG_STATUS, 32'hC0, 32'hFF, "jtag: STATUS after MBIST done");

    // request back to 0: functional mode and an empty trace buffer
    mbist_scan(1'b0, status);
    mbist_scan(1'b0, status);
    mbist_status_check(status, 26'h0, "jtag: MBIST status after the request is cleared");
    #2000.0;
    pattern_mbist_exit();
    expect_status("jtag: STATUS after MBIST");
    reg_check(trace_address(0, 0, 3), 32'h0, 32'hFFFFFFFF, "jtag: trace window of segment 0 after MBIST");
    pattern_add_pulse(100, 3'b011);
    pattern_run(120);
    expect_status("jtag: STATUS with an event after MBIST");
    pattern_check_segment(0, 3'b111, "jtag: segment 0 after MBIST");

    // trst_n ends a running MBIST
    jtag_instruction(4'b1000);
    mbist_scan(1'b1, status);
    pattern_mbist_entry();
    mbist_scan(1'b1, status);
    mbist_status_check(status, 26'h3, "jtag: second MBIST running");
    reg_check(REG_STATUS, 32'hC0, 32'hFF, "jtag: STATUS in the second MBIST");
    trst_pulse(200.0);
    check_idcode("jtag: IDCODE in the first access after trst_n");
    jtag_instruction(4'b1000);
    polls = 0;
    do begin
      mbist_scan(1'b0, status);
      polls++;
    end while (status[1] && polls < 10);
    mbist_status_check(status, 26'h0, "jtag: MBIST status after trst_n");
    #2000.0;
    pattern_mbist_exit();
    expect_status("jtag: STATUS after MBIST ended by trst_n");
    pattern_add_pulse(140, 3'b101);
    pattern_run(160);
    expect_status("jtag: STATUS with an event after the ended MBIST");
    pattern_check_segment(0, 3'b001, "jtag: segment 0 after the ended MBIST");
    pattern_finish("jtag");
    mbist_in_test_mode();
  endtask

  // TEST MODE DURING MBIST
  // With test_mode high the read registers take the folded SRAM inputs, so every SRAM fails at the
  // first read compared. test_mode rises 1000 core cycles after the last TCK edge of the request
  // scan, in up(r0, w1), where address a is read in cycle 512 + 2a of the run. The run starts up to
  // 20 core cycles after that edge (Update-DR, synchronizer, idle cycles), and the compare follows
  // the read by two, so the first failing address lies up to ten below (1000 - 512) / 2.
  localparam int FOLD_CYCLE = 1000;

  task automatic mbist_in_test_mode();
    logic [25:0] status;
    realtime request_time;
    int polls;
    int highest;
    jtag_instruction(4'b1000);
    mbist_scan(1'b1, status);
    request_time = tap_update_time;
    wait_until(request_time + FOLD_CYCLE * core_period);
    @(posedge core_clk);
    #2.0;
    highest = (cycles_between(request_time, $realtime) - 512) / 2;
    test_mode = 1'b1;
    #(5 * core_period);
    test_mode = 1'b0;
    polls = 0;
    do begin
      mbist_scan(1'b1, status);
      polls++;
    end while (!status[2] && polls < 200);
    $display("jtag: MBIST with test_mode high: status %07h, first failing SRAM %0d at address %0d (at most %0d)",
             status, status[16:13], status[25:17], highest);
    // request, not busy, done, no pass, nine fail flags, first failing SRAM 0
    check_equal("jtag: MBIST with test_mode high fails on every SRAM", {6'h0, status},
                {6'h0, 9'h0, 4'h0, 9'h1FF, 4'b0101}, 32'h1FFFF);
    if (status[25:17] > highest || status[25:17] + 10 < highest) begin
      report_error($sformatf("jtag: MBIST with test_mode high reports first failing address %0d, expected %0d to %0d",
                             status[25:17], highest - 10, highest));
    end
    mbist_scan(1'b0, status);
    mbist_scan(1'b0, status);
    mbist_status_check(status, 26'h0, "jtag: MBIST status after the failed test is cleared");
  endtask

  // RESETS
  localparam int MODE_SPI_IN_FLIGHT = 1;  // a write frame runs across the release and must be ignored
  localparam int MODE_TRST = 2;           // trst_n with rst_n, the TAP in Shift-DR
  localparam int MODE_JTAG_IN_FLIGHT = 4; // an IDCODE scan runs across rst_n and must not notice it

  // Moves a time off the core clock's rising edges, so that no reset edge meets a clock edge.
  function automatic realtime off_core_edges(input realtime moment);
    real first;
    real fraction;
    first = 1.003 + core_period / 2.0;
    fraction = (moment - first) / core_period;
    fraction = (fraction - $floor(fraction)) * core_period;
    if (fraction < 0.2) begin
      return moment + 0.3;
    end
    if (core_period - fraction < 0.2) begin
      return moment + 0.5;
    end
    return moment;
  endfunction

  bit jtag_flight_done;

  task automatic jtag_flight();
    check_idcode("resets: IDCODE scanned across an rst_n pulse");
    jtag_flight_done = 1'b1;
  endtask

  bit spi_flight_done;

  task automatic spi_flight();
    spi_data = '{32'h5, 32'h6};
    spi_frame(SPI_WRITE, REG_THRESHOLD, 2, -1);
    spi_flight_done = 1'b1;
  endtask

  // One reset in mid-traffic, released at the given phase after a rising ADC edge, then a session
  // whose first sample, sample count and event are read back from the trace buffer.
  task automatic reset_iteration(input int index, input real phase, input realtime length, input int mode,
                                 input int pmts);
    string what;
    realtime moment;
    realtime trst_end;
    longint adc_edge_count;
    logic [63:0] captured;
    logic unused;
    what = $sformatf("resets %0d (phase %0.1f ns, %0.0f ns, mode %0d)", index, phase, length, mode);
    $display("%s", what);

    // traffic: random vectors, a previous event possibly full, JTAG and SPI in their states
    session_clear();
    adc_hold = 1'b0;
    wait_core_cycles(30);
    if (index == 0) begin
      // the TAP state is unknown after the random start, so it is left as it is
      tms = 1'b1;
    end else if ((mode & MODE_TRST) != 0) begin
      jtag_instruction(4'hF);
      jtag_step(1'b1, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b0, unused);
      jtag_step(1'b0, 1'b1, unused);
      jtag_step(1'b0, 1'b0, unused);
    end else if ((mode & MODE_JTAG_IN_FLIGHT) != 0) begin
      jtag_instruction(4'h1);
      jtag_flight_done = 1'b0;
      fork
        jtag_flight();
      join_none
    end else begin
      jtag_instruction(4'hF);
    end
    if ((mode & MODE_SPI_IN_FLIGHT) != 0) begin
      spi_flight_done = 1'b0;
      fork
        spi_flight();
      join_none
      #3000.0;
    end else if ((mode & MODE_JTAG_IN_FLIGHT) != 0) begin
      #1200.0;
    end

    // reset at the phase
    pattern_session_begin(8, 0);
    pattern_model_until(7);
    @(posedge adc_clk);
    adc_edge_count = core_edges;
    moment = off_core_edges($realtime + phase);
    wait_until(moment);
    rst_n = 1'b0;
    $display("%s: rst_n falls %0d core edges after the ADC edge", what, core_edges - adc_edge_count);
    if ((mode & MODE_TRST) != 0) begin
      trst_n = 1'b0;
      tms = 1'b1;
      trst_end = $realtime + (length > 200.0 ? length : 200.0);
    end
    #(core_period);
    if ({trigger_threshold, trigger_shape, interrupt} !== 3'b000) begin
      report_error($sformatf("%s: outputs %b%b%b one core cycle into rst_n, expected 000", what, trigger_threshold,
                             trigger_shape, interrupt));
    end
    moment = off_core_edges($realtime + length - core_period);
    wait_until(moment);
    session_on = 1'b1;
    hold_after_sample = 7;
    rst_n = 1'b1;
    reset_release_edge = core_edges;
    $display("%s: rst_n rises %0.2f ns after an ADC edge", what, $realtime - adc_edge_time);
    pin_check_start();
    irq_watch_start();

    fork
      begin
        if ((mode & MODE_SPI_IN_FLIGHT) != 0) begin
          wait (spi_flight_done);
          reg_check(REG_THRESHOLD, 32'd262143, 32'hFFFFFFFF,
                    $sformatf("%s: THRESHOLD_1 after a frame that ran across the release", what));
          reg_check(REG_CONTROL, 32'h0, 32'hFFFFFFFF, $sformatf("%s: CONTROL", what));
          reg_write(REG_CONTROL, 32'h1);
        end else begin
          // first core cycle after the core leaves reset
          @(posedge core_clk);
          @(posedge core_clk);
          #1.0;
          reg_write(REG_CONTROL, 32'h1);
        end
        pattern_write_thresholds();
      end
      begin
        if ((mode & MODE_TRST) != 0) begin
          wait_until(trst_end);
          trst_release();
          check_idcode($sformatf("%s: IDCODE in the first access after trst_n", what));
        end else if ((mode & MODE_JTAG_IN_FLIGHT) != 0) begin
          wait (jtag_flight_done);
        end else begin
          check_bypass($sformatf("%s: BYPASS kept through rst_n", what));
        end
      end
    join
    if (!adc_held) begin
      report_error($sformatf("%s: configuration outlasted the first samples", what));
    end

    pattern_add_pulse(12, 3'b011);
    pattern_run(20);
    expect_status($sformatf("%s: STATUS", what));
    pattern_check_segment(0, pmts, what);
    pattern_finish(what);
  endtask

  // Power-up: rst_n low from the start, trst_n high, random inputs on every interface, so the TAP and
  // every flop without a reset begin in an unknown state.
  task automatic random_start();
    logic unused;
    logic [31:0] frame_data [6];
    int frame_address [3];
    int frame_cut [3];
    logic [1:0] jtag_bits [120];
    int pps_wait [6];
    spi_quiet_check = 1'b0;
    tdo_check = 1'b0;
    session_clear();
    adc_hold = 1'b0;
    // drawn before the fork, so the order of the branches does not matter
    foreach (frame_data[index]) frame_data[index] = random_word();
    foreach (frame_address[index]) frame_address[index] = random_range(0, 'h22);
    foreach (frame_cut[index]) frame_cut[index] = random_range(20, 88);
    foreach (jtag_bits[index]) jtag_bits[index] = 2'(random_word());
    foreach (pps_wait[index]) pps_wait[index] = random_range(300, 2000);
    fork
      begin
        for (int frame = 0; frame < 3; frame++) begin
          spi_data = '{frame_data[2 * frame], frame_data[2 * frame + 1]};
          spi_frame(SPI_WRITE, 16'(frame_address[frame]), 2, frame_cut[frame]);
        end
      end
      begin
        foreach (jtag_bits[step]) begin
          jtag_step(jtag_bits[step][1], jtag_bits[step][0], unused);
        end
      end
      begin
        foreach (pps_wait[toggle]) begin
          #(pps_wait[toggle] * 1.0);
          pps = ~pps;
        end
        pps = 1'b0;
      end
    join
  endtask

  // trst_n alone while the core records events: nothing of the core may notice.
  task automatic trst_in_traffic();
    logic unused;
    pattern_start(10);
    pattern_add_pulse(20, 3'b011);
    pattern_add_pulse(60, 3'b110);
    pattern_model_until(90);
    fork
      run_until(90);
      begin
        wait_samples(35);
        jtag_instruction(4'hF);
        jtag_step(1'b1, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b0, 1'b1, unused);
        trst_pulse(200.0);
        check_idcode("resets: IDCODE in the first access after trst_n alone");
      end
    join
    expect_status("resets: STATUS after trst_n alone");
    pattern_check_segment(0, 3'b001, "resets: segment 0 around trst_n alone");
    pattern_check_segment(1, 3'b001, "resets: segment 1 around trst_n alone");
    pattern_finish("resets: trst_n alone");
  endtask

  // With test_mode high rst_n reaches the reset pins directly.
  task automatic test_mode_reset();
    reset_and_hold(200.0);
    reg_write(REG_CONTROL, 32'h1F);
    reg_write(REG_THRESHOLD, 32'h1234);
    reg_check(REG_CONTROL, 32'h1F, 32'hFFFFFFFF, "resets: CONTROL before the test-mode reset");
    test_mode = 1'b1;
    #100.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #100.0;
    test_mode = 1'b0;
    wait_core_cycles(10);
    reg_check(REG_CONTROL, 32'h0, 32'hFFFFFFFF, "resets: CONTROL after a reset in test mode");
    reg_check(REG_THRESHOLD, 32'd262143, 32'hFFFFFFFF, "resets: THRESHOLD_1 after a reset in test mode");
  endtask

  // CYCLE_COUNT read a fixed time after rst_n rises, at the same core clock phase each time. The
  // frame is started after test_mode has fallen, so only the release differs between the two.
  task automatic release_count(input bit bypass, output logic [31:0] count);
    longint release_edge;
    test_mode = bypass;
    #100.0;
    rst_n = 1'b0;
    #200.0;
    @(posedge core_clk);
    #2.0;
    rst_n = 1'b1;
    release_edge = core_edges;
    #50.0;
    test_mode = 1'b0;
    #100.0;
    reg_read(REG_CYCLE_COUNT, count);
    if (count + 6 < spi_address_edge - release_edge || count > spi_data_edge - release_edge) begin
      report_error($sformatf("resets: CYCLE_COUNT %0d, expected %0d to %0d core cycles after the release", count,
                             spi_address_edge - release_edge - 6, spi_data_edge - release_edge));
    end
  endtask

  // The core leaves reset on the second core edge after rst_n rises, and at once in test mode.
  task automatic release_timing();
    logic [31:0] bypassed;
    logic [31:0] synchronized;
    release_count(1'b1, bypassed);
    release_count(1'b0, synchronized);
    $display("resets: CYCLE_COUNT %0d after a release in test mode, %0d after a synchronized release", bypassed,
             synchronized);
    if (int'(bypassed) - int'(synchronized) != 2) begin
      report_error($sformatf("resets: the synchronized release counts %0d core cycles fewer than the bypassed one, expected 2",
                             int'(bypassed) - int'(synchronized)));
    end
  endtask

  task automatic run_reset_test();
    real phase;
    realtime length;
    int mode;
    int modes [8] = '{0, MODE_SPI_IN_FLIGHT, MODE_JTAG_IN_FLIGHT, MODE_TRST, 0, MODE_SPI_IN_FLIGHT | MODE_TRST,
                      MODE_JTAG_IN_FLIGHT, MODE_TRST};
    watchdog_ns = 4.0e6;
    random_start();
    // the first reset takes the TAP too, since its state is unknown
    for (int index = 0; index < 8; index++) begin
      if (seed == 1) begin
        phase = 0.9 + 3.0 * index;
        length = 100.0;
        mode = modes[index];
      end else begin
        phase = random_range(500, 24500) / 1000.0;
        length = random_range(100, 400) * 1.0;
        mode = random_range(0, 7);
        if ((mode & MODE_TRST) != 0 && (mode & MODE_JTAG_IN_FLIGHT) != 0) begin
          mode &= ~MODE_JTAG_IN_FLIGHT;
        end
      end
      if (index == 0) begin
        mode = mode | MODE_TRST;
        mode &= ~MODE_JTAG_IN_FLIGHT;
      end
      reset_iteration(index, phase, length, mode, index % 4 == 0 ? 3'b111 : 3'b001);
      if (index == 0) begin
        spi_quiet_check = 1'b1;
        tdo_check = 1'b1;
      end
    end
    trst_in_traffic();
    test_mode_reset();
    release_timing();
  endtask
