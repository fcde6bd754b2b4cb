`timescale 1ns/1ps

// Counts the edges that each clock gate passes while its enable and test enable are both low.
module trg_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic   open_expected = 1'b1;
  longint closed_edges = 0;
  longint open_edges = 0;
  longint leaks = 0;

  // The cell's latch is transparent while clk is low, and the enables settle early in that phase. An X counts as open.
  always @(negedge clk) begin
    open_expected = (enable !== 1'b0) || (test_enable !== 1'b0);
  end

  always @(posedge clk) begin
    if (open_expected) begin
      open_edges++;
    end else begin
      closed_edges++;
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1 && !open_expected) begin
      leaks++;
      if (leaks <= 3) begin
        $display("GATE LEAK %m: an edge passed with enable and test enable low at %0.1f ns", $realtime);
      end
    end
  end

  final begin
    $display("GATE COUNT %m closed %0d open %0d leaks %0d", closed_edges, open_edges, leaks);
  end

endmodule

bind trg_clock_gate trg_gate_check u_gate_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
