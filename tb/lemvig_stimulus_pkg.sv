// Lemvig-TF testbench stimulus: random numbers, crossing streams and table plans
package lemvig_stimulus_pkg;
  import lemvig_model_pkg::*;

  // xorshift generator, so that a seed gives the same stream in every simulator
  class lemvig_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [127:0] bits128();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // One crossing as the bench drives it: clusters of sector s at bits 256*s, cluster_valid of beat b and
  // sector s at bit 4*b+s, cluster_first on beat 0, and truncated when the next crossing starts in place
  // of beat 1.
  typedef struct packed {
    bit [1023:0] clusters;
    bit [7:0] valid;
    bit first;
    bit truncated;
  } stimulus_crossing_t;

  // Null tracks: seeds 481 to 496 whose only window is station 1, 12 to 15 strips above the seed.
  // Their pT words (pattern 1, bend -64 to -33) are never loaded, so they give lookups and no track.
  localparam int NULL_SEED_LOW = 481;
  localparam int NULL_SEED_HIGH = 496;
  localparam int NULL_PT_LOW = 192;
  localparam int NULL_PT_HIGH = 223;

  class lemvig_traffic;
    lemvig_random random;
    bit [31:0] road[SECTORS][ROAD_WORDS];
    bit road_planned[SECTORS][ROAD_WORDS];
    int seed_strips[SECTORS][$];
    bit [15:0] time_of_flight[SECTORS];
    stimulus_crossing_t stream[$];

    function new(bit [63:0] seed);
      random = new(seed);
      foreach (road[s, x]) begin
        road[s][x] = '0;
        road_planned[s][x] = 0;
      end
      foreach (time_of_flight[s]) time_of_flight[s] = '0;
    endfunction

    // stream building
    function int add_crossings(int count);
      int first;
      stimulus_crossing_t crossing;
      first = stream.size();
      crossing.clusters = '0;
      crossing.valid = 8'hFF;
      crossing.first = 1;
      crossing.truncated = 0;
      repeat (count) stream.push_back(crossing);
      return first;
    endfunction

    function void put(int n, int s, int station_index, int j, bit [15:0] cluster);
      stream[n].clusters[256*s+16*(4*station_index+j) +: 16] = cluster;
    endfunction

    function bit [15:0] get(int n, int s, int station_index, int j);
      if (n < 0 || n >= stream.size()) return '0;
      return stream[n].clusters[256*s+16*(4*station_index+j) +: 16];
    endfunction

    function void set_road(int s, int strip, bit [31:0] value);
      road[s][strip] = value;
      road_planned[s][strip] = 1;
    endfunction

    // A straight track in crossing n: seed j of sector s on the strip, and hits on the same strip in slot j of
    // the stations of pattern (bit 0 station 1, bit 1 station 3, bit 2 station 4), so that its bend is 0
    // and it reads pT word 128 * pattern.
    function void put_straight_track(int n, int s, int j, int strip, int pattern);
      put(n, s, 1, j, make_cluster(strip, 2, 8));
      for (int h = 0; h < 3; h++) if (pattern[h]) put(n, s, h == 0 ? 0 : h + 1, j, make_cluster(strip, 2, 8));
    endfunction

    function bit [15:0] random_cluster(int strip);
      return make_cluster(strip, random.range(1, 7), random.range(0, 15));
    endfunction

    // An empty slot keeps random strip and time bits, so that only the size marks it.
    function bit [15:0] empty_cluster();
      return make_cluster(random.range(0, 511), 0, random.range(0, 15));
    endfunction

    function int clamp_strip(int strip);
      return strip < 0 ? 0 : (strip > 511 ? 511 : strip);
    endfunction

    // seed strips with roads, avoiding the null seeds
    function void pick_seed_strips(int s, int count, int low, int high);
      seed_strips[s].delete();
      while (seed_strips[s].size() < count) begin
        int strip;
        bit taken;
        strip = random.range(low, high);
        taken = strip >= NULL_SEED_LOW && strip <= NULL_SEED_HIGH;
        for (int i = 0; i < seed_strips[s].size(); i++) if (seed_strips[s][i] == strip) taken = 1;
        if (!taken) seed_strips[s].push_back(strip);
      end
    endfunction

    function void plan_null_roads(int s);
      for (int strip = NULL_SEED_LOW; strip <= NULL_SEED_HIGH; strip++) set_road(s, strip, make_road(1, 12, 3, 31, 0, 31, 0));
    endfunction

    function crossing_t null_crossing();
      crossing_t crossing;
      crossing = '0;
      for (int j = 0; j < 4; j++) begin
        int strip;
        strip = random.range(NULL_SEED_LOW, NULL_SEED_HIGH);
        crossing[16*(4*1+j) +: 16] = random_cluster(strip);
        crossing[16*(4*0+j) +: 16] = random_cluster(strip + random.range(12, 15));
      end
      return crossing;
    endfunction

    // Workload: four seeds in every crossing of every sector, and hits from muons of crossings N-1, N
    // and N+1 that bend by a few strips across the stations.
    function void plan_workload_roads();
      foreach (seed_strips[s]) begin
        pick_seed_strips(s, 24, 16, 470);
        for (int i = 0; i < seed_strips[s].size(); i++) begin
          set_road(s, seed_strips[s][i], make_road(1, -6 - s % 2, 12, -6, 12, -7, 14 - s % 2));
        end
      end
    endfunction

    function void fill_workload(int first, int count);
      int strip[$];
      int bend[$];
      for (int n = 0; n < count; n++) begin
        for (int s = 0; s < SECTORS; s++) begin
          for (int j = 0; j < 4; j++) begin
            strip.push_back(seed_strips[s][random.range(0, seed_strips[s].size() - 1)]);
            bend.push_back(random.range(-2, 2));
            put(first + n, s, 1, j, make_cluster(strip[$], random.range(1, 4), random.range(3, 12)));
          end
        end
      end
      for (int n = 0; n < count; n++) begin
        for (int s = 0; s < SECTORS; s++) begin
          for (int station_index = 0; station_index < 4; station_index++) begin
            if (station_index == 1) continue;
            for (int j = 0; j < 4; j++) begin
              int source;
              int k;
              int shift;
              if (!random.chance(90)) begin
                put(first + n, s, station_index, j, empty_cluster());
                continue;
              end
              source = n + (random.chance(50) ? 0 : (random.chance(50) ? -1 : 1));
              if (source < 0 || source >= count) source = n;
              k = 16 * source + 4 * s + random.range(0, 3);
              shift = station_index == 0 ? -bend[k] : (station_index == 2 ? bend[k] : 2 * bend[k]);
              put(first + n, s, station_index, j,
                  make_cluster(clamp_strip(strip[k] + shift + random.range(-2, 2)), random.range(1, 4), random.range(2, 13)));
            end
          end
        end
      end
    endfunction

    // Random roads, with some seeds at both ends of the strip range.
    function void plan_random_roads(int count);
      foreach (seed_strips[s]) begin
        pick_seed_strips(s, count - 4, 0, 511);
        seed_strips[s].push_back(random.range(0, 3));
        seed_strips[s].push_back(random.range(4, 9));
        seed_strips[s].push_back(random.range(502, 507));
        seed_strips[s].push_back(random.range(508, 511));
        for (int i = 0; i < seed_strips[s].size(); i++) begin
          bit [31:0] value;
          int width1;
          int width3;
          int width4;
          width1 = random.range(0, 15);
          width3 = random.range(0, 15);
          width4 = random.range(0, 15);
          value = make_road(random.chance(90), random.range(-width1 - 4, 4), width1, random.range(-width3 - 4, 4), width3,
                            random.range(-width4 - 4, 4), width4);
          value[31] = random.chance(50);
          if (random.chance(5)) value[29:0] = random.next();
          set_road(s, seed_strips[s][i], value);
        end
      end
    endfunction

    function void fill_random(int first, int count, int seed_percent, int near_percent, int valid_percent, int first_percent);
      for (int n = first; n < first + count; n++) begin
        for (int s = 0; s < SECTORS; s++) begin
          for (int j = 0; j < 4; j++) begin
            if (random.chance(seed_percent)) put(n, s, 1, j, random_cluster(seed_strips[s][random.range(0, seed_strips[s].size() - 1)]));
            else put(n, s, 1, j, empty_cluster());
          end
        end
      end
      for (int n = first; n < first + count; n++) begin
        for (int s = 0; s < SECTORS; s++) begin
          for (int station_index = 0; station_index < 4; station_index++) begin
            if (station_index == 1) continue;
            for (int j = 0; j < 4; j++) begin
              int source;
              bit [15:0] seed;
              if (!random.chance(80)) begin
                put(n, s, station_index, j, empty_cluster());
                continue;
              end
              source = n + random.range(-1, 1);
              if (source < first || source >= first + count) source = n;
              seed = get(source, s, 1, random.range(0, 3));
              if (cluster_size(seed) != 0 && random.chance(near_percent)) begin
                int h;
                int low;
                h = station_index == 0 ? 0 : station_index - 1;
                low = cluster_strip(seed) + road_offset(road[s][cluster_strip(seed)], h);
                put(n, s, station_index, j,
                    random_cluster(clamp_strip(random.range(low - 2, low + road_width(road[s][cluster_strip(seed)], h) + 2))));
              end else begin
                put(n, s, station_index, j, random_cluster(random.range(0, 511)));
              end
            end
          end
        end
        for (int b = 0; b < 8; b++) stream[n].valid[b] = random.chance(valid_percent);
        stream[n].first = random.chance(first_percent);
      end
    endfunction

    // pT words that the tracks of the stream read in sector s, null words left out. Truncated crossings
    // are dropped by the chip, so a window holds the nearest crossings that are not.
    function void plan_pt(int s, ref int addresses[$]);
      bit used[PT_WORDS];
      foreach (used[a]) used[a] = 0;
      for (int n = 0; n < stream.size(); n++) begin
        window_t window;
        int member[3];
        if (stream[n].truncated) continue;
        member[1] = n;
        member[0] = n - 1;
        while (member[0] >= 0 && stream[member[0]].truncated) member[0]--;
        member[2] = n + 1;
        while (member[2] < stream.size() && stream[member[2]].truncated) member[2]++;
        for (int c = 0; c < 3; c++) begin
          crossing_t crossing;
          crossing = '0;
          if (member[c] >= 0 && member[c] < stream.size()) begin
            crossing = stream[member[c]].clusters[256*s +: 256];
            for (int b = 0; b < 2; b++) begin
              if (!stream[member[c]].valid[4*b+s]) begin
                for (int station_index = 0; station_index < 4; station_index++) begin
                  crossing[16*(4*station_index+2*b) +: 32] = '0;
                end
              end
            end
          end
          window[256*c +: 256] = crossing;
        end
        for (int j = 0; j < 4; j++) begin
          seed_fit_t fit;
          bit [15:0] seed;
          seed = window_cluster(window, 1, 1, j);
          if (cluster_size(seed) == 0) continue;
          fit = fit_seed(window, j, road[s][cluster_strip(seed)], time_of_flight[s]);
          if (fit.found && (fit.pt_address < NULL_PT_LOW || fit.pt_address > NULL_PT_HIGH)) used[fit.pt_address] = 1;
        end
      end
      addresses.delete();
      foreach (used[a]) if (used[a]) addresses.push_back(a);
    endfunction
  endclass

endpackage
