// Workload activity dump of the gate netlist, for the power estimate before routing.
`timescale 1ns/1ps

// DUMP WINDOW
// The dump opens at +power_from_ns and the run stops at +power_to_ns, so the file holds the stimulus window and
// nothing else. Without both plusargs the bench runs as usual.
module power_dump;
  realtime from_ns;
  realtime to_ns;
  string file_name = "activity.vcd";

  initial begin
    void'($value$plusargs("power_dump=%s", file_name));
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, trg_tb.dut);
      $display("POWER WINDOW START %0.1f", $realtime);
      #(to_ns - from_ns);
      $display("POWER WINDOW END %0.1f", $realtime);
      $dumpflush;
      $finish;
    end
  end
endmodule

bind trg_tb power_dump u_power_dump ();

// CLOCK GATE
// The Liberty gives this cell as a state table, which the cell models made from the Liberty leave out. The latch is
// open while CLK is low, so GCLK passes only the pulses whose enable was set before the rising edge.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
