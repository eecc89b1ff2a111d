// Lemvig-TF sector partition
//
// We count edges from the one that loads beat 0 of crossing N into the input
// register (edge 0). Each lane sends its road read at edge 1 for the seed of
// beat 0 and at edge 2 for the seed of beat 1, the window holds N-1 to N+1 from
// edge 4, and the first seed gets its bounds at 4, cluster keys at 5, nearest
// hits at 6, hit data at 7, fit terms, products and sums at 8 to 10, its pT
// request at 11 and its pT entry at 13, with the second seed one edge behind.
// Cancellation registers at edge 15 and the candidates of N leave at edge 16.
module lemvig_sector
  import lemvig_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cluster_valid,
  input  logic                                 cluster_first,
  input  logic [BEAT_BITS-1:0]                 cluster_data,
  output logic [LANES-1:0]                     road_select,
  output logic [ROAD_ADDRESS_BITS*LANES-1:0]   road_address,
  input  logic [ROAD_DATA_BITS*LANES-1:0]      road_data,
  output logic [LANES-1:0]                     pt_select,
  output logic [PT_ADDRESS_BITS*LANES-1:0]     pt_address,
  input  logic [PT_DATA_BITS*LANES-1:0]        pt_data,
  output logic [1:0]                           candidate_valid,
  output logic                                 candidate_first,
  output logic [2*CANDIDATE_BITS-1:0]          candidate_data,
  input  logic                                 config_enable,
  input  logic [4*STATIONS-1:0]                config_time_of_flight,
  output logic                                 status_idle,
  input  logic                                 scan_en,
  input  logic [SECTOR_SCAN_CHAINS-1:0]        scan_in,
  output logic [SECTOR_SCAN_CHAINS-1:0]        scan_out
);

  // Stage of the frame pipeline that meets the search, the window read-back
  // and the pT entry of a lane.
  localparam int SEARCH_STAGE = 4;
  localparam int LOOKUP_STAGE = 6;
  localparam int TRACK_STAGE = 13;

  // input register
  logic                    input_first;
  logic [BEAT_BITS-1:0]    input_data;
  logic                    enable_sampled;
  logic [4*STATIONS-1:0]   time_of_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_first <= 1'b0;
      input_data <= '0;
      enable_sampled <= 1'b0;
      time_of_flight <= '0;
    end else begin
      input_first <= cluster_first;
      input_data <= (cluster_valid && config_enable) ? cluster_data : '0;
      enable_sampled <= config_enable;
      time_of_flight <= config_time_of_flight;
    end
  end

  // framing
  logic previous_first;
  logic beat_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_first <= 1'b0;
    end else begin
      previous_first <= input_first;
    end
  end

  assign beat_one = previous_first && !input_first;

  // clusters of stations 1, 3 and 4 in the input register
  function automatic int station_offset(input int station_index);
    return (station_index == 0) ? 0 : station_index + 1;
  endfunction

  logic [2:0][1:0][CLUSTER_BITS-1:0] input_cluster;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < SLOTS_PER_BEAT; k++) begin
        input_cluster[i][k] = input_data[CLUSTER_BITS*(SLOTS_PER_BEAT*station_offset(i) + k) +: CLUSTER_BITS];
      end
    end
  end

  // staging register and window
  //
  // Crossing position 0 keeps the crossing that last left the window, so the
  // lanes can still read back their hits for two cycles after the shift.
  logic [2:0][1:0][CLUSTER_BITS-1:0]      staging_cluster;
  logic [2:0][3:0][3:0][CLUSTER_BITS-1:0] window_cluster;
  logic [2:0][3:0][CLUSTER_BITS-1:0]      arriving_cluster;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      arriving_cluster[i] = {input_cluster[i], staging_cluster[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_cluster <= '0;
      window_cluster <= '0;
    end else begin
      if (input_first) begin
        staging_cluster <= input_cluster;
      end
      if (beat_one) begin
        for (int i = 0; i < 3; i++) begin
          window_cluster[i] <= {arriving_cluster[i], window_cluster[i][3:1]};
        end
      end
    end
  end

  // frame pipeline
  //
  // The position counts where crossing N-1 of the seed's window sits among
  // the four window crossings. It is 1 when the search starts, except after a
  // realignment that held back crossing N+1 by one cycle. Then it is 2 and the
  // search takes N+1 from the staging and input registers. After two
  // realignments in a row N+1 is not there in time for the first seed pair,
  // and all seeds of N are dropped, the second pair too, so that the crossing
  // gives no candidates at all.
  logic [SEARCH_STAGE:1]                 frame_live;
  logic [SEARCH_STAGE:1]                 frame_pair;
  logic                                  frame_second;
  logic [LOOKUP_STAGE:1][1:0]            frame_position;
  logic [TRACK_STAGE:1]                  crossing_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_live <= '0;
      frame_pair <= '0;
      frame_second <= 1'b0;
      frame_position <= '0;
      crossing_end <= '0;
    end else begin
      frame_live[1] <= input_first || beat_one;
      frame_second <= beat_one;
      frame_live[2] <= frame_live[1] && (frame_second || beat_one);
      for (int k = 2; k < SEARCH_STAGE; k++) begin
        frame_live[k + 1] <= frame_live[k];
      end

      frame_pair[1] <= beat_one;
      for (int k = 1; k < SEARCH_STAGE; k++) begin
        frame_pair[k + 1] <= frame_pair[k];
      end

      frame_position[1] <= beat_one ? 2'd2 : 2'd3;
      for (int k = 1; k < LOOKUP_STAGE; k++) begin
        if (beat_one && (frame_position[k] != 2'd0)) begin
          frame_position[k + 1] <= frame_position[k] - 2'd1;
        end else begin
          frame_position[k + 1] <= frame_position[k];
        end
      end

      crossing_end <= {crossing_end[TRACK_STAGE-1:1], beat_one};
    end
  end

  logic search_allowed;
  logic search_late;
  logic lookup_position;

  assign search_late = frame_position[SEARCH_STAGE] == 2'd2;
  assign search_allowed = frame_live[SEARCH_STAGE] && ((frame_position[SEARCH_STAGE] == 2'd1) || (search_late && beat_one && !frame_pair[SEARCH_STAGE]));
  assign lookup_position = frame_position[LOOKUP_STAGE] == 2'd1;

  // search view: strip and size of window crossings N-1 to N+1
  logic [2:0][WINDOW_CLUSTERS-1:0][11:0] search_view;
  logic [2:0][15:0][13:0]                lookup_window;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int w = 0; w < WINDOW_CLUSTERS; w++) begin
        if (!search_late) begin
          search_view[i][w] = window_cluster[i][1 + w / 4][w % 4][15:4];
        end else if (w < 8) begin
          search_view[i][w] = window_cluster[i][2 + w / 4][w % 4][15:4];
        end else begin
          search_view[i][w] = arriving_cluster[i][w % 4][15:4];
        end
      end
    end
  end

  // read-back view: low strip bits, size and time of all four crossings
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int n = 0; n < 16; n++) begin
        lookup_window[i][n] = window_cluster[i][n / 4][n % 4][13:0];
      end
    end
  end

  // fit lanes
  logic [LANES-1:0]           lane_busy;
  logic [LANES-1:0]           track_valid;
  logic [LANES-1:0][29:0]     track_fields;
  logic [LANES-1:0][2:0]      track_found;
  logic [LANES-1:0][2:0][3:0] track_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CLUSTER_BITS-1:0] seed_cluster;
    logic                    seed_valid;

    assign seed_cluster = input_data[CLUSTER_BITS*(SLOTS_PER_BEAT + lane) +: CLUSTER_BITS];
    assign seed_valid = (input_first || beat_one) && (seed_cluster[6:4] != 3'd0);

    lemvig_sector_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .seed_valid      (seed_valid),
      .seed_cluster    (seed_cluster),
      .road_select     (road_select[lane]),
      .road_address    (road_address[ROAD_ADDRESS_BITS*lane +: ROAD_ADDRESS_BITS]),
      .road_data       (road_data[ROAD_DATA_BITS*lane +: ROAD_DATA_BITS]),
      .search_allowed  (search_allowed),
      .search_view     (search_view),
      .lookup_position (lookup_position),
      .lookup_window   (lookup_window),
      .time_of_flight  (time_of_flight),
      .pt_select       (pt_select[lane]),
      .pt_address      (pt_address[PT_ADDRESS_BITS*lane +: PT_ADDRESS_BITS]),
      .pt_data         (pt_data[PT_DATA_BITS*lane +: PT_DATA_BITS]),
      .busy            (lane_busy[lane]),
      .track_valid     (track_valid[lane]),
      .track_fields    (track_fields[lane]),
      .track_found     (track_found[lane]),
      .track_index     (track_index[lane])
    );
  end

  // cancellation and candidates
  lemvig_track_select u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .crossing_end    (crossing_end[TRACK_STAGE]),
    .track_valid     (track_valid),
    .track_fields    (track_fields),
    .track_found     (track_found),
    .track_index     (track_index),
    .candidate_valid (candidate_valid),
    .candidate_first (candidate_first),
    .candidate_data  (candidate_data)
  );

  // idle status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= !enable_sampled && (lane_busy == '0);
    end
  end

  // Scan chains are stitched in the layout, so the ports only hold their place here.
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out = '0;

endmodule
