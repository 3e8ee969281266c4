// Scan output multiplexer ahead of a transmit pad.
module rnc_test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic test_mode,
  output logic out
);

  sg13g2_mux2_2 u_cell (
    .X  (out),
    .A0 (func_in),
    .A1 (test_in),
    .S  (test_mode)
  );

endmodule
