// Bond pad, which the kit models in layout only
module bondpad_70x70 (pad);
  inout pad;
endmodule
