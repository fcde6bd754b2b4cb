// Trace SRAM of 32-bit words with its read register and BIST port.

module trg_sram
  import trg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cg_test_enable,

  // FUNCTIONAL PORT
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [TRACE_ADDR_BITS-1:0] address,
  input  logic [31:0] write_data,

  // BIST PORT
  input  logic        bist_enable,        // straight to A_BIST_EN
  input  logic        bist_idle,          // both ports held off
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [TRACE_ADDR_BITS-1:0] bist_address,
  input  logic [31:0] bist_data,

  output logic [31:0] read_data
);

  logic        memory_enable;
  logic        bist_memory_enable;
  logic [31:0] memory_out;
  logic [31:0] input_observe;

  // PORT ENABLES
  // The macro needs one cycle with both enables low before and after A_BIST_EN moves. In scan
  // the macro stays idle, so shifting does not add its access power.
  assign memory_enable = (write_enable | read_enable) & ~bist_enable & ~bist_idle & ~test_mode;
  assign bist_memory_enable = (bist_write | bist_read) & bist_enable & ~bist_idle & ~test_mode;

  // MACRO
  // Both branches name their block g_macro, so that the macro is g_macro.u_macro at either depth.
  if (TRACE_WORDS == 1024) begin : g_macro
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (memory_out),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_memory_enable),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_data),
      .A_BIST_BM   ({32{1'b1}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (memory_enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (memory_out),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_memory_enable),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_data),
      .A_BIST_BM   ({32{1'b1}})
    );
  end

  // READ REGISTER
  // In scan the register folds the macro's input pins together, so the logic in front of the
  // macro is observed by the chains. Its gate opens in the cycle after an access, and always in
  // test mode, since the macro is never accessed there and capture must still load the register.
  logic accessed;
  logic read_clk;

  assign input_observe = write_data
                       ^ bist_data
                       ^ {write_enable, read_enable, bist_write, bist_read,
                          bist_enable, bist_idle, {(32 - 6 - 2 * TRACE_ADDR_BITS){1'b0}}, bist_address, address};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accessed <= 1'b0;
    end else begin
      accessed <= memory_enable | bist_memory_enable;
    end
  end

  trg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (accessed | test_mode),
    .test_enable (cg_test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (test_mode) begin
      read_data <= input_observe;
    end else begin
      read_data <= memory_out;
    end
  end

  // SWITCH RULE
  assert property (@(posedge clk) disable iff (!rst_n)
    (bist_enable != $past(bist_enable)) |-> (bist_idle && $past(bist_idle)))
    else $error("A_BIST_EN changed next to an active cycle");

endmodule

`undef TRG_SRAM_MACRO
`undef TRG_SRAM_WORDS
