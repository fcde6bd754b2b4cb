// March C- memory BIST of the nine trace SRAMs, run in parallel.
module trg_mbist
  import trg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test_enable,
  input  logic         request,           // TCK domain

  output logic         mbist_mode,
  output logic         sram_bist_en,      // A_BIST_EN of every SRAM
  output logic         bist_idle,
  output logic         bist_write,
  output logic         bist_read,
  output logic [TRACE_ADDR_BITS-1:0] bist_address,
  output logic [31:0]  bist_data,
  input  logic [287:0] sram_read_data,    // SRAM (p, s) at [32(3p + s) +: 32]

  output logic         busy,
  output logic         done,
  output logic [MBIST_RESULT_BITS-1:0] result   // {first address, first SRAM, fail flags, pass}
);

  // REQUEST CROSSING
  logic request_sync;

  trg_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    DRAIN,
    FINISHED,
    LEAVE,
    RESUME
  } mbist_state_t;

  // The 1024-word build drops the last two backgrounds to stay under 50,000 cycles. The four it keeps still set
  // every pair of bits up to seven positions apart to opposite values.
  localparam int BACKGROUNDS = (TRACE_WORDS == 1024) ? 4 : 6;
  localparam logic [TRACE_ADDR_BITS-1:0] LAST_ADDRESS = TRACE_ADDR_BITS'(TRACE_WORDS - 1);

  mbist_state_t state;
  logic [2:0]   background;
  logic [2:0]   element;
  logic [TRACE_ADDR_BITS-1:0] address_count;
  logic         second_op;
  logic [1:0]   drain_count;
  logic         last_op;
  logic         two_ops;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign last_op = (background == 3'(BACKGROUNDS - 1)) && (element == 3'd5) && (address_count == LAST_ADDRESS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mbist_mode <= 1'b0;
      sram_bist_en <= 1'b0;
      bist_idle <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ENTER;
            mbist_mode <= 1'b1;
            bist_idle <= 1'b1;
            busy <= 1'b1;
          end
        end
        ENTER: begin
          state <= SETTLE;
          sram_bist_en <= 1'b1;
        end
        SETTLE: begin
          if (!request_sync) begin
            state <= LEAVE;
            busy <= 1'b0;
          end else begin
            state <= RUN;
            bist_idle <= 1'b0;
          end
        end
        RUN: begin
          if (!request_sync) begin
            state <= LEAVE;
            bist_idle <= 1'b1;
            busy <= 1'b0;
          end else if (last_op) begin
            state <= DRAIN;
            drain_count <= 2'd0;
          end
        end
        DRAIN: begin
          if (!request_sync) begin
            state <= LEAVE;
            bist_idle <= 1'b1;
            busy <= 1'b0;
          end else if (drain_count == 2'd2) begin
            state <= FINISHED;
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            drain_count <= drain_count + 2'd1;
          end
        end
        FINISHED: begin
          if (!request_sync) begin
            state <= LEAVE;
            bist_idle <= 1'b1;
            done <= 1'b0;
          end
        end
        LEAVE: begin
          state <= RESUME;
          sram_bist_en <= 1'b0;
        end
        RESUME: begin
          state <= IDLE;
          mbist_mode <= 1'b0;
          bist_idle <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ENGINE CLOCK GATE
  // Counters, operation and compare registers run only in MBIST mode. The sequence, the request
  // synchronizer and the result stay on the free-running clock, because the engine leaves IDLE on
  // an edge at which mbist_mode is still low.
  logic engine_clk;

  trg_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (mbist_mode),
    .test_enable (cg_test_enable),
    .gated_clk   (engine_clk)
  );

  // MARCH COUNTERS
  // Elements: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 3'd0;
      element <= 3'd0;
      address_count <= '0;
      second_op <= 1'b0;
    end else if (state != RUN) begin
      background <= 3'd0;
      element <= 3'd0;
      address_count <= '0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      address_count <= address_count + 1'b1;
      if (address_count == LAST_ADDRESS) begin
        if (element == 3'd5) begin
          element <= 3'd0;
          background <= background + 3'd1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // OPERATION
  logic        op_read;
  logic        op_value;                  // 1 stands for the background
  logic        op_down;
  logic [31:0] background_word;

  assign op_read = (element != 3'd0) && !second_op;
  assign op_value = op_read ? (element == 3'd2 || element == 3'd4)
                            : (element == 3'd1 || element == 3'd3);
  assign op_down = (element == 3'd3) || (element == 3'd4);

  always_comb begin
    case (background)
      3'd0: background_word = 32'h0000_0000;
      3'd1: background_word = 32'h5555_5555;
      3'd2: background_word = 32'h3333_3333;
      3'd3: background_word = 32'h0F0F_0F0F;
      3'd4: background_word = 32'h00FF_00FF;
      default: background_word = 32'h0000_FFFF;
    endcase
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data <= 32'd0;
    end else if (state == RUN) begin
      bist_write <= !op_read;
      bist_read <= op_read;
      bist_address <= op_down ? ~address_count : address_count;
      bist_data <= op_value ? background_word : ~background_word;
    end else begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end
  end

  // COMPARE PIPELINE
  // The macro answers in the cycle after the operation and the wrapper registers that, so
  // read data is compared two cycles after the operation reached the macro.
  logic        compare_valid_macro;
  logic        compare_valid;
  logic [TRACE_ADDR_BITS-1:0] address_macro;
  logic [TRACE_ADDR_BITS-1:0] compare_address;
  logic [31:0] expected_macro;
  logic [31:0] expected;
  logic [8:0]  mismatch;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid_macro <= 1'b0;
      compare_valid <= 1'b0;
      address_macro <= '0;
      compare_address <= '0;
    end else begin
      compare_valid_macro <= bist_read & ~bist_idle;
      compare_valid <= compare_valid_macro;
      address_macro <= bist_address;
      compare_address <= address_macro;
    end
  end

  always_ff @(posedge engine_clk) begin
    expected_macro <= bist_data;
    expected <= expected_macro;
  end

  for (genvar macro = 0; macro < 9; macro++) begin : g_compare
    assign mismatch[macro] = compare_valid && (sram_read_data[32 * macro +: 32] != expected);
  end

  // RESULT
  logic [8:0] fail_flags;
  logic [3:0] first_macro;
  logic [TRACE_ADDR_BITS-1:0] first_address;
  logic       failed;
  logic [3:0] lowest_mismatch;

  always_comb begin
    lowest_mismatch = 4'd0;
    for (int macro = 8; macro >= 0; macro--) begin
      if (mismatch[macro]) begin
        lowest_mismatch = 4'(macro);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= 9'd0;
      first_macro <= 4'd0;
      first_address <= '0;
      failed <= 1'b0;
    end else if (state == ENTER) begin
      fail_flags <= 9'd0;
      first_macro <= 4'd0;
      first_address <= '0;
      failed <= 1'b0;
    end else if (|mismatch) begin
      fail_flags <= fail_flags | mismatch;
      if (!failed) begin
        failed <= 1'b1;
        first_macro <= lowest_mismatch;
        first_address <= compare_address;
      end
    end
  end

  assign result = {first_address, first_macro, fail_flags, done & ~failed};

endmodule
