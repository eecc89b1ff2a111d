// Clock multiplexer between the functional and the test clock
module lemvig_clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock_out
);

  // A named kit cell, so that the constraints can create the divided clock on its output pin
  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0 (clock_functional),
    .A1 (clock_test),
    .S  (test_mode),
    .X  (clock_out)
  );

endmodule
