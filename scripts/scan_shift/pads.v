// Pad cells for the Verilator shift simulation. The kit's models declare
// every pad pin inout, which Verilator refuses on a top input, so the pins
// take the direction of the cell's function here.

module sg13g2_IOPadIn (pad, p2c);
  input pad;
  output p2c;
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (pad, c2p);
  output pad;
  input c2p;
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input c2p;
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (pad, c2p);
  output pad;
  input c2p;
  assign pad = c2p;
endmodule

module sg13g2_IOPadInOut4mA (pad, c2p, c2p_en, p2c);
  inout pad;
  input c2p, c2p_en;
  output p2c;
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

module sg13g2_IOPadInOut16mA (pad, c2p, c2p_en, p2c);
  inout pad;
  input c2p, c2p_en;
  output p2c;
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

module sg13g2_IOPadInOut30mA (pad, c2p, c2p_en, p2c);
  inout pad;
  input c2p, c2p_en;
  output p2c;
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

// Supply pads
module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
