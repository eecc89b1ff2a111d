// Cluster input registers and crossing framer.
//
// Every beat at the cluster pins is registered over its own sector column, together with a copy
// of the framer, so that each partition takes its frame from a register beside it. The framer
// stays unaligned until the first cluster_first after reset and then alternates beat 0 and beat 1.
// A cluster_first that follows a beat 0 starts a new crossing on that beat, and realign pulses in
// the same cycle as the beat.

module lemvig_input_stage
  import lemvig_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [SECTORS-1:0]           cluster_valid,
  input  logic                         cluster_first,
  input  logic [SECTORS*BEAT_BITS-1:0] cluster_data,

  output logic [SECTORS-1:0]           beat_valid,
  output logic [SECTORS-1:0]           beat_first,
  output logic [SECTORS*BEAT_BITS-1:0] beat_data,
  output logic                         realign
);

  logic [SECTORS-1:0] aligned;

  // registers over each column
  for (genvar s = 0; s < SECTORS; s++) begin : g_column
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_valid[s] <= 1'b0;
        beat_data[s*BEAT_BITS +: BEAT_BITS] <= '0;
        beat_first[s] <= 1'b0;
        aligned[s] <= 1'b0;
      end else begin
        beat_valid[s] <= cluster_valid[s];
        beat_data[s*BEAT_BITS +: BEAT_BITS] <= cluster_data[s*BEAT_BITS +: BEAT_BITS];
        beat_first[s] <= cluster_first | (aligned[s] & ~beat_first[s]);
        aligned[s] <= aligned[s] | cluster_first;
      end
    end
  end

  // Realignment. Before the first alignment beat_first is never high, so that one is not counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign <= 1'b0;
    end else begin
      realign <= cluster_first & beat_first[0];
    end
  end

endmodule
