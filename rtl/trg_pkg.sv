// Shared widths, DCT coefficients and register addresses of the trigger chip.
package trg_pkg;

  // SAMPLE AND DATAPATH WIDTHS
  localparam int SAMPLE_BITS = 12;
  localparam int BASE_BITS = 24;     // 12.12 fixed point
  localparam int MERGED_BITS = 19;   // signed
  localparam int PAIR_BITS = 20;     // signed
  localparam int COEF_BITS = 10;     // signed
  localparam int PMTS = 3;
  localparam int WINDOW = 16;
  localparam int PAIRS = 8;
  localparam int COEFS = 6;
  localparam int TOT_SAMPLES = 120;

  // TRACE BUFFER
  // The build's design file gives the depth as a define, 512 or 1024 words.
`ifdef TRACE_WORDS
  localparam int TRACE_WORDS = `TRACE_WORDS;
`else
  localparam int TRACE_WORDS = 512;
`endif
  localparam int SEGMENTS = 3;
  localparam int TRACE_ADDR_BITS = $clog2(TRACE_WORDS);
  localparam int TRACE_COUNT_BITS = TRACE_ADDR_BITS + 1;      // a count reaches TRACE_WORDS
  localparam int EVENT_INFO_BITS = TRACE_ADDR_BITS + TRACE_COUNT_BITS + 3;
  localparam int MBIST_RESULT_BITS = TRACE_ADDR_BITS + 14;    // {first address, first SRAM, fail flags, pass}
  localparam int MBIST_REGISTER_BITS = MBIST_RESULT_BITS + 3;

  // WINDOW STEP
  // STEP = ceil((144 / LANES) * 40 / 117.5), in integers: ceil(144 * 400 / (LANES * 1175))
  function automatic int window_step(input int lanes);
    return (144 * 400 + lanes * 1175 - 1) / (lanes * 1175);
  endfunction

  // DCT-II COEFFICIENTS
  // round(511 * cos((2i + 1) k pi / 32)) for k = 1..6, i = 0..7
  function automatic logic signed [COEF_BITS-1:0] dct_coef(input int k, input int i);
    logic signed [COEF_BITS-1:0] table_k [8];
    case (k)
      1: table_k = '{10'sd509, 10'sd489, 10'sd451, 10'sd395, 10'sd324, 10'sd241, 10'sd148, 10'sd50};
      2: table_k = '{10'sd501, 10'sd425, 10'sd284, 10'sd100, -10'sd100, -10'sd284, -10'sd425, -10'sd501};
      3: table_k = '{10'sd489, 10'sd324, 10'sd50, -10'sd241, -10'sd451, -10'sd509, -10'sd395, -10'sd148};
      4: table_k = '{10'sd472, 10'sd196, -10'sd196, -10'sd472, -10'sd472, -10'sd196, 10'sd196, 10'sd472};
      5: table_k = '{10'sd451, 10'sd50, -10'sd395, -10'sd489, -10'sd148, 10'sd324, 10'sd509, 10'sd241};
      default: table_k = '{10'sd425, -10'sd100, -10'sd501, -10'sd284, 10'sd284, 10'sd501, 10'sd100, -10'sd425};
    endcase
    return table_k[i];
  endfunction

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_CHIP_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_RELEASE = 16'h0003;
  localparam logic [15:0] ADDR_LOST = 16'h0004;
  localparam logic [15:0] ADDR_POST_DELAY = 16'h0005;
  localparam logic [15:0] ADDR_SAT_LEVEL = 16'h0006;
  localparam logic [15:0] ADDR_GAIN_RATIO = 16'h0007;
  localparam logic [15:0] ADDR_BASE_SHIFT = 16'h0008;
  localparam logic [15:0] ADDR_FREEZE_LIMIT = 16'h0009;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h000A;      // three registers
  localparam logic [15:0] ADDR_TOT_OCCUPANCY = 16'h000D;
  localparam logic [15:0] ADDR_SHAPE_MIN = 16'h000E;
  localparam logic [15:0] ADDR_SHAPE_LOWER = 16'h0010;    // k = 2..6
  localparam logic [15:0] ADDR_SHAPE_UPPER = 16'h0018;    // k = 2..6
  localparam logic [15:0] ADDR_PPS_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_LAST_SECOND = 16'h0021;
  localparam logic [15:0] ADDR_CYCLE_COUNT = 16'h0022;
  localparam logic [15:0] ADDR_EVENT = 16'h0030;          // 4 per segment
  localparam logic [15:0] ADDR_BASELINE = 16'h0040;       // 2 per PMT
  localparam logic [15:0] ADDR_TRACE = 16'h8000;          // {PMT, segment, word} in the low bits

  // TRACE WINDOW
  function automatic logic trace_window(input logic [15:0] address);
    return address[15:TRACE_ADDR_BITS+4] == ADDR_TRACE[15:TRACE_ADDR_BITS+4];
  endfunction

  // IDENTITY OF EACH DEPTH
  localparam logic [31:0] CHIP_ID = (TRACE_WORDS == 1024) ? 32'h5452_4732 : 32'h5452_4731;
  localparam logic [31:0] IDCODE = (TRACE_WORDS == 1024) ? 32'h1726_2001 : 32'h1726_1001;

endpackage
