// Lemvig-TF reference model, untimed, written from the specification
package lemvig_model_pkg;

  localparam int SECTORS = 4;
  localparam int SEEDS = 4;
  localparam int ROAD_WORDS = 512;
  localparam int PT_WORDS = 1024;

  // One crossing of one sector holds cluster j (0 to 3) of station index i (0 to 3, stations 1 to 4)
  // at bits 16*(4*i+j). A window holds crossing c (0 for N-1, 1 for N, 2 for N+1) at bits 256*c.
  typedef bit [255:0] crossing_t;
  typedef bit [767:0] window_t;

  // what the stimulus reached, for the tests to require
  int count_tracks = 0;
  int count_clipped = 0;
  int count_saturated = 0;
  int count_cancel_crossing = 0;
  int count_cancel_equal = 0;
  int count_cancel_history = 0;
  int count_cancel_older = 0;
  int count_edge_duplicate = 0;
  int count_edge_equal = 0;
  int count_cut_equal = 0;
  int count_blanked[2] = '{0, 0};
  int count_late_view = 0;
  int count_cancel_late_view = 0;
  int count_cancel_across_blank = 0;
  int count_opposite_tie = 0;
  int count_near_tie = 0;
  int count_quality[8][8];
  int count_quality_dropped = 0;
  int count_rescued[2] = '{0, 0};

  function automatic void clear_counts();
    count_tracks = 0;
    count_clipped = 0;
    count_saturated = 0;
    count_cancel_crossing = 0;
    count_cancel_equal = 0;
    count_cancel_history = 0;
    count_cancel_older = 0;
    count_edge_duplicate = 0;
    count_edge_equal = 0;
    count_cut_equal = 0;
    count_blanked = '{0, 0};
    count_late_view = 0;
    count_cancel_late_view = 0;
    count_cancel_across_blank = 0;
    count_opposite_tie = 0;
    count_near_tie = 0;
    foreach (count_quality[t, q]) count_quality[t][q] = 0;
    count_quality_dropped = 0;
    count_rescued = '{0, 0};
  endfunction

  function automatic void print_counts();
    $display("model: %0d tracks, %0d clipped windows with a hit, %0d saturated bends", count_tracks, count_clipped,
             count_saturated);
    $display("model: cancelled %0d in the crossing (%0d by an equal pT and quality), %0d by sent candidates (%0d of N-2)",
             count_cancel_crossing, count_cancel_equal, count_cancel_history, count_cancel_older);
    $display("model: %0d edge duplicates (%0d equal but for the sector), %0d equal tracks on both sides of the fourth place",
             count_edge_duplicate, count_edge_equal, count_cut_equal);
    $display("model: %0d and %0d tracks of beats 0 and 1 blanked by realignments, %0d beat-0 tracks with a hit in N+1 before one",
             count_blanked[0], count_blanked[1], count_late_view);
    $display("model: cancelled %0d by a candidate found before one realignment, %0d by N-2 across a blanked crossing",
             count_cancel_late_view, count_cancel_across_blank);
    $display("model: %0d hits with a cluster as near on the other side of the road centre, %0d with one a strip further",
             count_opposite_tie, count_near_tie);
