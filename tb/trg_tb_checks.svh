  // REGISTER MAP
  localparam logic [15:0] REG_CHIP_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_RELEASE = 16'h0003;
  localparam logic [15:0] REG_LOST = 16'h0004;
  localparam logic [15:0] REG_POST_DELAY = 16'h0005;
  localparam logic [15:0] REG_FREEZE_LIMIT = 16'h0009;
  localparam logic [15:0] REG_THRESHOLD = 16'h000A;
  localparam logic [15:0] REG_PPS_COUNT = 16'h0020;
  localparam logic [15:0] REG_LAST_SECOND = 16'h0021;
  localparam logic [15:0] REG_CYCLE_COUNT = 16'h0022;
  localparam logic [15:0] REG_EVENT = 16'h0030;
  localparam logic [15:0] REG_BASELINE = 16'h0040;
  localparam logic [15:0] TRACE_BASE = 16'h8000;

  // Trace window: PMT, segment and word fields above TRACE_BASE.
  function automatic logic [15:0] trace_address(input int pmt, input int segment, input int address);
    return TRACE_BASE | 16'(pmt << (ADDRESS_BITS + 2)) | 16'(segment << ADDRESS_BITS) |
           16'(address & (TRACE_WORDS - 1));
  endfunction

  // EVENT_INFO_s: end address, word count, then thr, tot and shape.
  function automatic logic [31:0] event_info(input int end_address, input int words, input int types);
    return 32'(end_address) | 32'(words) << ADDRESS_BITS | 32'(types) << (ADDRESS_BITS + COUNT_BITS);
  endfunction

  // CASE FILES
  // The derivative's folder holds only the files of a case that differ from the 512-word build's, and the others
  // are read from the case's own folder.
  string       case_root = "tests/cases";
  string       case_depth_folder = TRACE_WORDS == 512 ? "" : "trace_words_1024";
  string       case_sources;
  string       case_name;
  logic [15:0] config_address [$];
  logic [31:0] config_data [$];
  logic [19:0] sample_flags [$];
  int          event_start [$];
  int          event_segment [$];
  int          event_types [$];
  int          event_end [$];
  int          event_end_address [$];
  int          event_words [$];
  int          trace_pmt [$];
  int          trace_segment [$];
  int          trace_word_address [$];
  logic [31:0] trace_word [$];
  logic [15:0] final_address [$];
  logic [31:0] final_data [$];
  logic [31:0] final_mask [$];
  int          write_sample [$];
  logic [15:0] write_address [$];
  logic [31:0] write_data [$];

  // Opens a case file, skips the generator's note and returns the descriptor (0 if it cannot be read).
  function automatic int case_open(input string file, input bit optional);
    int descriptor;
    string path;
    descriptor = 0;
    if (case_depth_folder != "") begin
      path = {case_root, "/", case_depth_folder, "/", case_name, "/", file};
      descriptor = $fopen(path, "r");
      if (descriptor != 0) begin
        case_sources = {case_sources, " ", case_depth_folder, "/", file};
        return descriptor;
      end
    end
    path = {case_root, "/", case_name, "/", file};
    descriptor = $fopen(path, "r");
    if (descriptor == 0 && !optional) begin
      report_error($sformatf("case %s: cannot open %s", case_name, path));
    end
    return descriptor;
  endfunction

  // Next record line, with more cleared at the closing 'end' line.
  task automatic case_line(input int descriptor, input string file, inout int line_number, output string text,
                           output bit more);
    int status;
    text = "";
    more = 1'b0;
    forever begin
      status = $fgets(text, descriptor);
      line_number++;
      if (status == 0) begin
        report_error($sformatf("case %s: %s ends without its 'end' line", case_name, file));
        return;
      end
      while (text.len() > 0 && (text[text.len() - 1] == 8'h0A || text[text.len() - 1] == 8'h0D)) begin
        text = text.substr(0, text.len() - 2);
      end
      if (line_number == 1 && text.len() > 0 && text[0] == "#") begin
        continue;
      end
      if (text == "end") begin
        return;
      end
      more = 1'b1;
      return;
    end
  endtask

  task automatic case_bad_line(input string file, input int line_number, input string text);
    report_error($sformatf("case %s: %s line %0d cannot be read: '%s'", case_name, file, line_number, text));
  endtask

  task automatic load_case(input string name);
    int descriptor;
    int line_number;
    int count;
    string text;
    bit more;
    int fields [7];
    logic [31:0] word_fields [3];
    case_name = name;
    case_sources = "";
    void'($value$plusargs("cases=%s", case_root));
    config_address.delete();
    config_data.delete();
    stim_vector.delete();
    stim_stop.delete();
    sample_flags.delete();
    event_start.delete();
    event_segment.delete();
    event_types.delete();
    event_end.delete();
    event_end_address.delete();
    event_words.delete();
    trace_pmt.delete();
    trace_segment.delete();
    trace_word_address.delete();
    trace_word.delete();
    final_address.delete();
    final_data.delete();
    final_mask.delete();
    write_sample.delete();
    write_address.delete();
    write_data.delete();

    descriptor = case_open("config.txt", 1'b0);
    if (descriptor != 0) begin
      line_number = 0;
      forever begin
        case_line(descriptor, "config.txt", line_number, text, more);
        if (!more) break;
        count = $sscanf(text, "%h %h", word_fields[0], word_fields[1]);
        if (count != 2) begin
          case_bad_line("config.txt", line_number, text);
          break;
        end
        config_address.push_back(word_fields[0][15:0]);
        config_data.push_back(word_fields[1]);
      end
      $fclose(descriptor);
    end

    descriptor = case_open("stimulus.txt", 1'b0);
    if (descriptor != 0) begin
      line_number = 0;
      forever begin
        case_line(descriptor, "stimulus.txt", line_number, text, more);
        if (!more) break;
        count = $sscanf(text, "%h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                        fields[5], fields[6]);
        if (count != 7) begin
          case_bad_line("stimulus.txt", line_number, text);
          break;
        end
        stim_vector.push_back({fields[0][11:0], fields[1][11:0], fields[2][11:0], fields[3][11:0],
                               fields[4][11:0], fields[5][11:0]});
        stim_stop.push_back(fields[6] != 0);
      end
      $fclose(descriptor);
    end

    descriptor = case_open("samples.txt", 1'b0);
    if (descriptor != 0) begin
      line_number = 0;
      forever begin
        case_line(descriptor, "samples.txt", line_number, text, more);
        if (!more) break;
        count = $sscanf(text, "%h %h", fields[0], fields[1]);
        if (count != 2 || fields[0] != sample_flags.size()) begin
          case_bad_line("samples.txt", line_number, text);
          break;
        end
        sample_flags.push_back(fields[1][19:0]);
      end
      $fclose(descriptor);
    end

    descriptor = case_open("events.txt", 1'b0);
    if (descriptor != 0) begin
      line_number = 0;
      forever begin
        case_line(descriptor, "events.txt", line_number, text, more);
        if (!more) break;
        count = $sscanf(text, "%h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                        fields[5]);
        if (count != 6) begin
          case_bad_line("events.txt", line_number, text);
          break;
        end
        event_start.push_back(fields[0]);
        event_segment.push_back(fields[1]);
        event_types.push_back(fields[2]);
        event_end.push_back(fields[3]);
        event_end_address.push_back(fields[4]);
        event_words.push_back(fields[5]);
      end
      $fclose(descriptor);
    end

    descriptor = case_open("trace.txt", 1'b0);
    if (descriptor != 0) begin
      line_number = 0;
      forever begin
        case_line(descriptor, "trace.txt", line_number, text, more);
        if (!more) break;
        count = $sscanf(text, "%h %h %h %h", fields[0], fields[1], fields[2], word_fields[0]);
        if (count != 4) begin
          case_bad_line("trace.txt", line_number, text);
          break;
        end
        trace_pmt.push_back(fields[0]);
        trace_segment.push_back(fields[1]);
        trace_word_address.push_back(fields[2]);
        trace_word.push_back(word_fields[0]);
      end
      $fclose(descriptor);
    end

    descriptor = case_open("final.txt", 1'b0);
    if (descriptor != 0) begin
      line_number = 0;
      forever begin
        case_line(descriptor, "final.txt", line_number, text, more);
        if (!more) break;
        count = $sscanf(text, "%h %h %h", word_fields[0], word_fields[1], word_fields[2]);
        if (count != 3) begin
          case_bad_line("final.txt", line_number, text);
          break;
        end
        final_address.push_back(word_fields[0][15:0]);
        final_data.push_back(word_fields[1]);
        final_mask.push_back(word_fields[2]);
      end
      $fclose(descriptor);
    end

    // Register writes during the stimulus are optional.
    descriptor = case_open("writes.txt", 1'b1);
    if (descriptor != 0) begin
      line_number = 0;
      forever begin
        case_line(descriptor, "writes.txt", line_number, text, more);
        if (!more) break;
        count = $sscanf(text, "%h %h %h", fields[0], word_fields[0], word_fields[1]);
        if (count != 3) begin
          case_bad_line("writes.txt", line_number, text);
          break;
        end
        write_sample.push_back(fields[0]);
        write_address.push_back(word_fields[0][15:0]);
        write_data.push_back(word_fields[1]);
      end
      $fclose(descriptor);
    end

    if (stim_vector.size() == 0 || sample_flags.size() != stim_vector.size()) begin
      report_error($sformatf("case %s: %0d stimulus lines against %0d sample lines", name, stim_vector.size(),
                             sample_flags.size()));
    end
    $display("case %s: %0d samples, %0d config writes, %0d events, %0d trace words, %0d final registers, %0d writes",
             name, stim_vector.size(), config_address.size(), event_start.size(), trace_word.size(),
             final_address.size(), write_sample.size());
    if (case_sources != "") begin
      $display("case %s: %0d words deep, from %s:%s", name, TRACE_WORDS, case_root, case_sources);
    end
  endtask

  // TRIGGER PINS
  // The pins are compared in every core cycle with the level of the latest sample that should have
  // reached them. Where that is depends on two things the pins do not show: the ADC edges between a
  // vector's assembly and its bank write (delay) and the core edges from there to the pin (latency).
  // Every pair is followed, and the one with the fewest mismatches is judged at the end.
  localparam int DELAYS = 3;
  localparam int LATENCIES = 16;
  localparam int MISMATCHES_KEPT = 6;
  // The toggle written with the bank passes two synchronizer flops, S0 loads on the third core edge
  // and the pins follow six edges later.
  localparam int LATENCY_LOW = 9;
  localparam int LATENCY_HIGH = 9;

  logic [1:0] pin_level [$];             // {shape, threshold} expected for sample n
  bit         pin_check_on = 1'b0;
  int         pin_pointer [DELAYS][LATENCIES];
  int         pin_errors [DELAYS][LATENCIES];
  string      pin_mismatch [DELAYS][LATENCIES][$];
  int         best_delay = 1;
  int         best_latency = 9;
  longint     pin_checked_cycles = 0;

  function automatic logic [1:0] level_of(input int sample);
    if (sample < 0 || sample >= pin_level.size()) begin
      return 2'b00;
    end
    return pin_level[sample];
  endfunction

  task automatic pin_check_start();
    for (int delay = 0; delay < DELAYS; delay++) begin
      for (int latency = 0; latency < LATENCIES; latency++) begin
        pin_pointer[delay][latency] = -1;
        pin_errors[delay][latency] = 0;
        pin_mismatch[delay][latency].delete();
      end
    end
    pin_checked_cycles = 0;
    pin_check_on = 1'b1;
  endtask

  always @(negedge core_clk) begin
    logic [1:0] seen;
    int sample;
    if (pin_check_on) begin
      seen = {trigger_shape, trigger_threshold};
      pin_checked_cycles++;
      for (int delay = 0; delay < DELAYS; delay++) begin
        for (int latency = 3; latency < LATENCIES; latency++) begin
          sample = pin_pointer[delay][latency];
          while (sample + 1 + delay < assembly_edge.size() &&
                 assembly_edge[sample + 1 + delay] + latency <= core_edges) begin
            sample++;
          end
          pin_pointer[delay][latency] = sample;
          if (seen !== level_of(sample)) begin
            pin_errors[delay][latency]++;
            if (pin_mismatch[delay][latency].size() < MISMATCHES_KEPT) begin
              pin_mismatch[delay][latency].push_back($sformatf(
                  "sample %0d core edge %0d: trigger_threshold expected %b got %b, trigger_shape expected %b got %b",
                  sample, core_edges, level_of(sample)[0], seen[0], level_of(sample)[1], seen[1]));
            end
          end
        end
      end
    end
  end

  function automatic int pin_transitions();
    int count = 0;
    for (int sample = 0; sample < pin_level.size(); sample++) begin
      if (level_of(sample) != level_of(sample - 1)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Core edge at which sample n shows at the pins, for the chosen alignment.
  function automatic longint pin_edge(input int sample);
    if (sample + best_delay >= assembly_edge.size()) begin
      return -1;
    end
    return assembly_edge[sample + best_delay] + best_latency;
  endfunction

  task automatic pin_check_finish(input string what);
    int lowest;
    int score;
    int best_score;
    pin_check_on = 1'b0;
    lowest = -1;
    best_score = 1 << 30;
    for (int delay = 0; delay < DELAYS; delay++) begin
      for (int latency = 3; latency < LATENCIES; latency++) begin
        // Fewest mismatches first, then the latency the interface gives.
        score = pin_errors[delay][latency] * 64 + (latency - LATENCY_LOW) * (latency - LATENCY_LOW) * 4 + delay;
        if (score < best_score) begin
          best_score = score;
          best_delay = delay;
          best_latency = latency;
        end
      end
    end
    lowest = pin_errors[best_delay][best_latency];
    $display("%s: trigger pins over %0d samples (%0d level changes, %0d core cycles): pins follow the ADC edge %0d after assembly by %0d core edges, %0d mismatching cycles",
             what, assembly_edge.size(), pin_transitions(), pin_checked_cycles, best_delay, best_latency, lowest);
    if (lowest > 0) begin
      for (int index = 0; index < pin_mismatch[best_delay][best_latency].size(); index++) begin
        report_error($sformatf("%s: pins: %s", what, pin_mismatch[best_delay][best_latency][index]));
      end
      report_error($sformatf("%s: trigger pins mismatch in %0d core cycles", what, lowest));
    end
    if (pin_transitions() > 0 && best_delay != CROSSING_EDGES) begin
      report_error($sformatf("%s: the trigger pins show vectors crossing %0d ADC edges after assembly, the bench placed ADC clock stops for %0d",
                             what, best_delay, CROSSING_EDGES));
    end
    if (pin_transitions() > 0 && (best_latency < LATENCY_LOW || best_latency > LATENCY_HIGH)) begin
      report_error($sformatf("%s: trigger pins follow the bank write by %0d core edges, expected %0d (toggle synchronizer, S0, six cycles)",
                             what, best_latency, LATENCY_LOW));
    end
  endtask

  // INTERRUPT
  bit     irq_watch = 1'b0;
  logic   irq_last;
  longint irq_change_edge [$];
  logic   irq_change_value [$];
  // expected changes, built at the end of a session
  longint irq_expect_low [$];
  longint irq_expect_high [$];
  longint irq_expect_reference [$];
  logic   irq_expect_value [$];

  always @(negedge core_clk) begin
    if (irq_watch && interrupt !== irq_last) begin
      irq_change_edge.push_back(core_edges);
      irq_change_value.push_back(interrupt);
      irq_last = interrupt;
    end
  end

  task automatic irq_watch_start();
    irq_change_edge.delete();
    irq_change_value.delete();
    irq_expect_low.delete();
    irq_expect_high.delete();
    irq_expect_reference.delete();
    irq_expect_value.delete();
    irq_last = 1'b0;
    irq_watch = 1'b1;
  endtask

  task automatic irq_check_finish(input string what);
    int count;
    string offsets;
    irq_watch = 1'b0;
    offsets = "";
    count = irq_change_edge.size();
    if (irq_expect_value.size() > count) begin
      count = irq_expect_value.size();
    end
    for (int index = 0; index < count; index++) begin
      if (index >= irq_change_edge.size()) begin
        report_error($sformatf("%s: interrupt should change to %b between core edges %0d and %0d but stays",
                               what, irq_expect_value[index], irq_expect_low[index], irq_expect_high[index]));
      end else if (index >= irq_expect_value.size()) begin
        report_error($sformatf("%s: interrupt changes to %b at core edge %0d unexpectedly", what,
                               irq_change_value[index], irq_change_edge[index]));
      end else if (irq_change_value[index] !== irq_expect_value[index] ||
                   irq_change_edge[index] < irq_expect_low[index] ||
                   irq_change_edge[index] > irq_expect_high[index]) begin
        report_error($sformatf("%s: interrupt change %0d to %b at core edge %0d, expected %b between %0d and %0d",
                               what, index, irq_change_value[index], irq_change_edge[index],
                               irq_expect_value[index], irq_expect_low[index], irq_expect_high[index]));
      end
      if (index < irq_change_edge.size() && index < irq_expect_value.size()) begin
        offsets = {offsets, $sformatf(" %s%0d", irq_expect_value[index] ? "rise+" : "fall+",
                                      irq_change_edge[index] - irq_expect_reference[index])};
      end
    end
    $display("%s: interrupt changed %0d times, %0d expected, core edges after close or release:%s", what,
             irq_change_edge.size(), irq_expect_value.size(), offsets);
  endtask

  // Full segments over time from segment closes (at their pin edge) and releases (at the write's last
  // SCK edge). Interrupt rises in the cycle after a close, which acts like the pins, and falls within
  // eight cycles of the release, since the interface leaves the write cycle after the SCK synchronizer
  // open.
  longint full_change_edge [$];
  int     full_change_set [$];           // segments that become full
  int     full_change_clear [$];         // segments released or cleared
  int     full_change_early [$];         // core edges the interrupt may change before the edge
  int     full_change_late [$];          // and after it

  task automatic full_change_add(input longint edge_value, input int set, input int clear, input int early,
                                 input int late);
    full_change_edge.push_back(edge_value);
    full_change_set.push_back(set);
    full_change_clear.push_back(clear);
    full_change_early.push_back(early);
    full_change_late.push_back(late);
  endtask

  task automatic irq_expect_build();
    int order [$];
    int full;
    int full_before;
    longint edge_value;
    order.delete();
    foreach (full_change_edge[index]) begin
      order.push_back(index);
    end
    order.sort() with (full_change_edge[item]);
    full = 0;
    foreach (order[position]) begin
      full_before = full;
      full = (full | full_change_set[order[position]]) & ~full_change_clear[order[position]];
      edge_value = full_change_edge[order[position]];
      if ((full_before == 0) != (full == 0)) begin
        irq_expect_reference.push_back(edge_value);
        irq_expect_low.push_back(edge_value - full_change_early[order[position]]);
        irq_expect_high.push_back(edge_value + full_change_late[order[position]]);
        irq_expect_value.push_back(full != 0);
      end
    end
  endtask

  // TRACE READOUT
  // Reads consecutive trace words of one SRAM in frames of up to 64 words and compares them.
  logic [31:0] trace_read_words [$];

  task automatic trace_compare(input int pmt, input int segment, input int first, input int count,
                               input logic [31:0] expected [$], input logic [31:0] mask [$], input string what);
    int done;
    int chunk;
    int address;
    done = 0;
    trace_read_words.delete();
    while (done < count) begin
      address = (first + done) % TRACE_WORDS;
      chunk = count - done;
      if (chunk > TRACE_WORDS - address) begin
        chunk = TRACE_WORDS - address;
      end
      if (chunk > 64) begin
        chunk = 64;
      end
      spi_frame(SPI_READ, trace_address(pmt, segment, address), chunk, -1);
      for (int index = 0; index < chunk; index++) begin
        trace_read_words.push_back(spi_data[index]);
        if ((spi_data[index] & mask[done + index]) !== (expected[done + index] & mask[done + index])) begin
          report_error($sformatf("%s: trace PMT %0d segment %0d address %0d: expected %08h got %08h (mask %08h)",
                                 what, pmt, segment, address + index, expected[done + index] & mask[done + index],
                                 spi_data[index] & mask[done + index], mask[done + index]));
        end
      end
      done += chunk;
    end
  endtask
