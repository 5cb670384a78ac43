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

// Cells without function in the ring
module sg13g2_Corner ();
endmodule

module sg13g2_Filler200 ();
endmodule

module sg13g2_Filler400 ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule

module sg13g2_Filler10000 ();
endmodule

module bondpad_70x70 (pad);
  input pad;
endmodule
