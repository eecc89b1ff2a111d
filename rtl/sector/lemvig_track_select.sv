// Cancellation and best-two selection of a crossing's tracks
module lemvig_track_select
  import lemvig_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               crossing_end,
  input  logic [LANES-1:0]                   track_valid,
  input  logic [LANES-1:0][29:0]             track_fields,
  input  logic [LANES-1:0][2:0]              track_found,
  input  logic [LANES-1:0][2:0][3:0]         track_index,
  output logic [1:0]                         candidate_valid,
  output logic                               candidate_first,
  output logic [2*CANDIDATE_BITS-1:0]        candidate_data
);

  localparam int TRACKS = 2 * LANES;
  localparam int SENT = 2;
  localparam int HISTORY = 2 * SENT;

  // beat-0 tracks wait one cycle for those of beat 1
  logic [LANES-1:0]           held_valid;
  logic [LANES-1:0][29:0]     held_fields;
  logic [LANES-1:0][2:0]      held_found;
  logic [LANES-1:0][2:0][3:0] held_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= track_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_fields <= track_fields;
    held_found <= track_found;
    held_index <= track_index;
  end

  // tracks of the crossing in seed-slot order
  logic [TRACKS-1:0]                     valid;
  logic [TRACKS-1:0][CANDIDATE_BITS-1:0] word;
  logic [TRACKS-1:0][2:0]                found;
  logic [TRACKS-1:0][2:0][3:0]           index;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      valid[lane] = held_valid[lane];
      word[lane] = {2'(lane), held_fields[lane][MUON_TAG_LSB-1:0]};
      found[lane] = held_found[lane];
      index[lane] = held_index[lane];
      valid[LANES + lane] = track_valid[lane];
      word[LANES + lane] = {2'(SLOTS_PER_BEAT + lane), track_fields[lane][MUON_TAG_LSB-1:0]};
      found[LANES + lane] = track_found[lane];
      index[LANES + lane] = track_index[lane];
    end
  end

  // sent candidates of the previous two crossings, indexed in this crossing's window
  logic [HISTORY-1:0][2:0]      history_found;
  logic [HISTORY-1:0][2:0][3:0] history_index;

  // rank and shared clusters
  logic [TRACKS-1:0][TRACKS-1:0] higher;
  logic [TRACKS-1:0]             survive;

  always_comb begin
    for (int u = 0; u < TRACKS; u++) begin
      for (int t = 0; t < TRACKS; t++) begin
        logic [7:0] key_u;
        logic [7:0] key_t;

        key_u = {word[u][MUON_PT_LSB +: 5], word[u][MUON_QUALITY_LSB +: 3]};
        key_t = {word[t][MUON_PT_LSB +: 5], word[t][MUON_QUALITY_LSB +: 3]};
        if (u < t) begin
          higher[u][t] = key_u >= key_t;
        end else begin
          higher[u][t] = key_u > key_t;
        end
      end
    end

    for (int t = 0; t < TRACKS; t++) begin
      logic cancelled;

      cancelled = 1'b0;
      for (int u = 0; u < TRACKS; u++) begin
        if (u != t) begin
          for (int s = 0; s < 3; s++) begin
            if (valid[u] && higher[u][t] && found[u][s] && found[t][s] && (index[u][s] == index[t][s])) begin
              cancelled = 1'b1;
            end
          end
        end
      end
      for (int h = 0; h < HISTORY; h++) begin
        for (int s = 0; s < 3; s++) begin
          if (history_found[h][s] && found[t][s] && (history_index[h][s] == index[t][s])) begin
            cancelled = 1'b1;
          end
        end
      end
      survive[t] = valid[t] && !cancelled;
    end
  end

  logic                                  ranked_first;
  logic [TRACKS-1:0]                     ranked_survive;
  logic [TRACKS-1:0][TRACKS-1:0]         ranked_higher;
  logic [TRACKS-1:0][CANDIDATE_BITS-1:0] ranked_word;
  logic [TRACKS-1:0][2:0]                ranked_found;
  logic [TRACKS-1:0][2:0][3:0]           ranked_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ranked_first <= 1'b0;
      ranked_survive <= '0;
    end else begin
      ranked_first <= crossing_end;
      ranked_survive <= crossing_end ? survive : '0;
    end
  end

  always_ff @(posedge clk) begin
    ranked_higher <= higher;
    ranked_word <= word;
    ranked_found <= found;
    ranked_index <= index;
  end

  // best two of the survivors
  logic [TRACKS-1:0]         best;
  logic [TRACKS-1:0]         next;
  logic [CANDIDATE_BITS-1:0] best_word;
  logic [CANDIDATE_BITS-1:0] next_word;
  logic [2:0]                best_found;
  logic [2:0]                next_found;
  logic [2:0][3:0]           best_index;
  logic [2:0][3:0]           next_index;

  always_comb begin
    best_word = '0;
    next_word = '0;
    best_found = '0;
    next_found = '0;
    best_index = '0;
    next_index = '0;
    for (int t = 0; t < TRACKS; t++) begin
      logic [2:0] above;

      above = '0;
      for (int u = 0; u < TRACKS; u++) begin
        if (u != t && ranked_survive[u] && ranked_higher[u][t]) begin
          above = above + 3'd1;
        end
      end
      best[t] = ranked_survive[t] && (above == 3'd0);
      next[t] = ranked_survive[t] && (above == 3'd1);
      if (best[t]) begin
        best_word = best_word | ranked_word[t];
        best_found = best_found | ranked_found[t];
        best_index = best_index | ranked_index[t];
      end
      if (next[t]) begin
        next_word = next_word | ranked_word[t];
        next_found = next_found | ranked_found[t];
        next_index = next_index | ranked_index[t];
      end
    end
  end

  // A hit of crossing N at window crossing c is crossing c - 1 in the window of N + 1,
  // and it leaves the overlap when c is 0.
  function automatic logic [14:0] advance(input logic [2:0] hit_found, input logic [2:0][3:0] hit_index);
    logic [2:0]      moved_found;
    logic [2:0][3:0] moved_index;

    for (int s = 0; s < 3; s++) begin
      moved_found[s] = hit_found[s] && (hit_index[s][3:2] != 2'd0);
      moved_index[s] = {hit_index[s][3:2] - 2'd1, hit_index[s][1:0]};
    end
    return {moved_found, moved_index};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_first <= 1'b0;
      candidate_valid <= '0;
      candidate_data <= '0;
      history_found <= '0;
      history_index <= '0;
    end else begin
      candidate_first <= ranked_first;
      if (ranked_first) begin
        candidate_valid <= {|next, |best};
        candidate_data <= {next_word, best_word};
        {history_found[0], history_index[0]} <= advance(best_found, best_index);
        {history_found[1], history_index[1]} <= advance(next_found, next_index);
        for (int h = 0; h < SENT; h++) begin
          {history_found[SENT + h], history_index[SENT + h]} <= advance(history_found[h], history_index[h]);
        end
      end
    end
  end

endmodule
