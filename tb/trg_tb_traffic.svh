  // SESSIONS
  // A session runs from one release of rst_n to the next reset. Sample numbers restart with it.
  int      pattern_stop_samples [$];         // first sample after each stop of the ADC clock
  longint  pps_edge [$];                 // core edges counted at each rising edge of pps
  bit      pattern_pps_check = 1'b0;
  longint  reset_release_edge;

  task automatic session_clear();
    session_on = 1'b0;
    assembly_edge.delete();
    assembly_time.delete();
    hold_after_sample = -1;
    pattern_stop_samples.delete();
    full_change_edge.delete();
    full_change_set.delete();
    full_change_clear.delete();
    full_change_early.delete();
    full_change_late.delete();
  endtask

  always @(rst_n) begin
    if (rst_n !== 1'b1) begin
      adc_rises = 0;
    end
  end

  // Reset with both clocks running, then release with the ADC clock held, so that configuration is
  // written before sample 0. A trst_n still low from power-up is released with rst_n.
  task automatic reset_and_hold(input realtime length);
    session_clear();
    adc_hold = 1'b0;
    rst_n = 1'b0;
    #(length);
    adc_hold = 1'b1;
    wait (adc_held);
    #(10.0);
    session_on = 1'b1;
    rst_n = 1'b1;
    trst_n = 1'b1;
    spi_quiet_check = 1'b1;
    reset_release_edge = core_edges;
    #(40.0);
  endtask

  task automatic wait_samples(input int count);
    wait (samples_assembled() >= count);
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Resume the ADC clock and hold it again after the given sample.
  task automatic run_until(input int last_sample);
    if (samples_assembled() > 0) begin
      pattern_stop_samples.push_back(samples_assembled());
    end
    hold_after_sample = last_sample;
    adc_hold = 1'b0;
    wait (!adc_held);
    wait (adc_held);
    // the pipeline drains in well under 40 core cycles
    wait_core_cycles(40);
  endtask

  // PATTERN TRAFFIC
  // Quiet pedestals on the high gains, so every merged value is 0 except in pulses, and a running
  // pattern on the low gains, which never saturate here, so every trace word tells its sample.
  localparam int PATTERN_THRESHOLD = 1000;
  localparam int PATTERN_AMPLITUDE = 2000;
  localparam int PATTERN_SAMPLES = 4 * TRACE_WORDS + 512;

  int          pattern_pedestal [3] = '{384, 416, 448};
  int          pattern_salt;
  int          pattern_pulse [PATTERN_SAMPLES];  // PMT mask pulsed at sample n
  bit          pattern_blocked [PATTERN_SAMPLES];// sample falls in MBIST mode
  int          pattern_config_from;          // first sample with control and thresholds written
  int          pattern_post_delay;
  // model state
  int          pattern_done;                 // samples modelled
  int          pattern_full;
  int          pattern_target;
  int          pattern_count [3];
  int          pattern_delay;                // samples left, -1 when no delay runs
  bit          pattern_previous;
  int          pattern_lost;
  bit          pattern_started [PATTERN_SAMPLES];
  int          pattern_record_end [3];
  int          pattern_record_words [3];
  int          pattern_address_base;         // sample written at address 0

  function automatic logic [11:0] pattern_high(input int pmt, input int sample);
    return 12'(pattern_pedestal[pmt] + ((pattern_pulse[sample] >> pmt) & 1) * PATTERN_AMPLITUDE);
  endfunction

  function automatic logic [11:0] pattern_low(input int pmt, input int sample);
    return 12'(sample * 5 + pmt * 1361 + pattern_salt);
  endfunction

  function automatic bit pattern_over(input int pmt, input int sample);
    return sample >= 2 && sample >= pattern_config_from && !pattern_blocked[sample] && ((pattern_pulse[sample] >> pmt) & 1) != 0;
  endfunction

  function automatic bit pattern_thr(input int sample);
    return (int'(pattern_over(0, sample)) + int'(pattern_over(1, sample)) + int'(pattern_over(2, sample))) >= 2;
  endfunction

  function automatic bit pattern_gap(input int sample);
    foreach (pattern_stop_samples[stop]) begin
      if (sample == pattern_stop_samples[stop] - CROSSING_EDGES) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] pattern_word(input int pmt, input int sample);
    return {1'b0, 1'b0, pattern_started[sample], 1'b0, 1'b0, pattern_thr(sample), 1'b0, pattern_over(pmt, sample),
            pattern_low(pmt, sample), pattern_high(pmt, sample)};
  endfunction

  // New pattern session: stimulus with the salt, nothing pulsed, model cleared.
  task automatic pattern_session_begin(input int config_from, input int post_delay);
    pattern_salt = random_range(0, 4095);
    pattern_config_from = config_from;
    pattern_post_delay = post_delay;
    stim_vector.delete();
    stim_stop.delete();
    pin_level.delete();
    for (int sample = 0; sample < PATTERN_SAMPLES; sample++) begin
      pattern_pulse[sample] = 0;
      pattern_blocked[sample] = 1'b0;
      pattern_started[sample] = 1'b0;
    end
    pattern_done = 0;
    pattern_full = 0;
    pattern_target = 0;
    pattern_count = '{0, 0, 0};
    pattern_delay = -1;
    pattern_previous = 1'b0;
    pattern_lost = 0;
    pattern_address_base = 0;
    pattern_restimulate();
  endtask

  task automatic pattern_restimulate();
    stim_vector.delete();
    stim_stop.delete();
    for (int sample = 0; sample < PATTERN_SAMPLES; sample++) begin
      stim_vector.push_back({pattern_high(0, sample), pattern_low(0, sample), pattern_high(1, sample), pattern_low(1, sample),
                             pattern_high(2, sample), pattern_low(2, sample)});
      stim_stop.push_back(1'b0);
    end
  endtask

  task automatic pattern_add_pulse(input int sample, input int mask);
    pattern_pulse[sample] = mask;
    stim_vector[sample] = {pattern_high(0, sample), pattern_low(0, sample), pattern_high(1, sample), pattern_low(1, sample),
                           pattern_high(2, sample), pattern_low(2, sample)};
  endtask

  // Event logic of the trace buffer, sample by sample, up to and including the given sample.
  task automatic pattern_model_until(input int last_sample);
    bit trig;
    int full_count;
    int next;
    for (int sample = pattern_done; sample <= last_sample; sample++) begin
      trig = pattern_thr(sample);
      pin_level.push_back({1'b0, trig});
      if (pattern_blocked[sample]) begin
        pattern_previous = trig;
        continue;
      end
      full_count = (pattern_full & 1) + ((pattern_full >> 1) & 1) + ((pattern_full >> 2) & 1);
      if (trig && !pattern_previous && pattern_delay < 0) begin
        if (full_count < 2) begin
          pattern_started[sample] = 1'b1;
          pattern_delay = pattern_post_delay;
        end else begin
          pattern_lost++;
        end
      end
      if (pattern_count[pattern_target] < TRACE_WORDS) begin
        pattern_count[pattern_target]++;
      end
      if (pattern_delay == 0) begin
        pattern_full |= 1 << pattern_target;
        pattern_record_end[pattern_target] = sample;
        pattern_record_words[pattern_target] = pattern_count[pattern_target];
        full_change_add(-1 - sample, 1 << pattern_target, 0, -1, 1);  // edge resolved at the end
        next = pattern_target;
        for (int step = 1; step <= 3; step++) begin
          if (((pattern_full >> ((pattern_target + step) % 3)) & 1) == 0) begin
            next = (pattern_target + step) % 3;
            break;
          end
        end
        pattern_target = next;
        pattern_count[pattern_target] = 0;
        pattern_delay = -1;
      end else if (pattern_delay > 0) begin
        pattern_delay--;
      end
      pattern_previous = trig;
    end
    pattern_done = last_sample + 1;
  endtask

  // Releases while the ADC clock is held act between two samples.
  task automatic pattern_release(input int mask);
    reg_write(REG_RELEASE, 32'(mask));
    full_change_add(spi_last_rise_edge, 0, mask, -1, 8);
    pattern_full &= ~mask;
  endtask

  // MBIST clears the trace state and holds the write address at 0. The ADC clock is held across
  // the exit, so the vector waiting in the sample register is the first written after it.
  task automatic pattern_mbist_entry(input longint request_edges);
    full_change_add(request_edges, 0, 7, 2, 20);
    pattern_full = 0;
    pattern_target = 0;
    pattern_count = '{0, 0, 0};
    pattern_delay = -1;
  endtask

  task automatic pattern_mbist_exit();
    pattern_address_base = samples_assembled() - 1;
    // modelled before the entry when the test ended while the clock was held
    if (pattern_address_base < pattern_done) begin
      pattern_count[pattern_target] = pattern_done - pattern_address_base;
    end
  endtask

  // Pin edges of closes are known once the alignment is chosen.
  task automatic resolve_close_edges();
    foreach (full_change_edge[index]) begin
      if (full_change_edge[index] < 0) begin
        full_change_edge[index] = pin_edge(int'(-1 - full_change_edge[index]));
      end
    end
  endtask

  // PATTERN BASELINES
  // The six baselines after the given sample, by the update and freeze rules of Peel-TRG interface,
  // Processing, with BASE_SHIFT at its reset value. No high gain saturates here, so x is dh.
  localparam int PATTERN_BASE_SHIFT = 6;

  function automatic void pattern_baselines(input int last_sample, input int freeze_limit,
                                            output logic [23:0] value [6]);
    longint base [6];
    longint high_after [3][$];             // BH after each sample
    int run [3];                           // samples over in a row before this one
    int merged;
    bit over;
    bit frozen;
    longint raw;
    run = '{0, 0, 0};
    for (int sample = 0; sample <= last_sample; sample++) begin
      for (int pmt = 0; pmt < 3; pmt++) begin
        over = 1'b0;
        if (sample >= 2 && sample >= pattern_config_from) begin
          merged = int'(pattern_high(pmt, sample)) - int'(high_after[pmt][sample - 2] >>> 12);
          over = merged > PATTERN_THRESHOLD;
        end
        frozen = over && run[pmt] < freeze_limit;
        run[pmt] = over ? run[pmt] + 1 : 0;
        for (int gain = 0; gain < 2; gain++) begin
          raw = longint'(gain == 0 ? pattern_high(pmt, sample) : pattern_low(pmt, sample)) << 12;
          if (sample == 0) begin
            base[2 * pmt + gain] = raw;
          end else if (!frozen) begin
            base[2 * pmt + gain] += (raw - base[2 * pmt + gain]) >>> PATTERN_BASE_SHIFT;
          end
        end
        high_after[pmt].push_back(base[2 * pmt]);
      end
    end
    foreach (value[channel]) begin
      value[channel] = 24'(base[channel]);
    end
  endfunction

  function automatic logic [31:0] pattern_status();
    return {24'h0, 1'b0, 1'b1, 1'b0, 2'(pattern_target), 3'(pattern_full)};
  endfunction

  // The 1PPS flag belongs to the first sample written after the synchronized edge. The bench places
  // that write at the sample's pin edge, within one cycle either way, and looks for the flag on the
  // first sample whose pin edge comes at least three core edges after the pps edge, or a neighbour.
  task automatic pattern_check_pps_flags(input int pmt, input int first_sample, input int last_sample, input string what);
    int flagged;
    int expected_flags;
    int candidate;
    int hits;
    flagged = 0;
    foreach (trace_read_words[index]) begin
      flagged += trace_read_words[index][30];
    end
    expected_flags = 0;
    foreach (pps_edge[edge_index]) begin
      candidate = -1;
      for (int sample = first_sample; sample <= last_sample; sample++) begin
        if (pin_edge(sample) >= pps_edge[edge_index] + 3) begin
          candidate = sample;
          break;
        end
      end
      if (candidate <= first_sample || candidate >= last_sample) continue;
      expected_flags++;
      hits = 0;
      for (int sample = candidate - 1; sample <= candidate + 1; sample++) begin
        hits += trace_read_words[sample - first_sample][30];
      end
      if (hits != 1) begin
        report_error($sformatf("%s: PMT %0d: %0d words among samples %0d to %0d carry the 1PPS flag of the edge at core edge %0d, expected 1",
                               what, pmt, hits, candidate - 1, candidate + 1, pps_edge[edge_index]));
      end
    end
    if (flagged != expected_flags) begin
      report_error($sformatf("%s: PMT %0d: %0d words carry the 1PPS flag, %0d pps edges fall in samples %0d to %0d",
                             what, pmt, flagged, expected_flags, first_sample, last_sample));
    end
  endtask

  // Word at one address of a full segment whose record counts every word of the SRAM.
  function automatic logic [31:0] pattern_word_at(input int pmt, input int segment, input int address);
    int end_address;
    int sample;
    logic [31:0] word;
    end_address = (pattern_record_end[segment] - pattern_address_base) % TRACE_WORDS;
    sample = pattern_record_end[segment] - (end_address - address + TRACE_WORDS) % TRACE_WORDS;
    word = pattern_word(pmt, sample);
    word[31] = pattern_gap(sample);
    return word;
  endfunction

  // Consecutive words of one SRAM from the given address on, across the wrap of the address.
  task automatic pattern_check_words(input int pmt, input int segment, input int first, input int count,
                                     input string what);
    logic [31:0] expected [$];
    logic [31:0] mask [$];
    for (int index = 0; index < count; index++) begin
      expected.push_back(pattern_word_at(pmt, segment, (first + index) % TRACE_WORDS));
      mask.push_back(32'hFFFFFFFF);
    end
    trace_compare(pmt, segment, first, count, expected, mask, what);
  endtask

  // Compares one full segment with the pattern model: its record and every valid word of the given PMTs.
  // A hold after the assembly of sample k leaves vector k in the sample register until the clock
  // resumes, so k is the first vector to reach S0 after the stop and carries the gap flag.
  bit    check_request = 1'b0;
  int    check_request_segment;
  int    check_request_pmts;
  string check_request_what;

  task automatic pattern_check_segment(input int segment, input int pmts, input string what);
    wait (!check_request);
    check_request_segment = segment;
    check_request_pmts = pmts;
    check_request_what = what;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  initial begin : segment_checker
    forever begin
      wait (check_request);
      pattern_check_segment_now(check_request_segment, check_request_pmts, check_request_what);
      check_request = 1'b0;
    end
  end

  task automatic pattern_check_segment_now(input int segment, input int pmts, input string what);
    logic [31:0] info;
    logic [31:0] expected [$];
    logic [31:0] mask [$];
    int end_address;
    int words;
    int first;
    int sample;
    int flagged;
    int last_sample;
    reg_read(REG_EVENT + 16'(4 * segment + 2), info);
    end_address = (pattern_record_end[segment] - pattern_address_base) % TRACE_WORDS;
    words = pattern_record_words[segment];
    check_equal($sformatf("%s: EVENT_INFO_%0d", what, segment), info, event_info(end_address, words, 1), 32'hFFFFFFFF);
    last_sample = pattern_record_end[segment];
    first = (end_address - words + 1 + TRACE_WORDS) % TRACE_WORDS;
    for (int pmt = 0; pmt < 3; pmt++) begin
      if (((pmts >> pmt) & 1) == 0) continue;
      expected.delete();
      mask.delete();
      for (int index = 0; index < words; index++) begin
        sample = last_sample - words + 1 + index;
        expected.push_back(sample >= 0 ? pattern_word(pmt, sample) : 32'h0);
        expected[index][31] = pattern_gap(sample);
        mask.push_back(pattern_pps_check ? 32'hBFFFFFFF : 32'hFFFFFFFF);
      end
      trace_compare(pmt, segment, first, words, expected, mask, what);
      if (pattern_pps_check) begin
        pattern_check_pps_flags(pmt, last_sample - words + 1, last_sample, what);
      end
    end
    $display("%s: segment %0d record and %0d words of PMTs %03b compared (samples %0d to %0d)", what, segment,
             words, pmts, last_sample - words + 1, last_sample);
  endtask
