// Muon output registers, two beats a crossing.

module lemvig_muon_output
  import lemvig_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          sorted_first,
  input  logic [4*CANDIDATE_BITS-1:0]   sorted_data,

  output logic                          muon_valid,
  output logic                          muon_first,
  output logic [2*CANDIDATE_BITS-1:0]   muon_data
);

  localparam int BEAT_WIDTH = 2 * CANDIDATE_BITS;

  logic [BEAT_WIDTH-1:0] second_beat;

  // muons 2 and 3 wait one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= '0;
    end else begin
      second_beat <= sorted_data[BEAT_WIDTH +: BEAT_WIDTH];
    end
  end

  // ports, zero between crossings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      muon_valid <= 1'b0;
      muon_first <= 1'b0;
      muon_data <= '0;
    end else begin
      muon_valid <= sorted_first | muon_first;
      muon_first <= sorted_first;
      if (sorted_first) begin
        muon_data <= sorted_data[0 +: BEAT_WIDTH];
      end else if (muon_first) begin
        muon_data <= second_beat;
      end else begin
        muon_data <= '0;
      end
    end
  end

endmodule
