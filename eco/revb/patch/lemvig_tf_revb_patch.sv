// Revision B's netlist change on release 1.2's routed top
//
// Each input is a net of the routed top and each output takes the place of
// the net on a register's data pin, so that every other cell and wire stays.
// The command engine's part adds QUALITY_MIN and its decode to the response
// registers; the candidate stage's part holds the crossing threshold and
// zeroes each candidate below it on its way to the transport registers.
module lemvig_tf_revb_patch (
  input  logic         command_clock,
  input  logic         command_reset_n,
  input  logic [15:0]  command_address,
  input  logic         command_valid,
  input  logic         command_write,
  input  logic [2:0]   command_data,
  input  logic         table_phase_last,
  input  logic         core_clear_n,
  input  logic         core_running,
  input  logic [2:0]   response_data_in,
  input  logic [1:0]   response_code_in,
  output logic [2:0]   response_data_out,
  output logic [1:0]   response_code_out,

  input  logic         candidate_clock,
  input  logic         candidate_reset_n,
  input  logic         landed_first,
  input  logic [7:0]   gathered_valid_in,
  input  logic [255:0] gathered_data_in,
  output logic [7:0]   gathered_valid_out,
  output logic [255:0] gathered_data_out
);

  logic       hit_identity;
  logic       hit_quality_min;
  logic       answer;
  logic [2:0] quality_min;
  logic [2:0] crossing_quality_min;
  logic [7:0] keep;

  // decode
  assign hit_identity = command_address == 16'h0000;
  assign hit_quality_min = command_address == 16'h001C;
  assign answer = core_clear_n && command_valid && !table_phase_last;

  // QUALITY_MIN
  always_ff @(posedge command_clock or negedge command_reset_n) begin
    if (!command_reset_n) begin
      quality_min <= 3'd0;
    end else if (command_valid && command_write && core_running && hit_quality_min) begin
      quality_min <= command_data;
    end
  end

  // Read data: QUALITY_MIN at 0x001C, and IDENTITY's low bits 2'b10 in
  // place of 2'b01. A read of 0x001C and any access of it answer OKAY.
  assign response_data_out[0] = answer && !command_write && hit_identity ? 1'b0
                              : answer && !command_write && hit_quality_min ? quality_min[0]
                              : response_data_in[0];
  assign response_data_out[1] = answer && !command_write && hit_identity ? 1'b1
                              : answer && !command_write && hit_quality_min ? quality_min[1]
                              : response_data_in[1];
  assign response_data_out[2] = answer && !command_write && hit_quality_min ? quality_min[2]
                              : response_data_in[2];
  assign response_code_out = answer && hit_quality_min ? 2'b00 : response_code_in;

  // crossing threshold, taken with the capture
  always_ff @(posedge candidate_clock or negedge candidate_reset_n) begin
    if (!candidate_reset_n) begin
      crossing_quality_min <= 3'd0;
    end else if (landed_first) begin
      crossing_quality_min <= quality_min;
    end
  end

  // candidates below the threshold become empty slots
  for (genvar c = 0; c < 8; c++) begin : g_keep
    assign keep[c] = gathered_data_in[32*c + 5 +: 3] >= crossing_quality_min;
    assign gathered_valid_out[c] = gathered_valid_in[c] & keep[c];
    assign gathered_data_out[32*c +: 32] = gathered_data_in[32*c +: 32] & {32{keep[c]}};
  end

endmodule
