  // TRACE DEPTH
  // The build's define gives the words of each trace segment, and every address, count and code that differs between
  // the two chips follows from it.
  localparam int          TRACE_WORDS = `TRACE_WORDS;
  localparam int          ADDRESS_BITS = $clog2(TRACE_WORDS);
  localparam int          COUNT_BITS = ADDRESS_BITS + 1;
  localparam int          MBIST_BITS = 17 + ADDRESS_BITS;       // request, busy, done, pass, 9 flags, SRAM, address
  localparam int          BACKGROUNDS = TRACE_WORDS == 1024 ? 4 : 6;
  localparam logic [31:0] CHIP_ID_VALUE = TRACE_WORDS == 1024 ? 32'h5452_4732 : 32'h5452_4731;
  localparam logic [31:0] IDCODE_VALUE = TRACE_WORDS == 1024 ? 32'h1726_2001 : 32'h1726_1001;

  initial begin
    if (TRACE_WORDS != 512 && TRACE_WORDS != 1024) begin
      $error("TRACE_WORDS is %0d, the chip is built with 512 or 1024", TRACE_WORDS);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // RANDOM NUMBERS
  // The bench draws from its xorshift generators, so that both simulators see the same run. The ADC
  // stream has a generator of its own, so that neither depends on how the two processes are ordered.
  int unsigned rng_state = 32'h2545_f491;
  int unsigned adc_rng_state;

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_word();
    return xorshift(rng_state);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic int adc_random_range(input int low, input int high);
    return low + int'(xorshift(adc_rng_state) % (high - low + 1));
  endfunction

  // ERRORS
  int error_count = 0;

  function automatic void report_error(input string message);
    if (error_count == 0) begin
      $display("BENCH FAIL (first error at %0t)", $realtime);
    end
    error_count++;
    $error("%s", message);
  endfunction

  function automatic void check_equal(input string what, input logic [31:0] got, input logic [31:0] expected,
                             input logic [31:0] mask);
    if ((got & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: expected %08h got %08h (mask %08h)", what, expected & mask, got & mask, mask));
    end
  endfunction

  // CORE CLOCK
  real core_period = 8.51;
  longint core_edges = 0;
  bit  core_clock_hold = 1'b0;         // holds core_clk low, on its own grid

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      $display("note: no +period_ns given, core_clk runs at %0.3f ns", core_period);
    end
    // Start off the ADC and JTAG grids, so no core edge ever meets an edge of theirs.
    #(1.003);
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_clock_hold) begin
        core_clk = ~core_clk;
      end
    end
  end

  realtime core_rise_time;

  always @(posedge core_clk) begin
    core_edges++;
    core_rise_time = $realtime;
  end

  function automatic longint cycles_between(input realtime first, input realtime last);
    return longint'((last - first) / core_period);
  endfunction

  // TCK
  initial begin
    tck = 1'b0;
    #(13.7);
    forever begin
      #50.0;
      tck = ~tck;
    end
  end

  // ADC STREAM
  // Sample n is driven after rising edge n + 2 of the session (counted from rst_n rising) and is
  // assembled on edge n + 3. A vector enters its holding bank on the rising edge after its assembly
  // edge (sample register, then bank), so a stop flag on sample n lengthens the low phase before the
  // assembly edge of n + 1: vector n - 1 has then crossed, and n is the first to cross after the stop.
  localparam int CROSSING_EDGES = 1;
  logic [71:0] stim_vector [$];          // H1 L1 H2 L2 H3 L3, H1 at [71:60]
  bit          stim_stop [$];
  bit          session_on = 1'b0;
  int          adc_rises = 0;
  longint      assembly_edge [$];        // core edges counted at the assembly edge of sample n
  realtime     assembly_time [$];
  bit          adc_hold = 1'b0;
  bit          adc_held = 1'b0;
  int          hold_after_sample = -1;
  realtime     adc_edge_time;            // last rising edge

  function automatic logic [71:0] vector_for(input int sample);
    logic [71:0] vector;
    if (session_on && sample >= 0 && stim_vector.size() > 0) begin
      if (sample < stim_vector.size()) begin
        return stim_vector[sample];
      end
      return stim_vector[stim_vector.size() - 1];
    end
    vector = {xorshift(adc_rng_state), xorshift(adc_rng_state), xorshift(adc_rng_state)};
    return vector;
  endfunction

  task automatic drive_adc_bits(input logic [71:0] vector, input bit upper);
    int base;
    base = upper ? 6 : 0;
    pmt1_high = vector[60 + base +: 6];
    pmt1_low = vector[48 + base +: 6];
    pmt2_high = vector[36 + base +: 6];
    pmt2_low = vector[24 + base +: 6];
    pmt3_high = vector[12 + base +: 6];
    pmt3_low = vector[0 + base +: 6];
  endtask

  initial begin : adc_stream
    real delay;
    logic [71:0] vector;
    int sample;
    // Seeded here and not at its declaration, because the simulator makes a variable that only this process uses
    // a local of the process and drops its initial value, which left the generator at 0.
    adc_rng_state = 32'h6a09_e667;
    adc_clk = 1'b0;
    drive_adc_bits('0, 1'b1);
    drive_adc_bits('0, 1'b0);
    #(5.3);
    forever begin
      if (adc_hold) begin
        adc_held = 1'b1;
        wait (!adc_hold);
        adc_held = 1'b0;
        #(7.1);
      end
      adc_clk = 1'b1;
      adc_edge_time = $realtime;
      if (rst_n !== 1'b1) begin
        adc_rises = 0;
      end else begin
        adc_rises++;
      end
      if (session_on && adc_rises >= 3) begin
        assembly_edge.push_back(core_edges);
        assembly_time.push_back($realtime);
        if (assembly_edge.size() - 1 == hold_after_sample) begin
          adc_hold = 1'b1;
        end
      end
      sample = adc_rises - 2;
      vector = vector_for(adc_rises >= 2 ? sample : -1);
      delay = adc_random_range(1500, 4500) / 1000.0;
      #(delay);
      drive_adc_bits(vector, 1'b1);
      #(12.5 - delay);
      adc_clk = 1'b0;
      delay = adc_random_range(1500, 4500) / 1000.0;
      #(delay);
      drive_adc_bits(vector, 1'b0);
      #(12.5 - delay);
      if (session_on && sample >= CROSSING_EDGES && sample - CROSSING_EDGES < stim_stop.size() &&
          stim_stop[sample - CROSSING_EDGES]) begin
        #100.0;
      end
    end
  end

  function automatic int samples_assembled();
    return assembly_edge.size();
  endfunction

  // SPI MASTER
  // Mode 0 at 10 MHz. MOSI changes 5 ns after SCK falls, and MISO is taken on the rising edge.
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ = 8'h03;

  logic [31:0] spi_data [$];             // words to write, then words read
  longint      spi_last_rise_edge;       // core edges at the last rising SCK edge of a frame
  longint      spi_address_edge;         // core edges at the rising edge of the last address bit
  longint      spi_data_edge;            // core edges at the rising edge of the first data bit
  int          spi_last_rise_sample;     // samples assembled by then
  bit          spi_quiet_check = 1'b0;     // on once a reset has acted
  longint      spi_fall_edges;           // core edges at the last falling SCK edge
  bit          spi_in_frame = 1'b0;

  // Frames are sent by one engine process, so the frame code exists once however many callers it has.
  logic [7:0]  spi_request_command;
  logic [15:0] spi_request_address;
  int          spi_request_words;
  int          spi_request_cut;
  bit          spi_request = 1'b0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int words,
                           input int cut_bits);
    wait (!spi_request);
    spi_request_command = command;
    spi_request_address = address;
    spi_request_words = words;
    spi_request_cut = cut_bits;
    spi_request = 1'b1;
    wait (!spi_request);
  endtask

  initial begin : spi_engine
    int total;
    logic [31:0] word;
    logic [31:0] read_words [$];
    logic early;
    logic [55:0] header;
    logic [7:0] command;
    logic [15:0] address;
    forever begin
      wait (spi_request);
      command = spi_request_command;
      address = spi_request_address;
      read_words.delete();
      total = 24 + 32 * spi_request_words;
      if (spi_request_cut >= 0 && spi_request_cut < total) begin
        total = spi_request_cut;
      end
      header = {command, address, 32'h0};
      spi_in_frame = 1'b1;
      spi_cs_n = 1'b0;
      #55.0;
      for (int index = 0; index < total; index++) begin
        if (index < 24) begin
          spi_mosi = header[55 - index];
        end else if (command == SPI_WRITE && (index - 24) / 32 < spi_data.size()) begin
          spi_mosi = spi_data[(index - 24) / 32][31 - (index - 24) % 32];
        end else begin
          spi_mosi = 1'b0;
        end
        #35.0;
        early = spi_miso;
        #10.0;
        spi_sck = 1'b1;
        spi_last_rise_edge = core_edges;
        spi_last_rise_sample = samples_assembled();
        if (index == 23) begin
          spi_address_edge = core_edges;
        end
        if (index == 24) begin
          spi_data_edge = core_edges;
        end
        if (early !== spi_miso) begin
          report_error($sformatf("spi: MISO changed later than 36 ns after SCK fell (bit %0d of frame %02h %04h)",
                                 index, command, address));
        end
        if (command == SPI_READ && index >= 24) begin
          word[31 - (index - 24) % 32] = spi_miso;
          if ((index - 24) % 32 == 31) begin
            read_words.push_back(word);
          end
        end else if (spi_miso !== 1'b0) begin
          report_error($sformatf("spi: MISO is %b outside the data of a read (bit %0d of frame %02h %04h)",
                                 spi_miso, index, command, address));
        end
        #50.0;
        spi_sck = 1'b0;
        spi_fall_edges = core_edges;
        #5.0;
      end
      spi_mosi = 1'b0;
      #95.0;
      spi_in_frame = 1'b0;
      spi_cs_n = 1'b1;
      #100.0;
      if (command == SPI_READ) begin
        spi_data = read_words;
      end
      spi_request = 1'b0;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    spi_data.delete();
    spi_data.push_back(data);
    spi_frame(SPI_WRITE, address, 1, -1);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    spi_frame(SPI_READ, address, 1, -1);
    data = spi_data[0];
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    check_equal($sformatf("%s (register %04h)", what, address), data, expected, mask);
  endtask

  // MISO changes on the third core edge after SCK falls
  always @(spi_miso) begin
    if (spi_quiet_check && spi_in_frame && rst_n === 1'b1 && test_mode === 1'b0 &&
        (core_edges != spi_fall_edges + 3 || $realtime != core_rise_time)) begin
      report_error($sformatf("spi: MISO changed to %b %0d core edges after SCK fell, expected on the third",
                             spi_miso, core_edges - spi_fall_edges));
    end
  end

  // MISO outside frames
  int cs_high_cycles = 0;

  always @(negedge core_clk) begin
    if (spi_cs_n === 1'b1) begin
      cs_high_cycles++;
    end else begin
      cs_high_cycles = 0;
    end
    if (spi_quiet_check && test_mode === 1'b0 && cs_high_cycles > 5 && spi_miso !== 1'b0) begin
      report_error($sformatf("spi: MISO is %b while spi_cs_n is high", spi_miso));
    end
  end

  // JTAG MASTER
  // TMS and TDI change 10 ns after TCK rises and TDO is taken on the rising edge. A copy of the TAP
  // state shows where TDO must be released, which reads 1 through the board's pull-up.
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  tap_state_t tap_previous = TAP_RESET;  // state before the last rising TCK edge
  realtime    tap_capture_time;
  int         tap_release_edges = 0;
  bit         tdo_check = 1'b0;
  realtime    tap_update_time;        // falling TCK edge in Update-DR or Update-IR
  longint     tap_update_edges;       // core edges counted at that edge

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state <= TAP_RESET;
      tap_previous <= TAP_RESET;
      tap_release_edges <= 0;
    end else begin
      tap_previous <= tap_state;
      if (tdo_check && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b1) begin
        report_error($sformatf("jtag: TDO is %b in state %s, expected 1 from the pull-up", tdo, tap_state.name()));
      end
      if (tap_release_edges < 2) begin
        // still held in Test-Logic-Reset by the synchronizer, TMS high
        tap_release_edges <= tap_release_edges + 1;
      end else begin
        tap_state <= tap_next(tap_state, tms);
      end
    end
  end

  // BOARD PULL-UP ON TDO
  // A weak driver stands for the pull-up. The probe turns it into a pull-down for 1 ns, 25 ns after each TCK edge,
  // because only a level that holds against both pulls shows that the pad drives tdo. The enable changes on the
  // falling edge, so in the first half of a state tdo is driven only if the state before was Shift-IR or Shift-DR.
  logic tdo_pull = 1'b1;

  assign (weak0, weak1) tdo = tdo_pull;

  task automatic tdo_drive_check(input bit driven, input string where);
    logic with_pull_up;
    logic with_pull_down;
    with_pull_up = tdo;
    tdo_pull = 1'b0;
    #1.0;
    with_pull_down = tdo;
    tdo_pull = 1'b1;
    if (driven && with_pull_up !== with_pull_down) begin
      report_error($sformatf("jtag: TDO released %s, expected driven", where));
    end else if (!driven && (with_pull_up !== 1'b1 || with_pull_down !== 1'b0)) begin
      report_error($sformatf("jtag: TDO driven to %b %s, expected released", with_pull_down, where));
    end
  endtask

  bit tdo_probed [16];                   // TAP states in which the probe ran after the falling edge

  function automatic bit tap_shifting(input tap_state_t state);
    return state == TAP_SHIFT_DR || state == TAP_SHIFT_IR;
  endfunction

  always @(negedge tck) begin
    if (tdo_check) begin
      #25.0;
      if (tdo_check) begin
        tdo_probed[int'(tap_state)] = 1'b1;
        tdo_drive_check(tap_shifting(tap_state), $sformatf("after the falling TCK edge in state %s",
                                                           tap_state.name()));
      end
    end
  end

  always @(posedge tck) begin
    if (tdo_check) begin
      #25.0;
      if (tdo_check && trst_n === 1'b1) begin
        tdo_drive_check(tap_shifting(tap_previous), $sformatf("after the rising TCK edge from %s into %s",
                                                              tap_previous.name(), tap_state.name()));
      end
    end
  end

  task automatic jtag_step(input logic mode, input logic data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    #10.0;
  endtask

  task automatic jtag_align();
    @(posedge tck);
    #10.0;
  endtask

  task automatic jtag_idle(input int cycles);
    logic unused;
    for (int index = 0; index < cycles; index++) begin
      jtag_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic jtag_reset_by_tms();
    logic unused;
    for (int index = 0; index < 5; index++) begin
      jtag_step(1'b1, 1'b0, unused);
    end
    jtag_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a scan back to Run-Test/Idle; bits go LSB first. One engine process
  // runs the scans.
  localparam int JTAG_MAX_BITS = 128;

  bit                       jtag_request = 1'b0;
  bit                       jtag_request_instruction;
  int                       jtag_request_length;
  logic [JTAG_MAX_BITS-1:0] jtag_request_in;
  logic [JTAG_MAX_BITS-1:0] jtag_result;

  task automatic jtag_scan_wide(input bit instruction, input int length, input logic [JTAG_MAX_BITS-1:0] data_in,
                                output logic [JTAG_MAX_BITS-1:0] data_out);
    wait (!jtag_request);
    jtag_request_instruction = instruction;
    jtag_request_length = length;
    jtag_request_in = data_in;
    jtag_request = 1'b1;
    wait (!jtag_request);
    data_out = jtag_result;
  endtask

  task automatic jtag_scan(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    logic [JTAG_MAX_BITS-1:0] wide;
    jtag_scan_wide(instruction, length, {64'h0, data_in}, wide);
    data_out = wide[63:0];
  endtask

  initial begin : jtag_engine
    logic bit_out;
    forever begin
      wait (jtag_request);
      jtag_result = '0;
      jtag_step(1'b1, 1'b0, bit_out);
      if (jtag_request_instruction) begin
        jtag_step(1'b1, 1'b0, bit_out);
      end
      jtag_step(1'b0, 1'b0, bit_out);
      tap_capture_time = $realtime + 90.0;
      jtag_step(1'b0, 1'b0, bit_out);
      for (int index = 0; index < jtag_request_length; index++) begin
        jtag_step(index == jtag_request_length - 1, jtag_request_in[index], bit_out);
        jtag_result[index] = bit_out;
      end
      jtag_step(1'b1, 1'b0, bit_out);
      // The update registers take their new value on the falling TCK edge in the Update state.
      @(negedge tck);
      tap_update_time = $realtime;
      tap_update_edges = core_edges;
      jtag_step(1'b0, 1'b0, bit_out);
      jtag_request = 1'b0;
    end
  end

  task automatic jtag_instruction(input logic [3:0] code);
    logic [63:0] captured;
    jtag_scan(1'b1, 4, {60'h0, code}, captured);
    check_equal("jtag: Capture-IR pattern", {28'h0, captured[3:0]}, 32'h1, 32'hF);
  endtask
