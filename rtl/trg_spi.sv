// Mode-0 SPI slave, oversampled on the core clock, with a register bus.
module trg_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test_enable,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        bus_read,          // one cycle, read of bus_address
  output logic        bus_write,         // one cycle, write of bus_write_data
  output logic [15:0] bus_address,
  output logic [17:0] bus_write_data,    // registers hold 18 bits at most
  input  logic [31:0] bus_read_data      // valid from the second cycle after bus_read
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  // INPUT SYNCHRONIZERS
  logic sck_sync;
  logic cs_n_sync;
  logic mosi_sync;
  logic sck_last;
  logic cs_n_last;
  logic cs_n_armed;
  logic sck_rise;
  logic sck_fall;
  logic frame_start;

  trg_sync #(
    .WIDTH (3)
  ) u_input_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in ({spi_sck, spi_cs_n, spi_mosi}),
    .sync_out ({sck_sync, cs_n_sync, mosi_sync})
  );

  always_ff @(posedge clk) begin
    sck_last <= sck_sync;
  end

  // A frame starts only on a fall of chip select after a high level that the synchronizer took at
  // or after the release edge. The follower therefore reads low through reset and the first cycle
  // after it, which drops a frame whose chip select fell before the core left reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_n_armed <= 1'b0;
      cs_n_last <= 1'b0;
    end else begin
      cs_n_armed <= 1'b1;
      cs_n_last <= cs_n_sync & cs_n_armed;
    end
  end

  assign sck_rise = sck_sync & ~sck_last;
  assign sck_fall = ~sck_sync & sck_last;
  assign frame_start = ~cs_n_sync & cs_n_last;

  // FRAME STATE
  logic        frame_active;
  logic [4:0]  header_count;             // rising edges of command and address, up to 24
  logic [4:0]  word_bit;                 // rising edges within the current data word
  logic [16:0] shift_in;                 // the last bits received, as many as a register holds
  logic [17:0] shift_next;
  logic [7:0]  command;
  logic [15:0] address;
  logic [30:0] shift_out;
  logic        data_phase;
  logic        read_shift;
  logic        frame_clk;

  assign shift_next = {shift_in, mosi_sync};
  assign data_phase = (header_count == 5'd24);
  assign read_shift = frame_active && sck_fall && data_phase && command == COMMAND_READ;

  // The frame registers load only on an SCK edge in a frame, at the start of a frame, in the cycle
  // after a bus strobe to clear it, and in the first cycle after chip select rises to clear the
  // frame state. In every other cycle the block below keeps every register as it is.
  logic frame_load;

  assign frame_load = frame_start || (cs_n_sync && !cs_n_last) || bus_read || bus_write
                    || (frame_active && (sck_rise || sck_fall));

  trg_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (cg_test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      header_count <= 5'd0;
      word_bit <= 5'd0;
      shift_in <= 17'd0;
      command <= 8'd0;
      address <= 16'd0;
      shift_out <= 31'd0;
      bus_read <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= 16'd0;
      bus_write_data <= 18'd0;
    end else begin
      bus_read <= 1'b0;
      bus_write <= 1'b0;

      if (cs_n_sync) begin
        frame_active <= 1'b0;
        header_count <= 5'd0;
        word_bit <= 5'd0;
        command <= 8'd0;
      end else if (frame_start) begin
        frame_active <= 1'b1;
        header_count <= 5'd0;
        word_bit <= 5'd0;
        command <= 8'd0;
      end else if (frame_active && sck_rise) begin
        shift_in <= shift_next[16:0];

        // Command and address
        if (!data_phase) begin
          header_count <= header_count + 5'd1;
          if (header_count == 5'd7) begin
            command <= shift_next[7:0];
          end
          if (header_count == 5'd23) begin
            address <= shift_next[15:0];
            if (command == COMMAND_READ) begin
              bus_read <= 1'b1;
              bus_address <= shift_next[15:0];
            end
          end

        // Data words
        end else begin
          word_bit <= word_bit + 5'd1;
          if (word_bit == 5'd31 && command == COMMAND_WRITE) begin
            bus_write <= 1'b1;
            bus_address <= address;
            bus_write_data <= shift_next;
            address <= address + 16'd1;
          end
        end

      // Read data out, next word fetched as soon as this one is loaded
      end else if (read_shift) begin
        if (word_bit == 5'd0) begin
          shift_out <= bus_read_data[30:0];
          address <= address + 16'd1;
          bus_read <= 1'b1;
          bus_address <= address + 16'd1;
        end else begin
          shift_out <= {shift_out[29:0], 1'b0};
        end
      end
    end
  end

  // READ DATA OUT
  // spi_miso stays on the free-running clock, so that it is cleared while chip select is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else if (cs_n_sync || frame_start) begin
      spi_miso <= 1'b0;
    end else if (read_shift) begin
      spi_miso <= (word_bit == 5'd0) ? bus_read_data[31] : shift_out[30];
    end
  end

endmodule
