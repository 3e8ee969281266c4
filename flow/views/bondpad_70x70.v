// Bond pad: a metal plate on the pad cell's pad pin.
module bondpad_70x70 (
  input wire pad
);
endmodule
