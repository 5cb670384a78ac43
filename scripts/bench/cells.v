// Clock multiplexer cell for the RTL bench, from its Liberty function
module sg13g2_mux2_2 (X, A0, A1, S);
  output X;
  input A0, A1, S;
  assign X = S ? A1 : A0;
endmodule
