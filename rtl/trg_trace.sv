// Trace buffer: segment control, event records and the nine trace SRAMs.
module trg_trace
  import trg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cg_test_enable,

  // SAMPLES
  input  logic         s0_valid,
  input  logic [35:0]  s0_high,
  input  logic [35:0]  s0_low,
  input  logic         s0_gap,
  input  logic         s5_valid,
  input  logic [2:0]   s5_over,
  input  logic [2:0]   s5_saturated,
  input  logic         s5_thr,
  input  logic         s5_tot,
  input  logic         s5_shape,

  // CONFIGURATION AND TIME
  input  logic         thr_en,
  input  logic         tot_en,
  input  logic         shape_en,
  input  logic [TRACE_ADDR_BITS-1:0] post_delay,
  input  logic         pps_edge,
  input  logic [31:0]  pps_count,
  input  logic [26:0]  cycle_count,

  // REGISTER BUS
  input  logic [2:0]   release_segments,
  input  logic         lost_clear,
  input  logic         bus_read,
  input  logic [15:0]  bus_address,
  output logic [31:0]  trace_read_data,

  // STATUS AND RECORDS
  output logic [2:0]   full,
  output logic [1:0]   write_target,
  output logic         delay_running,
  output logic [15:0]  lost,
  output logic [95:0]  event_seconds,     // segment s at [32s +: 32]
  output logic [80:0]  event_cycles,      // segment s at [27s +: 27]
  output logic [SEGMENTS*EVENT_INFO_BITS-1:0] event_info,   // segment s at [EVENT_INFO_BITS * s +: EVENT_INFO_BITS]

  // MBIST
  input  logic         mbist_mode,
  input  logic         sram_bist_en,
  input  logic         bist_idle,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [TRACE_ADDR_BITS-1:0] bist_address,
  input  logic [31:0]  bist_data,
  output logic [287:0] sram_read_data     // SRAM (p, s) at [32(3p + s) +: 32]
);

  // RAW SAMPLE DELAY
  // Three slots hold the raw vectors for the five cycles to S5, because vectors reach S0 at
  // least two cycles apart.
  logic [72:0] raw_slot [3];
  logic [1:0]  raw_write_slot;
  logic [1:0]  raw_read_slot;
  logic [72:0] s5_raw;                   // {gap, high, low}

  for (genvar slot = 0; slot < 3; slot++) begin : g_raw_slot
    logic        slot_clk;
    logic [72:0] slot_value;

    trg_clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (s0_valid && raw_write_slot == slot),
      .test_enable (cg_test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= {s0_gap, s0_high, s0_low};
    end

    assign raw_slot[slot] = slot_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_write_slot <= 2'd0;
      raw_read_slot <= 2'd0;
    end else begin
      if (s0_valid) begin
        raw_write_slot <= (raw_write_slot == 2'd2) ? 2'd0 : raw_write_slot + 2'd1;
      end
      if (s5_valid) begin
        raw_read_slot <= (raw_read_slot == 2'd2) ? 2'd0 : raw_read_slot + 2'd1;
      end
    end
  end

  always_comb begin
    case (raw_read_slot)
      2'd1: s5_raw = raw_slot[1];
      2'd2: s5_raw = raw_slot[2];
      default: s5_raw = raw_slot[0];
    endcase
  end

  // TRIGGER
  logic       sample;
  logic [2:0] components;                // {shape, tot, thr}, enabled
  logic       trig;
  logic       trig_last;
  logic       trig_rising;
  logic       two_full;
  logic       event_start;
  logic       event_lost;
  logic       event_close;
  logic [TRACE_ADDR_BITS-1:0] delay_remaining;
  logic [TRACE_ADDR_BITS-1:0] write_address;
  logic [TRACE_COUNT_BITS-1:0] target_words;   // words written since this segment became the target
  logic [TRACE_COUNT_BITS-1:0] close_words;
  logic [1:0] next_target;
  logic [2:0] close_mask;
  logic       pps_pending;

  assign sample = s5_valid & ~mbist_mode;
  assign components = {shape_en & s5_shape, tot_en & s5_tot, thr_en & s5_thr};
  assign trig = |components;
  assign trig_rising = trig & ~trig_last;
  assign two_full = (full[0] & full[1]) | (full[0] & full[2]) | (full[1] & full[2]);

  assign event_start = sample & trig_rising & ~delay_running & ~two_full;
  assign event_lost = sample & trig_rising & ~delay_running & two_full;
  assign event_close = (event_start & (post_delay == '0))
                     | (sample & delay_running & (delay_remaining == TRACE_ADDR_BITS'(1)));

  // The count is one bit wider than an address, so that it can hold TRACE_WORDS itself.
  assign close_words = (target_words == TRACE_COUNT_BITS'(TRACE_WORDS)) ? TRACE_COUNT_BITS'(TRACE_WORDS)
                                                                        : target_words + 1'b1;
  assign close_mask = event_close ? (3'b001 << write_target) : 3'b000;

  // Next target in the order 0, 1, 2, 0 that is not full, the closing segment counted full
  always_comb begin
    case (write_target)
      2'd0: next_target = full[1] ? 2'd2 : 2'd1;
      2'd1: next_target = full[2] ? 2'd0 : 2'd2;
      default: next_target = full[0] ? 2'd1 : 2'd0;
    endcase
  end

  // SEGMENT STATE
  // The segment registers move only on a sample or in MBIST mode, the full flags on every cycle.
  logic segment_clk;

  trg_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (mbist_mode || s5_valid),
    .test_enable (cg_test_enable),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 3'b000;
    end else if (mbist_mode) begin
      full <= 3'b000;
    end else begin
      full <= (full & ~release_segments) | close_mask;
    end
  end

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_last <= 1'b0;
      delay_running <= 1'b0;
      delay_remaining <= '0;
      write_address <= '0;
      write_target <= 2'd0;
      target_words <= '0;
    end else if (mbist_mode) begin
      trig_last <= 1'b0;
      delay_running <= 1'b0;
      delay_remaining <= '0;
      write_address <= '0;
      write_target <= 2'd0;
      target_words <= '0;
    end else begin
      trig_last <= trig;
      write_address <= write_address + 1'b1;

      if (event_close) begin
        delay_running <= 1'b0;
        write_target <= next_target;
        target_words <= '0;
      end else begin
        target_words <= close_words;
        if (event_start) begin
          delay_running <= 1'b1;
          delay_remaining <= post_delay;
        end else if (delay_running) begin
          delay_remaining <= delay_remaining - 1'b1;
        end
      end
    end
  end

  // EVENT RECORDS
  logic [31:0] record_seconds [3];
  logic [26:0] record_cycles [3];
  logic [TRACE_ADDR_BITS-1:0]  record_end [3];
  logic [TRACE_COUNT_BITS-1:0] record_words [3];
  logic [2:0]  record_types [3];

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_record
    logic record_clk;

    trg_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (mbist_mode || (s5_valid && write_target == segment)),
      .test_enable (cg_test_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_seconds[segment] <= 32'd0;
        record_cycles[segment] <= 27'd0;
        record_end[segment] <= '0;
        record_words[segment] <= '0;
        record_types[segment] <= 3'd0;
      end else if (mbist_mode) begin
        record_seconds[segment] <= 32'd0;
        record_cycles[segment] <= 27'd0;
        record_end[segment] <= '0;
        record_words[segment] <= '0;
        record_types[segment] <= 3'd0;
      end else begin
        if (event_start) begin
          record_seconds[segment] <= pps_count;
          record_cycles[segment] <= cycle_count;
          record_types[segment] <= components;
        end else if (delay_running) begin
          record_types[segment] <= record_types[segment] | components;
        end
        if (event_close) begin
          record_end[segment] <= write_address;
          record_words[segment] <= close_words;
        end
      end
    end

    assign event_seconds[32 * segment +: 32] = record_seconds[segment];
    assign event_cycles[27 * segment +: 27] = record_cycles[segment];
    assign event_info[EVENT_INFO_BITS * segment +: EVENT_INFO_BITS] = {record_types[segment], record_words[segment],
                                                                       record_end[segment]};
  end

  // LOST EVENTS
  // A clear and a lost event in one cycle are both carried out, the count after the clear.
  logic lost_clk;

  trg_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lost_clear || event_lost),
    .test_enable (cg_test_enable),
    .gated_clk   (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 16'd0;
    end else if (lost_clear) begin
      lost <= {15'd0, event_lost};
    end else if (lost != 16'hFFFF) begin
      lost <= lost + 16'd1;
    end
  end

  // 1PPS FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_pending <= 1'b0;
    end else if (pps_edge) begin
      pps_pending <= 1'b1;
    end else if (sample) begin
      pps_pending <= 1'b0;
    end
  end

  // WRITE REGISTERS
  logic        write_enable;
  logic [1:0]  write_segment;
  logic [TRACE_ADDR_BITS-1:0] write_address_q;
  logic [31:0] write_word [3];
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_segment <= 2'd0;
    end else begin
      write_enable <= sample;
      write_segment <= write_target;
    end
  end

  trg_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (cg_test_enable),
    .gated_clk   (write_clk)
  );

  for (genvar pmt = 0; pmt < PMTS; pmt++) begin : g_word
    always_ff @(posedge write_clk) begin
      write_word[pmt] <= {s5_raw[72], pps_pending, event_start, s5_shape, s5_tot, s5_thr,
                          s5_saturated[pmt], s5_over[pmt],
                          s5_raw[12 * pmt +: 12], s5_raw[36 + 12 * pmt +: 12]};
    end
  end

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
  end

  // READ PORT
  // A segment is readable from the cycle after its last word was written, so no SRAM is read
  // and written in one cycle.
  logic [2:0]  full_last;
  logic [2:0]  readable;
  logic        trace_hit;
  logic [1:0]  read_pmt;
  logic [1:0]  read_segment;
  logic        segment_readable;
  logic        read_valid;
  logic        read_pending;
  logic [3:0]  read_index;                // 3p + s
  logic [3:0]  read_index_q;
  logic [31:0] sram_word [9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_last <= 3'b000;
    end else begin
      full_last <= full & ~{3{mbist_mode}};
    end
  end

  assign readable = full & full_last;
  assign read_pmt = bus_address[TRACE_ADDR_BITS+3:TRACE_ADDR_BITS+2];
  assign read_segment = bus_address[TRACE_ADDR_BITS+1:TRACE_ADDR_BITS];
  assign trace_hit = trace_window(bus_address);
  assign read_index = {read_pmt, 1'b0} + {2'b00, read_pmt} + {2'b00, read_segment};
  always_comb begin
    case (read_segment)
      2'd0: segment_readable = readable[0];
      2'd1: segment_readable = readable[1];
      2'd2: segment_readable = readable[2];
      default: segment_readable = 1'b0;
    endcase
  end

  assign read_valid = bus_read & trace_hit & ~mbist_mode & (read_pmt != 2'd3) & segment_readable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_index_q <= 4'd0;
    end else if (bus_read) begin
      read_pending <= read_valid;
      read_index_q <= read_index;
    end
  end

  // SRAMS
  for (genvar pmt = 0; pmt < PMTS; pmt++) begin : g_pmt
    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      logic       sram_write;
      logic       sram_read;
      logic [TRACE_ADDR_BITS-1:0] sram_address;

      assign sram_write = write_enable & (write_segment == segment);
      assign sram_read = read_valid & (read_pmt == pmt) & (read_segment == segment);
      assign sram_address = sram_write ? write_address_q : bus_address[TRACE_ADDR_BITS-1:0];

      trg_sram u_sram (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .cg_test_enable (cg_test_enable),
        .write_enable   (sram_write),
        .read_enable    (sram_read),
        .address        (sram_address),
        .write_data     (write_word[pmt]),
        .bist_enable    (sram_bist_en),
        .bist_idle      (bist_idle),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .read_data      (sram_word[3 * pmt + segment])
      );

      assign sram_read_data[32 * (3 * pmt + segment) +: 32] = sram_word[3 * pmt + segment];
    end
  end

  always_comb begin
    trace_read_data = 32'd0;
    for (int index = 0; index < 9; index++) begin
      if (read_pending && read_index_q == 4'(index)) begin
        trace_read_data = sram_word[index];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && readable[write_segment]))
    else $error("trace write into a readable segment");

  assert property (@(posedge clk) disable iff (!rst_n)
    write_target != 2'd3 && !full[write_target] && !(&full))
    else $error("write target is full or not a segment");

endmodule
