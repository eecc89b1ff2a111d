// Two-flop synchronizer without reset
module lemvig_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // The clear synchronizers sample a reset that other flops take
  // asynchronously, which is what they are for.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
