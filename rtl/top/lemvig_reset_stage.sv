// Reset release stage beside a partition: asserts with its input, releases one cycle later
//
// The synchronized core reset reaches every column through one register per column, placed next to
// the partition, so that the long wire from the west block ends at a register with a whole cycle to
// spare and not at the partition's reset tree. In test mode the stage is bypassed like the
// synchronizers.
module lemvig_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
