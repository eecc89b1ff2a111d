// Rank-count sort of the surviving candidates, best four kept.
//
// A survivor's place is the number of survivors that rank above it, so all eight places are
// counted side by side from the rank matrix, and no two survivors share one. Places 0 to 3 are
// registered as one-hot selects, and each muon is then an AND-OR of the eight words. Cancelled
// and empty candidates are never selected, so they sort last as zero words.

module lemvig_sorter
  import lemvig_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  survivor_first,
  input  logic [2*SECTORS-1:0]                  survivor_valid,
  input  logic [2*SECTORS*CANDIDATE_BITS-1:0]   survivor_data,
  input  logic [2*SECTORS*(2*SECTORS-1)-1:0]    outranked,

  output logic                                  sorted_first,
  output logic [4*CANDIDATE_BITS-1:0]           sorted_data
);

  localparam int CANDIDATES = 2 * SECTORS;
  localparam int OTHERS = CANDIDATES - 1;
  localparam int PLACES = 4;

  // Ones among seven bits, as a tree of full adders three deep.
  function automatic logic [2:0] count_seven(input logic [6:0] bits);
    logic [1:0] low_group;
    logic [1:0] high_group;
    logic [1:0] ones;
    logic [1:0] twos;

    low_group = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
    high_group = 2'(bits[3]) + 2'(bits[4]) + 2'(bits[5]);
    ones = 2'(low_group[0]) + 2'(high_group[0]) + 2'(bits[6]);
    twos = 2'(low_group[1]) + 2'(high_group[1]) + 2'(ones[1]);
    return {twos, ones[0]};
  endfunction

  logic [2:0]            place [CANDIDATES];
  logic [CANDIDATES-1:0] select_d [PLACES];
  logic [CANDIDATES-1:0] select_q [PLACES];

  // places
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_place
    assign place[c] = count_seven(outranked[c*OTHERS +: OTHERS]);
  end

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        select_d[p][c] = survivor_valid[c] & (place[c] == 3'(p));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_first <= 1'b0;
      for (int p = 0; p < PLACES; p++) begin
        select_q[p] <= '0;
      end
    end else begin
      sorted_first <= survivor_first;
      for (int p = 0; p < PLACES; p++) begin
        select_q[p] <= select_d[p];
      end
    end
  end

  // The words are taken a cycle after the selects were found, without a register of their own.
  // Every candidate register holds a crossing for two cycles, so they still belong to it.
  always_comb begin
    sorted_data = '0;
    for (int p = 0; p < PLACES; p++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        sorted_data[p*CANDIDATE_BITS +: CANDIDATE_BITS] = sorted_data[p*CANDIDATE_BITS +: CANDIDATE_BITS]
                                                          | ({CANDIDATE_BITS{select_q[p][c]}}
                                                             & survivor_data[c*CANDIDATE_BITS +: CANDIDATE_BITS]);
      end
    end
  end

endmodule
