// IEEE 1149.1 test access port with the boundary-scan, IDCODE, BYPASS and MBIST registers.
module trg_tap
  import trg_pkg::*;
(
  input  logic        tck,
  input  logic        rst_n,             // trst_n after its synchronizer
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,

  output logic        boundary_capture,  // rising tck
  output logic        boundary_shift,    // rising tck
  output logic        boundary_update,   // falling tck
  output logic        extest_select,
  input  logic        boundary_out,      // cell 0

  output logic        mbist_request,
  input  logic [MBIST_REGISTER_BITS-1:1] mbist_status   // after its crossing: {address, macro, flags, pass, done, busy}
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_EXTEST = 4'b0000;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SAMPLE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_MBIST = 4'b1000;

  tap_state_t state;
  tap_state_t state_next;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction_shift <= 4'd0;
    end else begin
      case (state)
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        default: ;
      endcase
    end
  end

  // The instruction takes its new value on the falling TCK edge in Update-IR and Test-Logic-Reset, as IEEE 1149.1
  // asks.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTRUCTION_IDCODE;
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // EXTEST SELECT
  // The output multiplexers take their select from this flop, never from a decode of the instruction, so a new
  // instruction cannot glitch a pin, and any instruction loaded after EXTEST hands the pins back to the core.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      extest_select <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: extest_select <= 1'b0;
        UPDATE_IR: extest_select <= instruction_shift == INSTRUCTION_EXTEST;
        default: ;
      endcase
    end
  end

  // BOUNDARY REGISTER CONTROL
  logic boundary_selected;

  assign boundary_selected = instruction == INSTRUCTION_EXTEST || instruction == INSTRUCTION_SAMPLE;
  assign boundary_capture = boundary_selected && state == CAPTURE_DR;
  assign boundary_shift = boundary_selected && state == SHIFT_DR;
  assign boundary_update = boundary_selected && state == UPDATE_DR;

  // DATA REGISTERS
  logic        bypass_shift;
  logic [31:0] idcode_shift;
  logic [MBIST_REGISTER_BITS-1:0] mbist_shift;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bypass_shift <= 1'b0;
      idcode_shift <= 32'd0;
      mbist_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          bypass_shift <= 1'b0;
          idcode_shift <= IDCODE;
          mbist_shift <= {mbist_status, mbist_request};
        end
        SHIFT_DR: begin
          bypass_shift <= tdi;
          idcode_shift <= {tdi, idcode_shift[31:1]};
          mbist_shift <= {tdi, mbist_shift[MBIST_REGISTER_BITS-1:1]};
        end
        default: ;
      endcase
    end
  end

  // The MBIST request, like the instruction, takes its new value on the falling TCK edge in Update-DR.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTRUCTION_MBIST) begin
      mbist_request <= mbist_shift[0];
    end
  end

  // TEST DATA OUT
  logic data_out;

  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE: data_out = idcode_shift[0];
      INSTRUCTION_MBIST: data_out = mbist_shift[0];
      INSTRUCTION_EXTEST, INSTRUCTION_SAMPLE: data_out = boundary_out;
      default: data_out = bypass_shift;
    endcase
  end

  // tdo is driven only in Shift-IR and Shift-DR and released elsewhere, where the board's pull-up holds it high.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo_enable <= 1'b0;
    end else begin
      tdo_enable <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
