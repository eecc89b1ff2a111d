// Cross-sector duplicate cancellation and rank matrix.
//
// Candidate c is sector c/2, slot c%2. The first stage compares the rank keys of all 28 pairs
// and marks the pairs of neighbouring sectors whose strips lie within edge_width of their shared
// edge. The second stage cancels the lower-ranked candidate of every such pair, whether or not
// the other is cancelled itself, and tells the sorter which survivors rank above each candidate.

module lemvig_duplicate_cancel
  import lemvig_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [5:0]                            edge_width,

  input  logic                                  candidate_first,
  input  logic [2*SECTORS-1:0]                  candidate_valid,
  input  logic [2*SECTORS*CANDIDATE_BITS-1:0]   candidate_data,

  output logic                                  survivor_first,
  output logic [2*SECTORS-1:0]                  survivor_valid,
  output logic [2*SECTORS*CANDIDATE_BITS-1:0]   survivor_data,
  output logic [2*SECTORS*(2*SECTORS-1)-1:0]    outranked
);

  localparam int CANDIDATES = 2 * SECTORS;
  localparam int OTHERS = CANDIDATES - 1;
  localparam int PAIRS = CANDIDATES * OTHERS / 2;
  localparam int EDGE_PAIRS = 4 * (SECTORS - 1);
  localparam int EDGE_CANDIDATES = 2 * (SECTORS - 1);
  localparam int KEY_BITS = 10;
  localparam int WORD_BITS = MUON_TAG_LSB;
  localparam int STRIP_BITS = 9;

  // Pair of candidates first < second, numbered row by row.
  function automatic int pair_index(input int first, input int second);
    return first * (2 * CANDIDATES - first - 1) / 2 + second - first - 1;
  endfunction

  logic [KEY_BITS-1:0]             key [CANDIDATES];
  logic [EDGE_CANDIDATES-1:0]      high_edge;
  logic [EDGE_CANDIDATES-1:0]      low_edge;
  logic [PAIRS-1:0]                ahead_d;
  logic [EDGE_PAIRS-1:0]           duplicate_d;

  logic                            first_q;
  logic [CANDIDATES-1:0]           valid_q;
  logic [CANDIDATES*WORD_BITS-1:0] data_q;
  logic [PAIRS-1:0]                ahead_q;
  logic [EDGE_PAIRS-1:0]           duplicate_q;

  logic [CANDIDATES-1:0]           cancel;
  logic [CANDIDATES-1:0]           survivor;
  logic [CANDIDATES*OTHERS-1:0]    outranked_d;
  logic [CANDIDATES*WORD_BITS-1:0] survivor_word;

  // rank keys: pT, quality, then the lower seed slot
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_key
    assign key[c] = {candidate_data[c*CANDIDATE_BITS + MUON_PT_LSB +: 5],
                     candidate_data[c*CANDIDATE_BITS + MUON_QUALITY_LSB +: 3],
                     ~candidate_data[c*CANDIDATE_BITS + MUON_TAG_LSB +: 2]};
  end

  // edge strips: the high edge of sectors 0 to 2, the low edge of sectors 1 to 3
  for (genvar c = 0; c < EDGE_CANDIDATES; c++) begin : g_edge
    logic [STRIP_BITS-1:0] high_strip;
    logic [STRIP_BITS-1:0] low_strip;

    assign high_strip = candidate_data[c*CANDIDATE_BITS + MUON_STRIP_LSB +: STRIP_BITS];
    assign low_strip = candidate_data[(c+2)*CANDIDATE_BITS + MUON_STRIP_LSB +: STRIP_BITS];

    // strip >= 512 - E is the same as 511 - strip < E
    assign high_edge[c] = ~high_strip < {3'b000, edge_width};
    assign low_edge[c] = low_strip < {3'b000, edge_width};
  end

  // Pair order. On equal keys the lower candidate (lower sector, then lower slot) ranks above.
  always_comb begin
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = first + 1; second < CANDIDATES; second++) begin
        ahead_d[pair_index(first, second)] = key[first] >= key[second];
      end
    end
  end

  // duplicates across each shared edge
  always_comb begin
    for (int s = 0; s < SECTORS - 1; s++) begin
      for (int west = 0; west < 2; west++) begin
        for (int east = 0; east < 2; east++) begin
          duplicate_d[4*s + 2*west + east] = candidate_valid[2*s + west]
                                             & candidate_valid[2*s + 2 + east]
                                             & high_edge[2*s + west]
                                             & low_edge[2*s + east];
        end
      end
    end
  end

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      valid_q <= '0;
      data_q <= '0;
      ahead_q <= '0;
      duplicate_q <= '0;
    end else begin
      first_q <= candidate_first;
      valid_q <= candidate_valid;
      for (int c = 0; c < CANDIDATES; c++) begin
        data_q[c*WORD_BITS +: WORD_BITS] <= candidate_data[c*CANDIDATE_BITS +: WORD_BITS];
      end
      ahead_q <= ahead_d;
      duplicate_q <= duplicate_d;
    end
  end

  // cancel the lower-ranked candidate of each duplicate pair
  always_comb begin
    cancel = '0;
    for (int s = 0; s < SECTORS - 1; s++) begin
      for (int west = 0; west < 2; west++) begin
        for (int east = 0; east < 2; east++) begin
          cancel[2*s + 2 + east] = cancel[2*s + 2 + east]
                                   | (duplicate_q[4*s + 2*west + east] & ahead_q[pair_index(2*s + west, 2*s + 2 + east)]);
          cancel[2*s + west] = cancel[2*s + west]
                               | (duplicate_q[4*s + 2*west + east] & ~ahead_q[pair_index(2*s + west, 2*s + 2 + east)]);
        end
      end
    end
  end

  assign survivor = valid_q & ~cancel;

  // Rank matrix. Row c lists the other seven candidates in index order and marks each survivor
  // that ranks above candidate c.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < c) begin
          outranked_d[c*OTHERS + other] = survivor[other] & ahead_q[pair_index(other, c)];
        end else if (other > c) begin
          outranked_d[c*OTHERS + other - 1] = survivor[other] & ~ahead_q[pair_index(c, other)];
        end
      end
    end
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_first <= 1'b0;
      survivor_valid <= '0;
      survivor_word <= '0;
      outranked <= '0;
    end else begin
      survivor_first <= first_q;
      survivor_valid <= survivor;
      survivor_word <= data_q;
      outranked <= outranked_d;
    end
  end

  // muon words, tagged with their sector number
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_tag
    assign survivor_data[c*CANDIDATE_BITS +: CANDIDATE_BITS] = {2'(c / 2), survivor_word[c*WORD_BITS +: WORD_BITS]};
  end

endmodule
