// Logic of the kit's signal pads. The equivalence check compares a pad cell only at its pins, so it could not
// hold the test pins constant behind their input pads.
module sg13g2_IOPadIn (input pad, output p2c, input iovdd, input iovss, input vdd, input vss);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad, input iovdd, input iovss, input vdd, input vss);
  assign pad = c2p;
endmodule

// The job refuses three-state logic, so a released pad reads 1, as the board's pull-up on tdo makes it.
module sg13g2_IOPadTriOut30mA (input c2p, input c2p_en, output pad, input iovdd, input iovss, input vdd, input vss);
  assign pad = c2p_en ? c2p : 1'b1;
endmodule
