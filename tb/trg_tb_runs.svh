  // CASE RUNS
  localparam int CASE_REPEATS = 60;      // last line repeated before the ADC clock stops
  localparam int WRITE_SPAN = 400;       // a write of writes.txt may land in samples N + 1 .. N + 400
  localparam real CYCLES_PER_VECTOR_LIMIT = 2.94;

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
                            (trace_word_address[members[position - 1]] + 1) % TRACE_WORDS)) begin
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
    if (figure > CYCLES_PER_VECTOR_LIMIT) begin
      report_error($sformatf("%s: %0.4f core cycles per vector, over the %0.2f of the line rate", what, figure,
                             CYCLES_PER_VECTOR_LIMIT));
    end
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
    if (name == "baseline") begin
      freeze_across_reset();
    end
  endtask

  // FREEZE ACROSS A RESET
  // The first PMT is pulsed past a written FREEZE_LIMIT of 40, and rst_n falls while it is still over
  // threshold, 60 samples into the pulse. After the release the pulse is on again from sample 2, the
  // first whose x can be over, and FREEZE_LIMIT is back at 256. The baseline must then stay frozen for
  // samples 2 to 257, counted from the reset and not from the pulse before it, and follow from 258.
  // One PMT alone never triggers, so the pins stay low.
  localparam int FREEZE_WRITTEN = 40;
  localparam int FREEZE_PULSE = 10;
  localparam int FREEZE_RESET_VALUE = 256;

  task automatic baseline_compare(input int last_sample, input int freeze_limit, input string what);
    logic [23:0] expected [6];
    pattern_baselines(last_sample, freeze_limit, expected);
    spi_frame(SPI_READ, REG_BASELINE, 6, -1);
    for (int channel = 0; channel < 6; channel++) begin
      check_equal($sformatf("%s: BASELINE_%0d_%0d after sample %0d", what, channel / 2, channel % 2, last_sample),
                  spi_data[channel], {8'h0, expected[channel]}, 32'hFFFFFFFF);
    end
  endtask

  task automatic freeze_across_reset();
    int last;
    watchdog_ns = $realtime + 5.0e5;

    // pulse past the written limit
    pattern_start(0);
    reg_write(REG_FREEZE_LIMIT, 32'(FREEZE_WRITTEN));
    for (int sample = FREEZE_PULSE; sample < PATTERN_SAMPLES; sample++) begin
      pattern_add_pulse(sample, 3'b001);
    end
    // the hold leaves the last sample waiting in the sample register
    last = FREEZE_PULSE + FREEZE_WRITTEN + 20;
    pattern_run(last);
    baseline_compare(last - 1, FREEZE_WRITTEN, "baseline: pulse past a written FREEZE_LIMIT");
    pattern_finish("baseline: pulse before the reset");

    // reset in mid-pulse, pulse again from sample 2
    pattern_start(0);
    for (int sample = 2; sample < PATTERN_SAMPLES; sample++) begin
      pattern_add_pulse(sample, 3'b001);
    end
    pattern_run(FREEZE_RESET_VALUE + 2);
    baseline_compare(FREEZE_RESET_VALUE + 1, FREEZE_RESET_VALUE, "baseline: last frozen sample after the reset");
    pattern_run(FREEZE_RESET_VALUE + 3);
    baseline_compare(FREEZE_RESET_VALUE + 2, FREEZE_RESET_VALUE, "baseline: first sample followed after the reset");
    pattern_finish("baseline: pulse after the reset");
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
      'h05: begin kind = KIND_WRITABLE; mask = 32'(TRACE_WORDS - 1); end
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
      'h32, 'h36, 'h3A: begin kind = KIND_READ_ONLY; mask = 32'((1 << (ADDRESS_BITS + COUNT_BITS + 3)) - 1); end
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
    watchdog_ns = $realtime + 6.0e6;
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
    reg_check(trace_address(2, 2, TRACE_WORDS - 1), 32'h0, 32'hFFFFFFFF, "spi: trace window of an empty segment");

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
    long_segments();
  endtask

  // LONG SEGMENTS
  // POST_DELAY at its largest, TRACE_WORDS - 1, and every trigger more than TRACE_WORDS samples after its segment
  // became the write target, so each record must count TRACE_WORDS words. A count only as wide as the address would
  // read 0 there. Three events fill the three segments in turn, with a release before the third, and each SRAM's last
  // word, the words on both sides of the write address's wrap and the oldest and newest words are read.
  task automatic long_segment_check(input int segment);
    string what;
    int end_address;
    what = $sformatf("spi: long segment %0d", segment);
    if (pattern_record_words[segment] != TRACE_WORDS) begin
      report_error($sformatf("%s: the bench's own model counts %0d words, the run needs %0d", what,
                             pattern_record_words[segment], TRACE_WORDS));
      return;
    end
    pattern_check_segment(segment, 3'b000, what);
    for (int pmt = 0; pmt < 3; pmt++) begin
      pattern_check_words(pmt, segment, TRACE_WORDS - 1, 1, $sformatf("%s, last word", what));
    end
    pattern_check_words(segment, segment, TRACE_WORDS - 4, 8, $sformatf("%s, wrap of the write address", what));
    end_address = (pattern_record_end[segment] - pattern_address_base) % TRACE_WORDS;
    pattern_check_words((segment + 1) % 3, segment, (end_address + TRACE_WORDS - 1) % TRACE_WORDS, 3,
                        $sformatf("%s, newest and oldest", what));
  endtask

  task automatic long_segments();
    int first_trigger;
    int second_trigger;
    int third_trigger;
    first_trigger = TRACE_WORDS + 100;
    second_trigger = first_trigger + TRACE_WORDS + 20;
    third_trigger = second_trigger + TRACE_WORDS + 40;
    pattern_start(TRACE_WORDS - 1);
    reg_check(REG_POST_DELAY, 32'(TRACE_WORDS - 1), 32'hFFFFFFFF, "spi: POST_DELAY at its largest");
    pattern_add_pulse(first_trigger, 3'b011);
    pattern_add_pulse(second_trigger, 3'b110);
    pattern_run(second_trigger + TRACE_WORDS + 10);
    expect_status("spi: STATUS with two long segments full");
    long_segment_check(0);
    long_segment_check(1);

    pattern_release(3'b001);
    reg_check(trace_address(1, 0, TRACE_WORDS - 1), 32'h0, 32'hFFFFFFFF, "spi: last word of a released segment");
    pattern_add_pulse(third_trigger, 3'b101);
    pattern_run(third_trigger + TRACE_WORDS + 10);
    expect_status("spi: STATUS with the third long segment full");
    long_segment_check(2);
    pattern_finish("spi: long segments");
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
    watchdog_ns = $realtime + 4.0e6;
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
  localparam int MBIST_CYCLES = BACKGROUNDS * 10 * TRACE_WORDS;   // March C-, ten operations per address
  localparam int MBIST_LIMIT = 50000;
  localparam int STATUS_EDGES = 13;      // rising TCK edges for a change of the status to reach the register

  // Rising TCK edges from the falling edge in Update-DR up to a capture, the capture's own edge included.
  function automatic int edges_after_update(input realtime update, input realtime capture);
    return int'($floor((capture - update) / 100.0)) + 1;
  endfunction

  // Waits the given cycles in Run-Test/Idle after the last Update-DR, then captures the MBIST register and scans the
  // new request in. The capture must come later than a change of the status may take.
  task automatic status_after_update(input int idle, input bit request, input logic [31:0] expected,
                                     input string what, output int edges);
    logic [MBIST_BITS-1:0] status;
    realtime update;
    update = tap_update_time;
    jtag_idle(idle);
    mbist_scan(request, status);
    edges = edges_after_update(update, tap_capture_time);
    if (edges <= STATUS_EDGES) begin
      report_error($sformatf("%s: the capture came %0d TCK edges after the Update-DR, within the %0d a change may take",
                             what, edges, STATUS_EDGES));
    end
    mbist_status_check(status, expected, $sformatf("%s (captured %0d TCK edges after the Update-DR)", what, edges));
  endtask

  task automatic mbist_clear_check(input int idle, input string what);
    logic [MBIST_BITS-1:0] status;
    int edges;
    mbist_scan(1'b0, status);
    status_after_update(idle, 1'b0, 32'h0, what, edges);
    $display("%s: 0 captured %0d rising TCK edges after the Update-DR that cleared the request", what, edges);
  endtask

  task automatic jtag_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    jtag_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic mbist_scan(input bit request, output logic [MBIST_BITS-1:0] status);
    logic [63:0] captured;
    jtag_dr(MBIST_BITS, {63'h0, request}, captured);
    status = captured[MBIST_BITS-1:0];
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

  // REGISTER LENGTHS
  // 48 random bits followed by zeros are shifted through the register and come out delayed by its length. The zeros
  // left in it request no memory test, and under EXTEST they set the output pins to 0.
  localparam int PROBE_BITS = 48;
  localparam int PROBE_SCAN = 112;

  task automatic register_probe(output int length, output logic [JTAG_MAX_BITS-1:0] captured);
    logic [JTAG_MAX_BITS-1:0] pattern;
    pattern = '0;
    pattern[PROBE_BITS-1:0] = {16'(random_word()), random_word()};
    jtag_scan_wide(1'b0, PROBE_SCAN, pattern, captured);
    length = -1;
    for (int offset = 1; offset <= PROBE_SCAN - PROBE_BITS; offset++) begin
      if (captured[offset +: PROBE_BITS] === pattern[PROBE_BITS-1:0]) begin
        length = offset;
        break;
      end
    end
  endtask

  function automatic int register_length_of(input logic [3:0] code);
    case (code)
      4'b0000, 4'b0010: return 47;
      4'b0001: return 32;
      4'b1000: return MBIST_BITS;
      default: return 1;
    endcase
  endfunction

  task automatic register_check(input logic [3:0] code);
    int length;
    logic [JTAG_MAX_BITS-1:0] captured;
    register_probe(length, captured);
    if (length != register_length_of(code)) begin
      report_error($sformatf("jtag: code %04b selects a register of %0d bits, expected %0d", code, length,
                             register_length_of(code)));
    end
    case (code)
      4'b0000, 4'b0010: ;
      4'b0001: check_equal("jtag: IDCODE instruction", captured[31:0], IDCODE_VALUE, 32'hFFFFFFFF);
      4'b1000: mbist_status_check(captured[MBIST_BITS-1:0], 32'h0, "jtag: MBIST status before any request");
      default: check_equal($sformatf("jtag: BYPASS captures 0 with code %04b", code), {31'h0, captured[0]}, 32'h0,
                           32'h1);
    endcase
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

  task automatic mbist_status_check(input logic [MBIST_BITS-1:0] status, input logic [31:0] expected,
                                   input string what);
    check_equal(what, 32'(status), expected, 32'((64'd1 << MBIST_BITS) - 1));
  endtask

  task automatic run_jtag_test();
    logic [63:0] captured;
    logic [MBIST_BITS-1:0] status;
    realtime request_time;
    realtime idle_capture;
    realtime done_capture;
    int polls;
    int edges;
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
      register_check(4'(code));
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
    mbist_status_check(status, 32'h0, "jtag: MBIST status captured with the request");
    request_time = tap_update_time;
    pattern_mbist_entry(tap_update_edges);
    idle_capture = request_time;
    done_capture = 0;
    busy_seen = 1'b0;
    polls = 0;
    mbist_scan(1'b1, status);
    idle_capture = tap_capture_time;
    // busy may not have crossed back yet
    mbist_status_check(status | 32'h2, 32'h3, "jtag: MBIST status just after the request");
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
      mbist_status_check(status, 32'h3, "jtag: MBIST status while running");
      busy_seen |= status[1];
      idle_capture = tap_capture_time;
      if (cycles_between(request_time, tap_capture_time) > 2 * MBIST_LIMIT) begin
        report_error("jtag: MBIST not done after 100,000 core cycles");
        break;
      end
    end
    if (done_capture > 0) begin
      mbist_status_check(status, 32'hD, "jtag: MBIST status when done");
      $display("jtag: MBIST done between %0d and %0d core cycles after the request (%0d polls)",
               cycles_between(request_time, idle_capture), cycles_between(request_time, done_capture), polls);
      if (cycles_between(request_time, done_capture) > MBIST_LIMIT) begin
        report_error($sformatf("jtag: MBIST took more than %0d core cycles", MBIST_LIMIT));
      end
      // polls are about 380 core cycles apart, and the status crosses two synchronizers
      if (cycles_between(request_time, idle_capture) + 500 < MBIST_CYCLES) begin
        report_error($sformatf("jtag: MBIST done within %0d core cycles, shorter than March C- over %0d backgrounds",
                               cycles_between(request_time, idle_capture) + 500, BACKGROUNDS));
      end
    end
    if (!busy_seen) begin
      report_error("jtag: MBIST never showed busy");
    end
    mbist_scan(1'b1, status);
    mbist_status_check(status, 32'hD, "jtag: MBIST status stays done");
    reg_check(REG_STATUS, 32'hC0, 32'hFF, "jtag: STATUS after MBIST done");

    // request back to 0: functional mode and an empty trace buffer
    mbist_clear_check(14, "jtag: MBIST status after the request is cleared");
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
    pattern_mbist_entry(tap_update_edges);
    status_after_update(14, 1'b1, 32'h3, "jtag: second MBIST running", edges);
    reg_check(REG_STATUS, 32'hC0, 32'hFF, "jtag: STATUS in the second MBIST");
    trst_pulse(200.0);
    check_idcode("jtag: IDCODE in the first access after trst_n");
    jtag_instruction(4'b1000);
    polls = 0;
    do begin
      mbist_scan(1'b0, status);
      polls++;
    end while (status[1] && polls < 10);
    mbist_status_check(status, 32'h0, "jtag: MBIST status after trst_n");
    #2000.0;
    pattern_mbist_exit();
    expect_status("jtag: STATUS after MBIST ended by trst_n");
    pattern_add_pulse(140, 3'b101);
    pattern_run(160);
    expect_status("jtag: STATUS with an event after the ended MBIST");
    pattern_check_segment(0, 3'b001, "jtag: segment 0 after the ended MBIST");
    pattern_finish("jtag");
    mbist_in_test_mode();
    status_latency();
  endtask

  // TEST MODE DURING MBIST
  // With test_mode high the read registers take the folded SRAM inputs, so every SRAM fails at the
  // first read compared. test_mode rises TRACE_WORDS + 488 core cycles after the last TCK edge of the
  // request scan, in up(r0, w1), where address a is read in cycle TRACE_WORDS + 2a of the run. The run
  // starts up to 20 core cycles after that edge (Update-DR, synchronizer, idle cycles), and the compare
  // follows the read by two, so the first failing address lies up to ten below 488 / 2.
  localparam int FOLD_CYCLE = TRACE_WORDS + 488;

  task automatic mbist_in_test_mode();
    logic [MBIST_BITS-1:0] status;
    realtime request_time;
    int polls;
    int highest;
    jtag_instruction(4'b1000);
    mbist_scan(1'b1, status);
    request_time = tap_update_time;
    wait_until(request_time + FOLD_CYCLE * core_period);
    @(posedge core_clk);
    #2.0;
    highest = (cycles_between(request_time, $realtime) - TRACE_WORDS) / 2;
    test_mode = 1'b1;
    #(5 * core_period);
    test_mode = 1'b0;
    polls = 0;
    do begin
      mbist_scan(1'b1, status);
      polls++;
    end while (!status[2] && polls < 200);
    $display("jtag: MBIST with test_mode high: status %07h, first failing SRAM %0d at address %0d (at most %0d)",
             status, status[16:13], status[MBIST_BITS-1:17], highest);
    // request, not busy, done, no pass, nine fail flags, first failing SRAM 0
    check_equal("jtag: MBIST with test_mode high fails on every SRAM", 32'(status), {15'h0, 4'h0, 9'h1FF, 4'b0101},
                32'h1FFFF);
    if (status[MBIST_BITS-1:17] > highest || status[MBIST_BITS-1:17] + 10 < highest) begin
      report_error($sformatf("jtag: MBIST with test_mode high reports first failing address %0d, expected %0d to %0d",
                             status[MBIST_BITS-1:17], highest - 10, highest));
    end
    mbist_clear_check(14, "jtag: MBIST status after the failed test is cleared");
  endtask

  // STATUS LATENCY
  // The busy that a request raises and its clearing are each captured on the 14th TCK edge after their Update-DR,
  // the first edge by which the status must have arrived. The handshake that carries the status takes several TCK
  // periods for a round, so each trial starts one TCK period later than the last to meet it in another phase.
  localparam int LATENCY_TRIALS = 12;

  task automatic status_latency();
    logic [MBIST_BITS-1:0] status;
    int edges;
    for (int trial = 0; trial < LATENCY_TRIALS; trial++) begin
      jtag_idle(trial);
      mbist_scan(1'b1, status);
      status_after_update(10, 1'b0, 32'h3, $sformatf("jtag: busy after a request (trial %0d)", trial), edges);
      status_after_update(10, 1'b0, 32'h0, $sformatf("jtag: status after the request is cleared (trial %0d)", trial),
                          edges);
    end
    $display("jtag: busy and its clearing captured %0d rising TCK edges after their Update-DR in %0d trials", edges,
             LATENCY_TRIALS);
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
      // TAP still held by trst_n after the probe walk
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

  // Power-up: both resets low from the start and random inputs on every interface, so every flop without a
  // reset begins in an unknown state. trst_n is low, as the board's pull-down holds it until a probe drives it
  // (Peel-TRG hand-off notes, JTAG), so the TAP must ignore TMS and TDI and keep tdo released. Before release
  // 1.5 this run left trst_n high to start the TAP in an unknown state, but a TAP that never saw trst_n can now
  // power up in EXTEST with random update stages on the output pins, which the board rule excludes. A probe's
  // random walk after the frames brings the TAP to an arbitrary state instead, before trst_n falls again.
  task automatic random_start();
    logic unused;
    logic [31:0] frame_data [6];
    int frame_address [3];
    int frame_cut [3];
    logic [1:0] jtag_bits [120];
    int pps_wait [6];
    spi_quiet_check = 1'b0;
    tdo_check = 1'b1;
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

    // probe walk, then trst_n wherever it ends
    // No SPI frame runs meanwhile, because the walk may load EXTEST, and spi_miso then shows its update stage.
    jtag_align();
    trst_n = 1'b1;
    foreach (jtag_bits[step]) begin
      jtag_step(jtag_bits[step][1], jtag_bits[step][0], unused);
    end
    $display("resets: probe walk ends in %s", tap_state.name());
    trst_n = 1'b0;
    tms = 1'b1;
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
    // the first reset releases trst_n too, still low after the probe walk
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
      end
    end
    trst_in_traffic();
    test_mode_reset();
    release_timing();
  endtask

  // SPI FRAME ACROSS THE RELEASE
  // E0 is the last rising core edge before rst_n rises, and the core leaves reset at E2, two edges later. A chip
  // select that falls before E2 must keep its frame out until it rises, and one that falls after E2 starts a frame.
  // Each fall lies a quarter cycle from the nearest core edge, so no fall meets an edge.
  localparam int      RELEASE_POSITIONS = 24;      // half cycles from E2 - 6 to E2 + 6
  localparam real     RELEASE_PHASE = 0.4;         // rst_n rises this far into a core cycle
  localparam realtime RELEASE_RESET_NS = 150.0;

  bit      core_edge_log = 1'b0;
  realtime core_edge_time [$];
  bit      core_edge_rising [$];

  always @(core_clk) begin
    if (core_edge_log) begin
      core_edge_time.push_back($realtime);
      core_edge_rising.push_back(core_clk === 1'b1);
    end
  end

  task automatic release_position(input int position, inout int mismatches);
    real planned;
    real measured;
    int cycles;
    realtime anchor;
    realtime drop;
    realtime rise;
    realtime fall;
    realtime edges [3];
    realtime nearest;
    realtime distance;
    int found;
    logic [31:0] control;
    logic [31:0] expected;
    string what;
    string outcome;
    planned = (position - RELEASE_POSITIONS / 2) / 2.0 + 0.25;

    // plan from a rising edge
    @(posedge core_clk);
    anchor = $realtime;
    cycles = int'($ceil(RELEASE_RESET_NS / core_period)) + 1;
    rise = anchor + (cycles + RELEASE_PHASE) * core_period;
    drop = rise - RELEASE_RESET_NS;
    fall = anchor + (cycles + 2 + planned) * core_period;
    core_edge_time.delete();
    core_edge_rising.delete();
    core_edge_log = 1'b1;

    fork
      begin
        wait_until(drop);
        rst_n = 1'b0;
        wait_until(rise);
        rst_n = 1'b1;
      end
      begin
        wait_until(fall);
        spi_cs_n = 1'b0;
      end
    join
    wait_until(fall + 100.0);
    reg_write(REG_CONTROL, 32'h5);
    core_edge_log = 1'b0;
    reg_read(REG_CONTROL, control);

    // E0 to E2 as simulated
    found = 0;
    nearest = core_period;
    foreach (core_edge_time[index]) begin
      if (core_edge_rising[index] && core_edge_time[index] < rise) begin
        edges[0] = core_edge_time[index];
        found = 1;
      end else if (core_edge_rising[index] && found > 0 && found < 3) begin
        edges[found] = core_edge_time[index];
        found++;
      end
      distance = core_edge_time[index] > fall ? core_edge_time[index] - fall : fall - core_edge_time[index];
      if (distance < nearest) begin
        nearest = distance;
      end
    end
    what = $sformatf("spi_reset: position %0d", position);
    if (found < 3) begin
      $display("%s: E0 to E2 not seen around the release", what);
      mismatches++;
      return;
    end
    measured = (fall - edges[2]) / core_period;
    expected = fall < edges[2] ? 32'h0 : 32'h5;
    outcome = control == 32'h5 ? "taken" : control == 32'h0 ? "ignored" : "neither";
    if (control !== expected) begin
      outcome = {outcome, ", MISMATCH"};
      mismatches++;
    end
    $display("spi_reset: %2d  fall at E2 %6.2f cycles, %7.2f ns from the rise of rst_n (E0 %5.2f, E1 %5.2f, E2 %5.2f ns): CONTROL %0h, expected %0h, frame %s",
             position, measured, fall - rise, edges[0] - rise, edges[1] - rise, edges[2] - rise, control, expected,
             outcome);
    if (measured - planned > 0.01 || planned - measured > 0.01) begin
      $display("%s: the fall lies %0.2f cycles from E2, planned %0.2f", what, measured, planned);
      mismatches++;
    end
    if (nearest < 0.2 * core_period) begin
      $display("%s: the fall lies %0.3f ns from a core edge", what, nearest);
      mismatches++;
    end
  endtask

  task automatic run_spi_reset_test();
    int mismatches;
    watchdog_ns = $realtime + 1.5e4 * RELEASE_POSITIONS + 1.0e4;

    // first release, so that every position has its own reset of the same length
    wait_core_cycles(20);
    @(posedge core_clk);
    #(RELEASE_PHASE * core_period);
    rst_n = 1'b1;
    wait_core_cycles(4);
    spi_quiet_check = 1'b1;

    mismatches = 0;
    for (int position = 0; position < RELEASE_POSITIONS; position++) begin
      release_position(position, mismatches);
    end
    if (mismatches > 0) begin
      report_error($sformatf("spi_reset: %0d mismatches over %0d positions", mismatches, RELEASE_POSITIONS));
    end else begin
      $display("spi_reset: all %0d positions as expected", RELEASE_POSITIONS);
    end
  endtask

  // MBIST STATUS ACROSS RST_N
  // rst_n alone leaves the TAP, its instruction and the request as they are, so the core runs the test again when it
  // leaves reset. TMS and TDI change 15 ns after the falling TCK edge in this run, away from the rst_n edges that
  // follow the rising ones, and TDO is taken on the rising edge.
  localparam realtime MBIST_RESET_NS = 150.0;
  localparam int      MBIST_RESET_POSITIONS = 4;
  localparam int      MBIST_RESET_AFTER_R1 [MBIST_RESET_POSITIONS] = '{10, 60, 110, 160};  // ns: R1 + 10, R1 + 60, R2 + 10, R2 + 60

  realtime mbist_reset_rise;
  int      mbist_reset_misses = 0;

  // The sweep goes on after a miss, so that the log shows every position, and the run fails at its end.
  function automatic void mbist_reset_miss(input string message);
    $display("%s, MISMATCH", message);
    mbist_reset_misses++;
  endfunction

  task automatic falling_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    #15.0;
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // From Run-Test/Idle back to it, LSB first. With reset_after at 0 or more, rst_n falls that long after R1, the
  // edge into Select-DR-Scan or Select-IR-Scan, and stays low for MBIST_RESET_NS.
  task automatic falling_scan(input bit instruction, input int length, input logic [63:0] data_in,
                              input real reset_after, output logic [63:0] data_out, output realtime capture_time);
    logic bit_out;
    realtime drop;
    data_out = '0;
    falling_step(1'b1, 1'b0, bit_out);
    if (reset_after >= 0.0) begin
      drop = off_core_edges($realtime + reset_after);
      fork
        begin
          wait_until(drop);
          rst_n = 1'b0;
          wait_until(off_core_edges(drop + MBIST_RESET_NS));
          rst_n = 1'b1;
          mbist_reset_rise = $realtime;
        end
      join_none
    end
    if (instruction) begin
      falling_step(1'b1, 1'b0, bit_out);
    end
    falling_step(1'b0, 1'b0, bit_out);
    falling_step(1'b0, 1'b0, bit_out);
    capture_time = $realtime;
    for (int index = 0; index < length; index++) begin
      falling_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    falling_step(1'b1, 1'b0, bit_out);
    falling_step(1'b0, 1'b0, bit_out);
  endtask

  // One status that the core can hold with the request at 1: the request alone, busy, or done with its result.
  function automatic bit mbist_status_whole(input logic [MBIST_BITS-1:0] status);
    logic [MBIST_BITS-1:4] result;
    result = status[MBIST_BITS-1:4];
    case (status[3:0])
      4'b0001, 4'b0011, 4'b1101: return result == 0;
      4'b0101: return status[16:13] < 9 && status[4 + status[16:13]] === 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Polls with the request kept at 1 until a done follows busy, every capture checked whole.
  task automatic mbist_reset_poll(input string what, input realtime start, output logic [MBIST_BITS-1:0] status);
    logic [63:0] captured;
    realtime capture_time;
    realtime last_busy;
    int polls;
    bit busy_seen;
    polls = 0;
    busy_seen = 1'b0;
    last_busy = start;
    forever begin
      falling_scan(1'b0, MBIST_BITS, 64'h1, -1.0, captured, capture_time);
      status = captured[MBIST_BITS-1:0];
      polls++;
      if (!mbist_status_whole(status)) begin
        mbist_reset_miss($sformatf("%s: poll %0d captures %07h, not a status of the core", what, polls, status));
      end
      if (busy_seen && status[2]) break;
      if (status[1]) begin
        busy_seen = 1'b1;
        last_busy = capture_time;
      end
      if (cycles_between(start, capture_time) > 2 * MBIST_LIMIT) begin
        mbist_reset_miss($sformatf("%s: no done after busy within %0d core cycles", what, 2 * MBIST_LIMIT));
        return;
      end
    end
    $display("%s: done between %0d and %0d core cycles after the start (%0d polls)", what,
             cycles_between(start, last_busy), cycles_between(start, capture_time), polls);
    if (status != MBIST_BITS'('hD)) begin
      mbist_reset_miss($sformatf("%s: status %07h when done, expected 000000d", what, status));
    end
    // polls are about 370 core cycles apart
    if (cycles_between(start, last_busy) + 500 < MBIST_CYCLES) begin
      mbist_reset_miss($sformatf("%s: done within %0d core cycles, shorter than March C- over %0d backgrounds", what,
                             cycles_between(start, last_busy) + 500, BACKGROUNDS));
    end
  endtask

  task automatic run_mbist_reset_test();
    logic [63:0] captured;
    logic [MBIST_BITS-1:0] status;
    realtime capture_time;
    logic unused;
    string what;
    watchdog_ns = $realtime + (MBIST_RESET_POSITIONS + 1) * 1.2 * MBIST_LIMIT * core_period + 1.0e5;

    // both resets, the TAP released into Run-Test/Idle
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    test_mode = 1'b0;
    #300.0;
    wait_until(off_core_edges($realtime));
    rst_n = 1'b1;
    trst_n = 1'b1;
    @(posedge tck);
    @(posedge tck);
    falling_step(1'b0, 1'b0, unused);
    tdo_check = 1'b1;

    // first test to done and pass
    falling_scan(1'b1, 4, 64'b1000, -1.0, captured, capture_time);
    check_equal("mbist_reset: Capture-IR pattern", {28'h0, captured[3:0]}, 32'h1, 32'hF);
    falling_scan(1'b0, MBIST_BITS, 64'h1, -1.0, captured, capture_time);
    if (captured[MBIST_BITS-1:0] != 0) begin
      mbist_reset_miss($sformatf("mbist_reset: status %07h captured with the request, expected 0",
                                 captured[MBIST_BITS-1:0]));
    end
    mbist_reset_poll("mbist_reset: first test", $realtime, status);

    // rst_n between R1 and R3, then the test again
    for (int index = 0; index < MBIST_RESET_POSITIONS; index++) begin
      what = $sformatf("mbist_reset: rst_n at R%0d + %0d ns", 1 + MBIST_RESET_AFTER_R1[index] / 100,
                       MBIST_RESET_AFTER_R1[index] % 100);
      falling_scan(1'b0, MBIST_BITS, 64'h1, real'(MBIST_RESET_AFTER_R1[index]), captured, capture_time);
      status = captured[MBIST_BITS-1:0];
      if (status == MBIST_BITS'('hD)) begin
        $display("%s: captured %07h at R3, the status before the reset", what, status);
      end else if (status == MBIST_BITS'('h1)) begin
        $display("%s: captured %07h at R3, the status in reset", what, status);
      end else begin
        mbist_reset_miss($sformatf("%s: captured %07h at R3, expected 000000d or 0000001", what, status));
      end
      mbist_reset_poll($sformatf("%s, test again", what), mbist_reset_rise, status);
    end
    tdo_check = 1'b0;
    if (mbist_reset_misses > 0) begin
      report_error($sformatf("mbist_reset: %0d mismatches", mbist_reset_misses));
    end
  endtask
