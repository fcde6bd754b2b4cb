// Register file behind the SPI slave.
module trg_regs
  import trg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test_enable,

  // BUS
  input  logic         bus_read,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [17:0]  bus_write_data,
  output logic [31:0]  bus_read_data,
  input  logic [31:0]  trace_read_data,

  // CONFIGURATION
  output logic         thr_en,
  output logic         tot_en,
  output logic         shape_en,
  output logic         thr_3of3,
  output logic         shape_3of3,
  output logic [1:0]   tot_pmts,
  output logic [TRACE_ADDR_BITS-1:0] post_delay,
  output logic [11:0]  sat_level,
  output logic [9:0]   gain_ratio,
  output logic [3:0]   base_shift,
  output logic [15:0]  freeze_limit,
  output logic [53:0]  threshold,         // PMT p at [18p +: 18]
  output logic [6:0]   tot_occupancy,
  output logic [15:0]  shape_min,
  output logic [49:0]  shape_lower,       // k = 2..6 at [10(k-2) +: 10]
  output logic [49:0]  shape_upper,

  // COMMANDS
  output logic [2:0]   release_segments,
  output logic         lost_clear,

  // STATUS
  input  logic [2:0]   full,
  input  logic [1:0]   write_target,
  input  logic         delay_running,
  input  logic         vectors_accepted,
  input  logic         mbist_mode,
  input  logic [15:0]  lost,
  input  logic [31:0]  pps_count,
  input  logic [26:0]  last_second,
  input  logic [26:0]  cycle_count,
  input  logic [95:0]  event_seconds,     // segment s at [32s +: 32]
  input  logic [80:0]  event_cycles,      // segment s at [27s +: 27]
  input  logic [SEGMENTS*EVENT_INFO_BITS-1:0] event_info,   // segment s at [EVENT_INFO_BITS * s +: EVENT_INFO_BITS]
  input  logic [143:0] baseline           // 2p + g at [24(2p + g) +: 24]
);

  // WRITE DECODE
  logic config_write;
  logic config_clk;
  logic reset_done;                      // 0 keeps the gate open while in reset

  assign config_write = bus_write
                      & ((bus_address == ADDR_CONTROL)
                       | (bus_address == ADDR_POST_DELAY)
                       | (bus_address == ADDR_SAT_LEVEL)
                       | (bus_address == ADDR_GAIN_RATIO)
                       | (bus_address == ADDR_BASE_SHIFT)
                       | (bus_address == ADDR_FREEZE_LIMIT)
                       | (bus_address == ADDR_THRESHOLD)
                       | (bus_address == ADDR_THRESHOLD + 16'd1)
                       | (bus_address == ADDR_THRESHOLD + 16'd2)
                       | (bus_address == ADDR_TOT_OCCUPANCY)
                       | (bus_address == ADDR_SHAPE_MIN)
                       | ((bus_address[15:3] == ADDR_SHAPE_LOWER[15:3]) & (bus_address[2:0] <= 3'd4))
                       | ((bus_address[15:3] == ADDR_SHAPE_UPPER[15:3]) & (bus_address[2:0] <= 3'd4)));

  // The gate stays open during reset so that the registers see clock edges there too. Simulators
  // that start at a constant low reset apply it only on such an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  trg_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~reset_done),
    .test_enable (cg_test_enable),
    .gated_clk   (config_clk)
  );

  // CONFIGURATION REGISTERS
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_en <= 1'b0;
      tot_en <= 1'b0;
      shape_en <= 1'b0;
      thr_3of3 <= 1'b0;
      shape_3of3 <= 1'b0;
      tot_pmts <= 2'd0;
      post_delay <= '0;
      sat_level <= 12'd4095;
      gain_ratio <= 10'd512;
      base_shift <= 4'd6;
      freeze_limit <= 16'd256;
      threshold <= {3{18'd262143}};
      tot_occupancy <= 7'd120;
      shape_min <= 16'd0;
      shape_lower <= 50'd0;
      shape_upper <= 50'd0;
    end else if (bus_write) begin
      case (bus_address)
        ADDR_CONTROL: begin
          thr_en <= bus_write_data[0];
          tot_en <= bus_write_data[1];
          shape_en <= bus_write_data[2];
          thr_3of3 <= bus_write_data[3];
          shape_3of3 <= bus_write_data[4];
          tot_pmts <= bus_write_data[6:5];
        end
        ADDR_POST_DELAY: post_delay <= bus_write_data[TRACE_ADDR_BITS-1:0];
        ADDR_SAT_LEVEL: sat_level <= bus_write_data[11:0];
        ADDR_GAIN_RATIO: gain_ratio <= bus_write_data[9:0];
        ADDR_BASE_SHIFT: base_shift <= bus_write_data[3:0];
        ADDR_FREEZE_LIMIT: freeze_limit <= bus_write_data[15:0];
        ADDR_THRESHOLD: threshold[17:0] <= bus_write_data[17:0];
        ADDR_THRESHOLD + 16'd1: threshold[35:18] <= bus_write_data[17:0];
        ADDR_THRESHOLD + 16'd2: threshold[53:36] <= bus_write_data[17:0];
        ADDR_TOT_OCCUPANCY: tot_occupancy <= bus_write_data[6:0];
        ADDR_SHAPE_MIN: shape_min <= bus_write_data[15:0];
        ADDR_SHAPE_LOWER: shape_lower[9:0] <= bus_write_data[9:0];
        ADDR_SHAPE_LOWER + 16'd1: shape_lower[19:10] <= bus_write_data[9:0];
        ADDR_SHAPE_LOWER + 16'd2: shape_lower[29:20] <= bus_write_data[9:0];
        ADDR_SHAPE_LOWER + 16'd3: shape_lower[39:30] <= bus_write_data[9:0];
        ADDR_SHAPE_LOWER + 16'd4: shape_lower[49:40] <= bus_write_data[9:0];
        ADDR_SHAPE_UPPER: shape_upper[9:0] <= bus_write_data[9:0];
        ADDR_SHAPE_UPPER + 16'd1: shape_upper[19:10] <= bus_write_data[9:0];
        ADDR_SHAPE_UPPER + 16'd2: shape_upper[29:20] <= bus_write_data[9:0];
        ADDR_SHAPE_UPPER + 16'd3: shape_upper[39:30] <= bus_write_data[9:0];
        ADDR_SHAPE_UPPER + 16'd4: shape_upper[49:40] <= bus_write_data[9:0];
        default: ;
      endcase
    end
  end

  // COMMAND STROBES
  // A release acts in the cycle of the write, so these are not registered.
  assign release_segments = (bus_write && bus_address == ADDR_RELEASE) ? bus_write_data[2:0] : 3'd0;
  assign lost_clear = bus_write && bus_address == ADDR_LOST;

  // READ MULTIPLEXER
  logic [31:0] register_value;
  logic [31:0] read_register;
  logic        read_trace;
  always_comb begin
    register_value = 32'd0;
    if (bus_address == ADDR_CHIP_ID) begin
      register_value = CHIP_ID;
    end else if (bus_address == ADDR_CONTROL) begin
      register_value[6:0] = {tot_pmts, shape_3of3, thr_3of3, shape_en, tot_en, thr_en};
    end else if (bus_address == ADDR_STATUS) begin
      register_value[7:0] = {mbist_mode, vectors_accepted, delay_running, write_target, full};
    end else if (bus_address == ADDR_LOST) begin
      register_value[15:0] = lost;
    end else if (bus_address == ADDR_POST_DELAY) begin
      register_value[TRACE_ADDR_BITS-1:0] = post_delay;
    end else if (bus_address == ADDR_SAT_LEVEL) begin
      register_value[11:0] = sat_level;
    end else if (bus_address == ADDR_GAIN_RATIO) begin
      register_value[9:0] = gain_ratio;
    end else if (bus_address == ADDR_BASE_SHIFT) begin
      register_value[3:0] = base_shift;
    end else if (bus_address == ADDR_FREEZE_LIMIT) begin
      register_value[15:0] = freeze_limit;
    end else if (bus_address == ADDR_THRESHOLD) begin
      register_value[17:0] = threshold[17:0];
    end else if (bus_address == ADDR_THRESHOLD + 16'd1) begin
      register_value[17:0] = threshold[35:18];
    end else if (bus_address == ADDR_THRESHOLD + 16'd2) begin
      register_value[17:0] = threshold[53:36];
    end else if (bus_address == ADDR_TOT_OCCUPANCY) begin
      register_value[6:0] = tot_occupancy;
    end else if (bus_address == ADDR_SHAPE_MIN) begin
      register_value[15:0] = shape_min;
    end else if (bus_address[15:3] == ADDR_SHAPE_LOWER[15:3]) begin
      case (bus_address[2:0])
        3'd0: register_value[9:0] = shape_lower[9:0];
        3'd1: register_value[9:0] = shape_lower[19:10];
        3'd2: register_value[9:0] = shape_lower[29:20];
        3'd3: register_value[9:0] = shape_lower[39:30];
        3'd4: register_value[9:0] = shape_lower[49:40];
        default: ;
      endcase
    end else if (bus_address[15:3] == ADDR_SHAPE_UPPER[15:3]) begin
      case (bus_address[2:0])
        3'd0: register_value[9:0] = shape_upper[9:0];
        3'd1: register_value[9:0] = shape_upper[19:10];
        3'd2: register_value[9:0] = shape_upper[29:20];
        3'd3: register_value[9:0] = shape_upper[39:30];
        3'd4: register_value[9:0] = shape_upper[49:40];
        default: ;
      endcase
    end else if (bus_address == ADDR_PPS_COUNT) begin
      register_value = pps_count;
    end else if (bus_address == ADDR_LAST_SECOND) begin
      register_value[26:0] = last_second;
    end else if (bus_address == ADDR_CYCLE_COUNT) begin
      register_value[26:0] = cycle_count;
    end else if (bus_address[15:4] == ADDR_EVENT[15:4]) begin
      case (bus_address[3:0])
        4'h0: register_value = event_seconds[31:0];
        4'h1: register_value[26:0] = event_cycles[26:0];
        4'h2: register_value[EVENT_INFO_BITS-1:0] = event_info[0 +: EVENT_INFO_BITS];
        4'h4: register_value = event_seconds[63:32];
        4'h5: register_value[26:0] = event_cycles[53:27];
        4'h6: register_value[EVENT_INFO_BITS-1:0] = event_info[EVENT_INFO_BITS +: EVENT_INFO_BITS];
        4'h8: register_value = event_seconds[95:64];
        4'h9: register_value[26:0] = event_cycles[80:54];
        4'hA: register_value[EVENT_INFO_BITS-1:0] = event_info[2 * EVENT_INFO_BITS +: EVENT_INFO_BITS];
        default: ;
      endcase
    end else if (bus_address[15:3] == ADDR_BASELINE[15:3]) begin
      case (bus_address[2:0])
        3'd0: register_value[23:0] = baseline[23:0];
        3'd1: register_value[23:0] = baseline[47:24];
        3'd2: register_value[23:0] = baseline[71:48];
        3'd3: register_value[23:0] = baseline[95:72];
        3'd4: register_value[23:0] = baseline[119:96];
        3'd5: register_value[23:0] = baseline[143:120];
        default: ;
      endcase
    end
  end

  // READ REGISTER
  logic read_clk;

  trg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (bus_read),
    .test_enable (cg_test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register <= 32'd0;
      read_trace <= 1'b0;
    end else begin
      read_register <= register_value;
      read_trace <= trace_window(bus_address);
    end
  end

  assign bus_read_data = read_trace ? trace_read_data : read_register;

endmodule
