// Kit pad cells as directed buffers for Icarus

// The kit models declare pad as inout, which Icarus refuses on the chip's
// logic ports. These keep the cells' function with plain directions.

module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
