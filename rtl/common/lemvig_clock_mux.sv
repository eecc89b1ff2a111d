// Clock multiplexer between the functional and the test clock
module lemvig_clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock_out
);

  assign clock_out = test_mode ? clock_test : clock_functional;

endmodule
