// Candidate capture beside each column and transport to the sorter.
//
// Each column registers its candidate_first beside the partition, captures its candidates on that
// registered flag one cycle later (the partition holds them for two cycles), and sends them across
// the south strip to the sorter in one more register. Every column takes the same three stages,
// so the eight candidates of a crossing arrive together. A capture register holds a crossing until
// the next one, which is two cycles at the least, so every later stage holds it for two cycles too.
//
// Revision B: with the capture, a crossing threshold takes QUALITY_MIN, and on the way to the
// sorter every candidate whose quality lies below it becomes an empty slot, an all-zero word.
// All eight candidates of a crossing are judged against the value that QUALITY_MIN held at the
// crossing's capture edge, and the transport adds no cycle.

module lemvig_candidate_stage
  import lemvig_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [2:0]                            quality_min,

  input  logic [SECTORS-1:0]                    candidate_first,
  input  logic [2*SECTORS-1:0]                  candidate_valid,
  input  logic [2*SECTORS*CANDIDATE_BITS-1:0]   candidate_data,

  output logic                                  gathered_first,
  output logic [2*SECTORS-1:0]                  gathered_valid,
  output logic [2*SECTORS*CANDIDATE_BITS-1:0]   gathered_data
);

  localparam int SECTOR_BITS = 2 * CANDIDATE_BITS;

  logic [SECTORS-1:0]                  landed_first;
  logic                                capture_first;
  logic [2*SECTORS-1:0]                capture_valid;
  logic [2*SECTORS*CANDIDATE_BITS-1:0] capture_data;
  logic [2:0]                          crossing_quality_min;
  logic [2*SECTORS-1:0]                keep;
  logic [2*SECTORS-1:0]                kept_valid;
  logic [2*SECTORS*CANDIDATE_BITS-1:0] kept_data;

  // The partition's candidate_first reaches one register only, since its output budget leaves no
  // time for the buffer tree to every capture enable of the column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_first <= '0;
    end else begin
      landed_first <= candidate_first;
    end
  end

  // capture beside each column
  for (genvar s = 0; s < SECTORS; s++) begin : g_capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_valid[2*s +: 2] <= 2'b00;
        capture_data[s*SECTOR_BITS +: SECTOR_BITS] <= '0;
      end else if (landed_first[s]) begin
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
      capture_first <= landed_first[0];
    end
  end

  // threshold of the captured crossing, taken on the same edge as sector 0's capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_quality_min <= 3'd0;
    end else if (landed_first[0]) begin
      crossing_quality_min <= quality_min;
    end
  end

  // candidates below the threshold become empty slots
  for (genvar c = 0; c < 2 * SECTORS; c++) begin : g_keep
    assign keep[c] = capture_data[c*CANDIDATE_BITS + MUON_QUALITY_LSB +: 3] >= crossing_quality_min;
    assign kept_valid[c] = capture_valid[c] & keep[c];
    assign kept_data[c*CANDIDATE_BITS +: CANDIDATE_BITS] = capture_data[c*CANDIDATE_BITS +: CANDIDATE_BITS]
                                                         & {CANDIDATE_BITS{keep[c]}};
  end

  // transport to the sorter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered_first <= 1'b0;
      gathered_valid <= '0;
      gathered_data <= '0;
    end else begin
      gathered_first <= capture_first;
      gathered_valid <= kept_valid;
      gathered_data <= kept_data;
    end
  end

endmodule
