// Supply pads for reading the RTL. The check drops them from both designs.
module sg13g2_IOPadVdd (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_IOPadVss (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_IOPadIOVdd (input iovdd, input iovss, input vdd, input vss);
endmodule

module sg13g2_IOPadIOVss (input iovdd, input iovss, input vdd, input vss);
endmodule