`ifdef LEMVIG_REVB
    for (int t = 0; t < 8; t++) begin
      $display("model: QUALITY_MIN %0d judged candidates of quality 1 to 7: %0d %0d %0d %0d %0d %0d %0d", t,
               count_quality[t][1], count_quality[t][2], count_quality[t][3], count_quality[t][4], count_quality[t][5],
               count_quality[t][6], count_quality[t][7]);
    end
    $display("model: %0d candidates dropped below QUALITY_MIN, %0d and %0d neighbours kept because the higher-ranked duplicate was dropped on the west and on the east side",
             count_quality_dropped, count_rescued[0], count_rescued[1]);
`endif
  endfunction

  typedef struct {
    bit found;
    int pattern;
    int hit_window[3];
    int hit_strip[3];
    int bend;
    int crossing_time;
    int pt_address;
    bit clipped;
    bit opposite_tie;
    bit near_tie;
  } seed_fit_t;

  typedef struct {
    bit [31:0] word;
    int rank;
    longint cluster_key[3];
  } track_t;

  // cluster fields
  function automatic int cluster_strip(bit [15:0] cluster);
    return int'(cluster[15:7]);
  endfunction

  function automatic int cluster_size(bit [15:0] cluster);
    return int'(cluster[6:4]);
  endfunction

  function automatic int cluster_time(bit [15:0] cluster);
    return int'(cluster[3:0]);
  endfunction

  function automatic bit [15:0] make_cluster(int strip, int size, int fine_time);
    return {strip[8:0], size[2:0], fine_time[3:0]};
  endfunction

  function automatic bit [15:0] crossing_cluster(crossing_t crossing, int station_index, int j);
    return crossing[16*(4*station_index+j) +: 16];
  endfunction

  function automatic bit [15:0] window_cluster(window_t window, int c, int station_index, int j);
    return window[256*c+16*(4*station_index+j) +: 16];
  endfunction

  // beats and crossings
  function automatic crossing_t crossing_from_beats(bit [127:0] beat0, bit [127:0] beat1);
    crossing_t crossing;
    crossing = '0;
    for (int station_index = 0; station_index < 4; station_index++) begin
      for (int k = 0; k < 2; k++) begin
        crossing[16*(4*station_index+k) +: 16] = beat0[16*(2*station_index+k) +: 16];
        crossing[16*(4*station_index+2+k) +: 16] = beat1[16*(2*station_index+k) +: 16];
      end
    end
    return crossing;
  endfunction

  function automatic bit [127:0] beat_from_crossing(crossing_t crossing, int beat);
    bit [127:0] data;
    for (int station_index = 0; station_index < 4; station_index++) begin
      for (int k = 0; k < 2; k++) begin
        data[16*(2*station_index+k) +: 16] = crossing[16*(4*station_index+2*beat+k) +: 16];
      end
    end
    return data;
  endfunction

  // road entry fields, hit h = 0, 1, 2 for stations 1, 3, 4
  function automatic int road_offset(bit [31:0] road, int h);
    bit [5:0] field;
    field = road[10*h+4 +: 6];
    return int'($signed(field));
  endfunction

  function automatic int road_width(bit [31:0] road, int h);
    return int'(road[10*h +: 4]);
  endfunction

  function automatic bit [31:0] make_road(bit enable, int offset1, int width1, int offset3, int width3,
                                          int offset4, int width4);
    bit [31:0] road;
    road = '0;
    road[9:0] = {offset1[5:0], width1[3:0]};
    road[19:10] = {offset3[5:0], width3[3:0]};
    road[29:20] = {offset4[5:0], width4[3:0]};
    road[30] = enable;
    return road;
  endfunction

  // fit tables
  function automatic int bend_coefficient(int pattern, int h);
    case (pattern)
      1: return h == 0 ? -108 : 0;
      2: return h == 1 ? 89 : 0;
      3: return h == 0 ? -47 : (h == 1 ? 50 : 0);
      4: return h == 2 ? 45 : 0;
      5: return h == 0 ? -26 : (h == 2 ? 34 : 0);
      6: return h == 1 ? 1 : (h == 2 ? 45 : 0);
      7: return h == 0 ? -28 : (h == 1 ? 10 : 29);
      default: return 0;
    endcase
  endfunction

  // round(1024 / W), half away from zero; the specification's table has no row for W = 22
  function automatic int weight_reciprocal(int weight);
    return (2048 + weight) / (2 * weight);
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int tof_of(bit [15:0] time_of_flight, int station_index);
    return int'(time_of_flight[4*station_index +: 4]);
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  // road lookup, nearest clusters, bend and crossing fits of seed j of crossing N
  function automatic seed_fit_t fit_seed(window_t window, int j, bit [31:0] road, bit [15:0] time_of_flight);
    seed_fit_t fit;
    bit [15:0] seed;
    int seed_strip;
    int weight_sum;
    int time_sum;
    int bend_sum;
    fit.found = 0;
    fit.pattern = 0;
    fit.bend = 0;
    fit.crossing_time = 0;
    fit.pt_address = 0;
    fit.clipped = 0;
    fit.opposite_tie = 0;
    fit.near_tie = 0;
    for (int h = 0; h < 3; h++) begin
      fit.hit_window[h] = -1;
      fit.hit_strip[h] = 0;
    end
    seed = window_cluster(window, 1, 1, j);
    if (cluster_size(seed) == 0 || !road[30]) return fit;
    seed_strip = cluster_strip(seed);
    weight_sum = cluster_size(seed);
    time_sum = cluster_size(seed) * (cluster_time(seed) - tof_of(time_of_flight, 1));
    bend_sum = 0;

    for (int h = 0; h < 3; h++) begin
      int station_index;
      int low;
      int high;
      int low_clipped;
      int high_clipped;
      int centre2;
      int best;
      int best_distance;
      int best_side;
      station_index = h == 0 ? 0 : h + 1;
      low = seed_strip + road_offset(road, h);
      high = low + road_width(road, h);
      low_clipped = low < 0 ? 0 : low;
      high_clipped = high > 511 ? 511 : high;
      centre2 = 2 * low + road_width(road, h);
      best = -1;
      best_distance = 0;
      best_side = 0;
      for (int w = 0; w < 12; w++) begin
        bit [15:0] cluster;
        int distance;
        cluster = window_cluster(window, w / 4, station_index, w % 4);
        if (cluster_size(cluster) == 0) continue;
        if (cluster_strip(cluster) < low_clipped || cluster_strip(cluster) > high_clipped) continue;
        distance = abs_int(2 * cluster_strip(cluster) - centre2);
        if (best < 0 || distance < best_distance) begin
          best = w;
          best_distance = distance;
          best_side = 2 * cluster_strip(cluster) - centre2;
        end
      end

      // rivals on the other side of the centre, for the tests to require
      for (int w = 0; w < 12; w++) begin
        bit [15:0] cluster;
        int side;
        cluster = window_cluster(window, w / 4, station_index, w % 4);
        if (best < 0 || cluster_size(cluster) == 0) continue;
        if (cluster_strip(cluster) < low_clipped || cluster_strip(cluster) > high_clipped) continue;
        side = 2 * cluster_strip(cluster) - centre2;
        if ((side < 0 && best_side > 0) || (side > 0 && best_side < 0)) begin
          if (abs_int(side) == best_distance) fit.opposite_tie = 1;
          if (abs_int(side) == best_distance + 2) fit.near_tie = 1;
        end
      end
      if (best >= 0) begin
        bit [15:0] hit;
        hit = window_cluster(window, best / 4, station_index, best % 4);
        fit.pattern |= 1 << h;
        fit.hit_window[h] = best;
        fit.hit_strip[h] = cluster_strip(hit);
        if (low < 0 || high > 511) fit.clipped = 1;
        weight_sum += cluster_size(hit);
        time_sum += cluster_size(hit) * (16 * (best / 4 - 1) + cluster_time(hit) - tof_of(time_of_flight, station_index));
      end
    end
    if (fit.pattern == 0) return fit;

    for (int h = 0; h < 3; h++) begin
      if (fit.hit_window[h] >= 0) bend_sum += bend_coefficient(fit.pattern, h) * (fit.hit_strip[h] - seed_strip);
    end
    fit.found = 1;
    fit.bend = saturate((bend_sum + 16) >>> 5, -64, 63);
    fit.crossing_time = saturate((time_sum * weight_reciprocal(weight_sum) + 512) >>> 10, -32, 31);
    fit.pt_address = fit.pattern * 128 + (fit.bend & 127);
    return fit;
  endfunction

  function automatic bit [31:0] make_word(int pt, int quality, int strip, int bend, int crossing_time, int tag);
    return {tag[1:0], crossing_time[5:0], bend[6:0], strip[8:0], quality[2:0], pt[4:0]};
  endfunction

  // rank keys, a larger key ranks higher
  function automatic int sector_rank(bit [31:0] word);
    return {word[4:0], word[7:5], ~word[31:30]};
  endfunction

  function automatic int top_rank(bit [31:0] word, int sector, int slot);
    bit [1:0] sector_bits;
    bit slot_bit;
    sector_bits = sector[1:0];
    slot_bit = slot[0];
    return {word[4:0], word[7:5], ~word[31:30], ~sector_bits, ~slot_bit};
  endfunction

  // One sector: window, tables, configuration and the sent candidates of the two previous crossings.
  class lemvig_sector_model;
    bit [31:0] road[ROAD_WORDS];
    bit [7:0] pt[PT_WORDS];
    bit [15:0] time_of_flight;
    bit enable;
    window_t window;
    longint window_id[3];
    int pushed;
    longint history[2][$];
    int history_realignments[2];

    function new();
      clear_tables();
      reset();
    endfunction

    function void clear_tables();
      foreach (road[i]) road[i] = '0;
      foreach (pt[i]) pt[i] = '0;
    endfunction

    // core reset: pipeline and configuration, the tables stay
    function void reset();
      time_of_flight = '0;
      enable = 0;
      window = '0;
      foreach (window_id[c]) window_id[c] = -1;
      pushed = 0;
      history[0].delete();
      history[1].delete();
      history_realignments = '{0, 0};
    endfunction

    function longint cluster_key(int h, int w);
      int station_index;
      station_index = h == 0 ? 0 : h + 1;
      return window_id[w / 4] * 16 + station_index * 4 + w % 4;
    endfunction

    function bit in_history(longint key);
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < history[p].size(); i++) if (history[p][i] == key) return 1;
      end
      return 0;
    endfunction

    // Take the next crossing; once crossing N+1 is in, return the candidates of crossing N. realignments
    // counts those in a row just before the new crossing. Two or more leave crossing N with no candidates,
    // and its empty set enters the history.
    function bit push(crossing_t crossing, longint id, int realignments, output bit [63:0] candidates,
                      output int seeds);
      track_t tracks[$];
      track_t sent[$];
      bit blanked;
      window[255:0] = window[511:256];
      window[511:256] = window[767:512];
      window[767:512] = enable ? crossing : '0;
      window_id[0] = window_id[1];
      window_id[1] = window_id[2];
      window_id[2] = id;
      pushed++;
      candidates = '0;
      seeds = 0;
      if (pushed < 2) return 0;
      blanked = realignments >= 2;

      // tracks of crossing N
      for (int j = 0; j < SEEDS; j++) begin
        bit [15:0] seed;
        seed_fit_t fit;
        bit [7:0] entry;
        track_t track;
        seed = window_cluster(window, 1, 1, j);
        if (cluster_size(seed) == 0) continue;
        seeds++;
        fit = fit_seed(window, j, road[cluster_strip(seed)], time_of_flight);
        if (!fit.found) continue;
        entry = pt[fit.pt_address];
        if (entry[7:5] == 0) continue;
        if (blanked) begin
          count_blanked[j / 2]++;
          continue;
        end
        if (realignments == 1 && j < 2 && (fit.hit_window[0] >= 8 || fit.hit_window[1] >= 8 || fit.hit_window[2] >= 8)) begin
          count_late_view++;
        end
        count_tracks++;
        if (fit.clipped) count_clipped++;
        if (fit.opposite_tie) count_opposite_tie++;
        if (fit.near_tie) count_near_tie++;
        if (fit.bend == 63 || fit.bend == -64) count_saturated++;
        track.word = make_word(entry[4:0], entry[7:5], cluster_strip(seed), fit.bend, fit.crossing_time, j);
        track.rank = sector_rank(track.word);
        for (int h = 0; h < 3; h++) track.cluster_key[h] = fit.hit_window[h] < 0 ? -1 : cluster_key(h, fit.hit_window[h]);
        tracks.push_back(track);
      end
      if (blanked) seeds = 0;
      tracks.sort(t) with (-t.rank);

      // cancellation, then the best two
      foreach (tracks[i]) begin
        bit by_history;
        bit by_recent;
        bit by_older;
        bit by_better;
        bit by_equal;
        by_history = 0;
        by_recent = 0;
        by_older = 0;
        by_better = 0;
        by_equal = 0;
        for (int h = 0; h < 3; h++) begin
          if (tracks[i].cluster_key[h] < 0) continue;
          if (in_history(tracks[i].cluster_key[h])) by_history = 1;
          for (int k = 0; k < history[0].size(); k++) if (history[0][k] == tracks[i].cluster_key[h]) by_recent = 1;
          for (int k = 0; k < history[1].size(); k++) if (history[1][k] == tracks[i].cluster_key[h]) by_older = 1;
          for (int better = 0; better < i; better++) begin
            if (tracks[better].cluster_key[h] == tracks[i].cluster_key[h]) begin
              by_better = 1;
              if (tracks[better].word[7:0] == tracks[i].word[7:0]) by_equal = 1;
            end
          end
        end
        if (by_history) count_cancel_history++;
        if (by_older) count_cancel_older++;
        if (by_recent && history_realignments[0] == 1) count_cancel_late_view++;
        if (by_older && history_realignments[0] >= 2) count_cancel_across_blank++;
        if (by_better) count_cancel_crossing++;
        if (by_equal) count_cancel_equal++;
        if (!by_history && !by_better && sent.size() < 2) sent.push_back(tracks[i]);
      end
      history[1] = history[0];
      history[0].delete();
      history_realignments[1] = history_realignments[0];
      history_realignments[0] = realignments;
      foreach (sent[i]) begin
        candidates[32*i +: 32] = sent[i].word;
        for (int h = 0; h < 3; h++) if (sent[i].cluster_key[h] >= 0) history[0].push_back(sent[i].cluster_key[h]);
      end
      return 1;
    endfunction
  endclass

  // Cross-sector cancellation and the sort of the top. Candidates: sector s slot k at bits 64*s+32*k.
  // Returns muons 0 to 3 at bits 32*m; sources gets the same muons with their candidate tags. A candidate
  // of a quality below quality_min is an empty slot from the start, so it cancels no neighbour. counted
  // clear leaves the stimulus counts alone, for a second look at the same crossing.
  function automatic bit [127:0] merge_candidates(bit [255:0] candidates, int edge_width, output bit [127:0] sources,
                                                  input int quality_min = 0, input bit counted = 1);
    bit [31:0] word[8];
    int rank[8];
    bit dropped[8];
    bit cancelled[8];
    bit spared[8][2];
    int order[$];
    bit [127:0] muons;
    for (int i = 0; i < 8; i++) begin
      word[i] = candidates[32*i +: 32];
      rank[i] = top_rank(word[i], i / 2, i % 2);
      dropped[i] = word[i][7:5] != 0 && int'(word[i][7:5]) < quality_min;
      cancelled[i] = word[i][7:5] == 0 || dropped[i];
      spared[i] = '{0, 0};
      if (counted && word[i][7:5] != 0 && quality_min >= 0 && quality_min < 8) count_quality[quality_min][word[i][7:5]]++;
      if (counted && dropped[i]) count_quality_dropped++;
    end
    for (int s = 0; s < SECTORS - 1; s++) begin
      for (int k = 0; k < 2; k++) begin
        for (int n = 0; n < 2; n++) begin
          int high_edge;
          int low_edge;
          high_edge = 2 * s + k;
          low_edge = 2 * (s + 1) + n;
          if (word[high_edge][7:5] == 0 || word[low_edge][7:5] == 0) continue;
          if (int'(word[high_edge][16:8]) < 512 - edge_width || int'(word[low_edge][16:8]) >= edge_width) continue;
          if (dropped[high_edge] || dropped[low_edge]) begin
            if (!dropped[low_edge] && rank[high_edge] > rank[low_edge]) spared[low_edge][0] = 1;
            if (!dropped[high_edge] && rank[high_edge] < rank[low_edge]) spared[high_edge][1] = 1;
            continue;
          end
          if (counted) count_edge_duplicate++;
          if (counted && word[high_edge][7:0] == word[low_edge][7:0] && word[high_edge][31:30] == word[low_edge][31:30]) begin
            count_edge_equal++;
          end
          if (rank[high_edge] > rank[low_edge]) cancelled[low_edge] = 1;
          else cancelled[high_edge] = 1;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (!cancelled[i]) order.push_back(i);
      for (int side = 0; side < 2; side++) if (counted && spared[i][side] && !cancelled[i]) count_rescued[side]++;
    end
    order.sort(i) with (-rank[i]);
    if (counted && order.size() > 4 && (rank[order[3]] >> 3) == (rank[order[4]] >> 3)) count_cut_equal++;
    muons = '0;
    sources = '0;
    foreach (order[m]) begin
      bit [1:0] sector_bits;
      if (m >= 4) break;
      sector_bits = 2'(order[m] / 2);
      muons[32*m +: 32] = {sector_bits, word[order[m]][29:0]};
      sources[32*m +: 32] = word[order[m]];
    end
    return muons;
  endfunction

  // The chip: four sectors and the top. clusters holds sector s at bits 256*s.
  class lemvig_chip_model;
    lemvig_sector_model sector[SECTORS];
    int edge_width;

    function new();
      foreach (sector[s]) sector[s] = new();
      edge_width = 0;
    endfunction

    function void reset();
      foreach (sector[s]) sector[s].reset();
      edge_width = 0;
    endfunction

    // The sectors alone: candidates of crossing N, sector s at bits 64*s. seeds: the number of seeds of
    // each sector, sector s at bits 4*s.
    function bit push_sectors(bit [1023:0] clusters, longint id, int realignments, output bit [255:0] candidates,
                              output bit [15:0] seeds);
      bit ready;
      ready = 0;
      seeds = 0;
      candidates = '0;
      foreach (sector[s]) begin
        bit [63:0] sector_candidates;
        int sector_seeds;
        ready = sector[s].push(clusters[256*s +: 256], id, realignments, sector_candidates, sector_seeds);
        candidates[64*s +: 64] = sector_candidates;
        seeds[4*s +: 4] = 4'(sector_seeds);
      end
      return ready;
    endfunction

    function bit push(bit [1023:0] clusters, longint id, int realignments, output bit [127:0] muons,
                      output bit [127:0] sources, output bit [15:0] seeds);
      bit [255:0] candidates;
      bit ready;
      ready = push_sectors(clusters, id, realignments, candidates, seeds);
      muons = merge_candidates(candidates, edge_width, sources);
      return ready;
    endfunction
  endclass

  // Self-test on cases worked out by hand. Returns the number of errors.
  function automatic int model_selftest();
    int errors;
    lemvig_sector_model model;
    crossing_t crossing[4];
    bit [63:0] candidates;
    bit [255:0] top_candidates;
    bit [127:0] muons;
    bit [127:0] sources;
    int seeds;
    bit ready;
    seed_fit_t fit;
    window_t window;
    real radius[4];
    errors = 0;

    // Bend coefficients from the station radii: round(32*305*(r - mean)/sum((r - mean)^2)), seed included.
    radius = '{430.0, 520.0, 630.0, 735.0};
    for (int pattern = 1; pattern < 8; pattern++) begin
      real mean;
      real spread;
      int points;
      mean = radius[1];
      points = 1;
      for (int h = 0; h < 3; h++) if (pattern[h]) begin
        mean += radius[h == 0 ? 0 : h + 1];
        points++;
      end
      mean = mean / points;
      spread = (radius[1] - mean) ** 2;
      for (int h = 0; h < 3; h++) if (pattern[h]) spread += (radius[h == 0 ? 0 : h + 1] - mean) ** 2;
      for (int h = 0; h < 3; h++) begin
        real exact;
        int rounded;
        exact = pattern[h] ? 32.0 * 305.0 * (radius[h == 0 ? 0 : h + 1] - mean) / spread : 0.0;
        rounded = exact < 0.0 ? -int'($floor(-exact + 0.5)) : int'($floor(exact + 0.5));
        if (rounded != bend_coefficient(pattern, h)) begin
          $display("ERROR model self-test: coefficient p=%0d hit %0d is %0d, radii give %0d", pattern, h,
                   bend_coefficient(pattern, h), rounded);
          errors++;
        end
      end
    end

    // reciprocal table rows
    if (weight_reciprocal(2) != 512 || weight_reciprocal(3) != 341 || weight_reciprocal(7) != 146 ||
        weight_reciprocal(21) != 49 || weight_reciprocal(23) != 45 || weight_reciprocal(28) != 37) begin
      $display("ERROR model self-test: reciprocal table");
      errors++;
    end

    // road and beat packing
    if (make_road(1, -4, 8, -2, 6, -3, 7) != 32'h7D7F_9BC8) begin
      $display("ERROR model self-test: road packing %h", make_road(1, -4, 8, -2, 6, -3, 7));
      errors++;
    end
    crossing[0] = '0;
    crossing[0][16*(4*2+3) +: 16] = 16'hBEEF;
    if (beat_from_crossing(crossing[0], 1) != {16'h0, 16'hBEEF, 80'h0} ||
        crossing_from_beats(beat_from_crossing(crossing[0], 0), beat_from_crossing(crossing[0], 1)) != crossing[0]) begin
      $display("ERROR model self-test: beat packing");
      errors++;
    end

    // Case A, crossing N with times of flight 1, 2, 3, 4 (register 0x4321).
    // Crossing N-1: station 1 j2 strip 103 size 3 time 0; station 3 j3 strip 100 size 3 time 9.
    // Crossing N: seeds j0 100 (size 2, time 5), j1 300 (size 1, road disabled), j2 20 (size 4, time 15),
    //   j3 101 (size 1, time 7); station 1 j0 99 (1, 4) and j1 0 (5, 2); station 3 j1 102 (3, 6);
    //   station 4 j2 strip 100 empty and j3 96 (1, 1).
    // Crossing N+1: station 1 j1 105 (1, 6) and j3 3 (1, 0); station 3 j2 51 (7, 15); station 4 j0 103 (2, 8).
    // Seed 0, road -4/8, -2/6, -3/7: windows 96..104 (centre x2 200), 98..104 (202), 97..104 (201).
    //   Station 1 takes 99 (distance 2, before 103 at 6). Station 3 ties 100 of N-1 and 102 of N at 2,
    //   and the lower window index (N-1) wins. Station 4 takes 103 of N+1; the empty 100 does not count.
    //   p = 7, sum = -28*(-1) + 10*0 + 29*3 = 115, bend = (115+16)>>>5 = 4.
    //   S = 2*(5-2) + 1*(4-1) + 3*(-16+9-3) + 2*(16+8-4) = 19, W = 8, (19*128+512)>>>10 = 2.
    //   pT word 900 = 0xB4 (pT 20, quality 5), candidate 0x020864B4.
    // Seed 2, road -32/15, 31/0, 31/0: station 1 window -12..3 clipped to 0..3 (centre x2 -9), takes 0 of N
    //   (distance 9, before 3 of N+1 at 15); station 3 window 51..51 takes 51 of N+1; no station 4 hit.
    //   p = 3, sum = -47*(-20) + 50*31 = 2490, bend = 2506>>>5 = 78, saturated to 63.
    //   S = 4*13 + 5*1 + 7*28 = 253, W = 16, (253*64+512)>>>10 = 16. pT word 447 = 0x5F, candidate 0x907E145F.
    // Seed 3, same road as seed 0: station 1 ties 99 of N and 103 of N-1 at 4, N-1 wins; station 3 takes
    //   102 of N (distance 0); station 4 takes 103 of N+1. p = 7, sum = -56 + 10 + 58 = 12, bend 0.
    //   S = 5 - 51 + 9 + 40 = 3, W = 9, (3*114+512)>>>10 = 0. pT word 896 = 0xE3 (pT 3, quality 7).
    //   It shares station 4's 103 with seed 0, which ranks higher (pT 20 against 3), so it is cancelled.
    // Ranks: seed 2 (pT 31), seed 0 (pT 20): slot 0 = 0x907E145F, slot 1 = 0x020864B4.
    model = new();
    model.time_of_flight = 16'h4321;
    model.enable = 1;
    model.road[100] = make_road(1, -4, 8, -2, 6, -3, 7);
    model.road[101] = model.road[100];
    model.road[104] = model.road[100];
    model.road[20] = make_road(1, -32, 15, 31, 0, 31, 0);
    model.pt[900] = 8'hB4;
    model.pt[447] = 8'h5F;
    model.pt[896] = 8'hE3;
    model.pt[1022] = 8'h21;
    foreach (crossing[n]) crossing[n] = '0;
    crossing[0][16*(4*0+2) +: 16] = make_cluster(103, 3, 0);
    crossing[0][16*(4*2+3) +: 16] = make_cluster(100, 3, 9);
    crossing[1][16*(4*1+0) +: 16] = make_cluster(100, 2, 5);
    crossing[1][16*(4*1+1) +: 16] = make_cluster(300, 1, 0);
    crossing[1][16*(4*1+2) +: 16] = make_cluster(20, 4, 15);
    crossing[1][16*(4*1+3) +: 16] = make_cluster(101, 1, 7);
    crossing[1][16*(4*0+0) +: 16] = make_cluster(99, 1, 4);
    crossing[1][16*(4*0+1) +: 16] = make_cluster(0, 5, 2);
    crossing[1][16*(4*2+1) +: 16] = make_cluster(102, 3, 6);
    crossing[1][16*(4*3+2) +: 16] = make_cluster(100, 0, 0);
    crossing[1][16*(4*3+3) +: 16] = make_cluster(96, 1, 1);
    crossing[2][16*(4*0+1) +: 16] = make_cluster(105, 1, 6);
    crossing[2][16*(4*0+3) +: 16] = make_cluster(3, 1, 0);
    crossing[2][16*(4*2+2) +: 16] = make_cluster(51, 7, 15);
    crossing[2][16*(4*3+0) +: 16] = make_cluster(103, 2, 8);
    // Case B, crossing N+1 gets seed j0 at 104 (size 1, time 0), road as seed 0 shifted by four strips.
    //   Station 1 takes 105 of N+1, station 3 takes 102 of N (N-1 in its window), station 4 takes 103 of
    //   N+1. p = 7, sum = -28*1 + 10*(-2) + 29*(-1) = -77, bend = (-61)>>>5 = -2, pT word 7*128+126 = 1022.
    //   S = 1*(0-2) + 1*(6-1) + 3*(-16+6-3) + 2*(8-4) = -28, W = 7, (-28*146+512)>>>10 = -4.
    //   Alone it gives 0x3CFC6821, but station 4's 103 belongs to seed 0's sent candidate of crossing N,
    //   so it is cancelled and crossing N+1 sends nothing.
    crossing[2][16*(4*1+0) +: 16] = make_cluster(104, 1, 0);

    void'(model.push(crossing[0], 10, 0, candidates, seeds));
    ready = model.push(crossing[1], 11, 0, candidates, seeds);
    if (!ready || candidates != 64'h0 || seeds != 0) begin
      $display("ERROR model self-test: crossing N-1 gave %h", candidates);
      errors++;
    end
    ready = model.push(crossing[2], 12, 0, candidates, seeds);
    if (candidates != {32'h020864B4, 32'h907E145F} || seeds != 4) begin
      $display("ERROR model self-test: case A gave %h, seeds %0d", candidates, seeds);
      errors++;
    end
    ready = model.push(crossing[3], 13, 0, candidates, seeds);
    if (candidates != 64'h0 || seeds != 1) begin
      $display("ERROR model self-test: case B gave %h, expected no candidate", candidates);
      errors++;
    end
    // Case D, cases A and B again with two realignments before crossing N+1: crossing N sends nothing
    //   and adds nothing to the history, so case B's track is kept.
    model.reset();
    model.time_of_flight = 16'h4321;
    model.enable = 1;
    void'(model.push(crossing[0], 20, 0, candidates, seeds));
    void'(model.push(crossing[1], 21, 0, candidates, seeds));
    ready = model.push(crossing[2], 22, 2, candidates, seeds);
    if (!ready || candidates != 64'h0 || seeds != 0) begin
      $display("ERROR model self-test: case D gave %h, seeds %0d, expected nothing", candidates, seeds);
      errors++;
    end
    ready = model.push(crossing[3], 23, 0, candidates, seeds);
    if (candidates != {32'h0, 32'h3CFC6821} || seeds != 1) begin
      $display("ERROR model self-test: case D then B gave %h, expected 000000003cfc6821", candidates);
      errors++;
    end

    window = {crossing[3], crossing[2], crossing[1]};
    fit = fit_seed(window, 0, model.road[104], model.time_of_flight);
    if (!fit.found || make_word(1, 1, 104, fit.bend, fit.crossing_time, 0) != 32'h3CFC6821 || fit.pt_address != 1022) begin
      $display("ERROR model self-test: case B alone gave bend %0d time %0d", fit.bend, fit.crossing_time);
      errors++;
    end

    // Case C, the top with E = 4 (edges: strip >= 508 high, strip < 4 low).
    //   sector 0: 510 (pT 10, q 3, j 1), 200 (5, 1, j 0); sector 1: 2 (10, 3, j 1), 300 (10, 3, j 2);
    //   sector 2: 509 (12, 1, j 0); sector 3: 3 (12, 1, j 0), 100 (10, 3, j 3).
    //   Sector 1's 2 ties with sector 0's 510 and the lower sector is kept; sector 3's 3 ties with
    //   sector 2's 509 and goes too. Left, by rank: sector 2's 509 (pT 12), then the pT 10 quality 3 ones
    //   by seed slot: sector 0's 510 (j 1), sector 1's 300 (j 2), sector 3's 100 (j 3); sector 0's pT 5 is fifth.
    //   Muons with the sector tag: 0x8001FD2C, 0x0001FE6A, 0x40012C6A, 0xC000646A.
    // With E = 0 nothing is cancelled: 509 (sector 2) and 3 (sector 3) at pT 12 lead, then the two j 1
    //   ties, sector 0's 510 before sector 1's 2: 0x8001FD2C, 0xC000032C, 0x0001FE6A, 0x4000026A.
    top_candidates = '0;
    top_candidates[31:0] = make_word(10, 3, 510, 0, 0, 1);
    top_candidates[63:32] = make_word(5, 1, 200, 0, 0, 0);
    top_candidates[95:64] = make_word(10, 3, 2, 0, 0, 1);
    top_candidates[127:96] = make_word(10, 3, 300, 0, 0, 2);
    top_candidates[159:128] = make_word(12, 1, 509, 0, 0, 0);
    top_candidates[223:192] = make_word(12, 1, 3, 0, 0, 0);
    top_candidates[255:224] = make_word(10, 3, 100, 0, 0, 3);
    muons = merge_candidates(top_candidates, 4, sources);
    if (muons != {32'hC000646A, 32'h40012C6A, 32'h0001FE6A, 32'h8001FD2C}) begin
      $display("ERROR model self-test: case C gave %h", muons);
      errors++;
    end
    muons = merge_candidates(top_candidates, 0, sources);
    if (muons != {32'h4000026A, 32'h0001FE6A, 32'hC000032C, 32'h8001FD2C}) begin
      $display("ERROR model self-test: case C without edges gave %h", muons);
      errors++;
    end
`ifdef LEMVIG_REVB
    // Case C with QUALITY_MIN 2 drops the three quality-1 candidates first: sector 2's 509 and sector 3's 3
    //   cancel nobody, sector 0's 510 still cancels sector 1's 2, and the three pT 10 ones are left.
    //   With 0 or 1 the muons are those of case C.
    muons = merge_candidates(top_candidates, 4, sources, 2);
    if (muons != {32'h0, 32'hC000646A, 32'h40012C6A, 32'h0001FE6A}) begin
      $display("ERROR model self-test: case C with QUALITY_MIN 2 gave %h", muons);
      errors++;
    end
    if (merge_candidates(top_candidates, 4, sources, 1) != {32'hC000646A, 32'h40012C6A, 32'h0001FE6A, 32'h8001FD2C}) begin
      $display("ERROR model self-test: case C with QUALITY_MIN 1 differs");
      errors++;
    end
    // Case E, E = 4: sector 0's 510 (pT 20, q 2) cancels sector 1's 2 (pT 10, q 6), 0x0001FE54 alone.
    //   With QUALITY_MIN 3 the first is dropped and the second is kept, 0x400002CA. With 7 neither.
    top_candidates = '0;
    top_candidates[31:0] = make_word(20, 2, 510, 0, 0, 0);
    top_candidates[95:64] = make_word(10, 6, 2, 0, 0, 0);
    if (merge_candidates(top_candidates, 4, sources, 0) != {96'h0, 32'h0001FE54} ||
        merge_candidates(top_candidates, 4, sources, 3) != {96'h0, 32'h400002CA} ||
        merge_candidates(top_candidates, 4, sources, 7) != 128'h0) begin
      $display("ERROR model self-test: case E");
      errors++;
    end
`endif

    // the counts are for the bench's own stimulus
    clear_counts();
    return errors;
  endfunction

endpackage
