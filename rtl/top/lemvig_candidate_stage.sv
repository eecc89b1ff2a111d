// Candidate capture beside each column and transport to the sorter.
//
// Each column's candidates are captured beside it on its own candidate_first and then cross the
// south strip to the sorter in one more register, the same two stages for every column, so the
// eight candidates of a crossing arrive together. A capture register holds a crossing until the
// next one, which is two cycles at the least, so every later stage holds it for two cycles too.

module lemvig_candidate_stage
  import lemvig_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [SECTORS-1:0]                    candidate_first,
  input  logic [2*SECTORS-1:0]                  candidate_valid,
  input  logic [2*SECTORS*CANDIDATE_BITS-1:0]   candidate_data,

  output logic                                  gathered_first,
  output logic [2*SECTORS-1:0]                  gathered_valid,
  output logic [2*SECTORS*CANDIDATE_BITS-1:0]   gathered_data
);

  localparam int SECTOR_BITS = 2 * CANDIDATE_BITS;

  logic                                capture_first;
  logic [2*SECTORS-1:0]                capture_valid;
  logic [2*SECTORS*CANDIDATE_BITS-1:0] capture_data;

  // capture beside each column
  for (genvar s = 0; s < SECTORS; s++) begin : g_capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_valid[2*s +: 2] <= 2'b00;
        capture_data[s*SECTOR_BITS +: SECTOR_BITS] <= '0;
      end else if (candidate_first[s]) begin
        capture_valid[2*s +: 2] <= candidate_valid[2*s +: 2];
        capture_data[s*SECTOR_BITS +: SECTOR_BITS] <= candidate_data[s*SECTOR_BITS +: SECTOR_BITS];
      end
    end
  end

  // Crossing token. The four sectors run on the same frame, so sector 0 speaks for all of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_first <= 1'b0;
    end else begin
      capture_first <= candidate_first[0];
    end
  end

  // transport to the sorter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered_first <= 1'b0;
      gathered_valid <= '0;
      gathered_data <= '0;
    end else begin
      gathered_first <= capture_first;
      gathered_valid <= capture_valid;
      gathered_data <= capture_data;
    end
  end

endmodule
