// Fit lane, one seed a cycle from road request to pT entry
module lemvig_sector_lane
  import lemvig_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         seed_valid,
  input  logic [CLUSTER_BITS-1:0]                      seed_cluster,
  output logic                                         road_select,
  output logic [ROAD_ADDRESS_BITS-1:0]                 road_address,
  input  logic [ROAD_DATA_BITS-1:0]                    road_data,
  input  logic                                         search_allowed,
  input  logic [2:0][WINDOW_CLUSTERS-1:0][11:0]        search_view,
  input  logic                                         lookup_position,
  input  logic [2:0][15:0][13:0]                       lookup_window,
  input  logic [15:0]                                  time_of_flight,
  output logic                                         pt_select,
  output logic [PT_ADDRESS_BITS-1:0]                   pt_address,
  input  logic [PT_DATA_BITS-1:0]                      pt_data,
  output logic                                         busy,
  output logic                                         track_valid,
  output logic [29:0]                                  track_fields,
  output logic [2:0]                                   track_found,
  output logic [2:0][3:0]                              track_index
);

  // road request
  logic [CLUSTER_BITS-1:0] request_seed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      road_select <= 1'b0;
      road_address <= '0;
    end else begin
      road_select <= seed_valid;
      if (seed_valid) begin
        road_address <= seed_cluster[15:7];
      end
    end
  end

  always_ff @(posedge clk) begin
    request_seed <= seed_cluster;
  end

  // road read in the macro
  logic                    latched_valid;
  logic [CLUSTER_BITS-1:0] latched_seed;
  logic                    returned_valid;
  logic [CLUSTER_BITS-1:0] returned_seed;
  logic [ROAD_DATA_BITS-1:0] returned_road;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_valid <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      latched_valid <= road_select;
      returned_valid <= latched_valid;
    end
  end

  always_ff @(posedge clk) begin
    latched_seed <= request_seed;
    returned_seed <= latched_seed;
    returned_road <= road_data;
  end

  // road bounds, low edge split at bit 4
  logic                    bounds_valid;
  logic [CLUSTER_BITS-1:0] bounds_seed;
  logic [2:0][3:0]         bounds_low_fine;
  logic [2:0][6:0]         bounds_low_coarse;
  logic [2:0][6:0]         bounds_low_coarse_next;
  logic [2:0][3:0]         bounds_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bounds_valid <= 1'b0;
    end else begin
      bounds_valid <= returned_valid && returned_road[30];
    end
  end

  always_ff @(posedge clk) begin
    bounds_seed <= returned_seed;
    for (int i = 0; i < 3; i++) begin
      logic [9:0]  field;
      logic [10:0] low;
      logic [6:0]  coarse;

      field = returned_road[10*i +: 10];
      low = {2'b00, returned_seed[15:7]} + {{5{field[9]}}, field[9:4]};
      coarse = low[10:4];
      bounds_low_fine[i] <= low[3:0];
      bounds_low_coarse[i] <= coarse;
      bounds_low_coarse_next[i] <= coarse + 7'd1;
      bounds_width[i] <= field[3:0];
    end
  end

  // nearest cluster per station, keys in the first cycle and the minimum in the second
  logic [2:0]      nearest_found;
  logic [2:0][3:0] nearest_index;

  for (genvar station = 0; station < 3; station++) begin : g_station
    lemvig_nearest_cluster u_nearest (
      .clk             (clk),
      .low_fine        (bounds_low_fine[station]),
      .low_coarse      (bounds_low_coarse[station]),
      .low_coarse_next (bounds_low_coarse_next[station]),
      .width           (bounds_width[station]),
      .view            (search_view[station]),
      .found           (nearest_found[station]),
      .index           (nearest_index[station])
    );
  end

  logic                    key_valid;
  logic [CLUSTER_BITS-1:0] key_seed;
  logic                    nearest_valid;
  logic [CLUSTER_BITS-1:0] nearest_seed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      nearest_valid <= 1'b0;
    end else begin
      key_valid <= bounds_valid && search_allowed;
      nearest_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_seed <= bounds_seed;
    nearest_seed <= key_seed;
  end

  // hit clusters read back from the window by index
  logic                         hit_valid;
  logic [CLUSTER_BITS-1:0]      hit_seed;
  logic [2:0]                   hit_found;
  logic [2:0][3:0]              hit_index;
  logic [2:0][13:0]             hit_point;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= nearest_valid && (nearest_found != 3'b000);
    end
  end

  always_ff @(posedge clk) begin
    hit_seed <= nearest_seed;
    hit_found <= nearest_found;
    hit_index <= nearest_index;
    for (int i = 0; i < 3; i++) begin
      logic [1:0] position;

      position = nearest_index[i][3:2] + {1'b0, lookup_position};
      hit_point[i] <= lookup_window[i][{position, nearest_index[i][1:0]}];
    end
  end

  // fits
  logic [2:0][1:0] hit_crossing;
  logic [6:0]      bend;
  logic [5:0]      crossing_time;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      hit_crossing[i] = hit_index[i][3:2];
    end
  end

  lemvig_track_fit u_fit (
    .clk            (clk),
    .hit_found      (hit_found),
    .hit_point      (hit_point),
    .hit_crossing   (hit_crossing),
    .seed_point     (hit_seed[13:0]),
    .time_of_flight (time_of_flight),
    .bend           (bend),
    .crossing_time  (crossing_time)
  );

  // track identity alongside the fits
  localparam int FIT_STAGES = 3;

  logic [FIT_STAGES-1:0]           fit_valid;
  logic [FIT_STAGES-1:0][8:0]      fit_strip;
  logic [FIT_STAGES-1:0][2:0]      fit_found;
  logic [FIT_STAGES-1:0][2:0][3:0] fit_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= '0;
    end else begin
      fit_valid <= {fit_valid[FIT_STAGES-2:0], hit_valid};
    end
  end

  always_ff @(posedge clk) begin
    fit_strip <= {fit_strip[FIT_STAGES-2:0], hit_seed[15:7]};
    fit_found <= {fit_found[FIT_STAGES-2:0], hit_found};
    fit_index <= {fit_index[FIT_STAGES-2:0], hit_index};
  end

  // pT request
  logic [8:0]      request_pt_strip;
  logic [2:0][3:0] request_pt_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_select <= 1'b0;
      pt_address <= '0;
    end else begin
      pt_select <= fit_valid[FIT_STAGES-1];
      if (fit_valid[FIT_STAGES-1]) begin
        pt_address <= {fit_found[FIT_STAGES-1], bend};
      end
    end
  end

  always_ff @(posedge clk) begin
    request_pt_strip <= fit_strip[FIT_STAGES-1];
    request_pt_index <= fit_index[FIT_STAGES-1];
  end

  // pT read in the macro
  logic            flight_valid;
  logic [8:0]      flight_strip;
  logic [9:0]      flight_address;
  logic [2:0][3:0] flight_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= pt_select;
    end
  end

  always_ff @(posedge clk) begin
    flight_strip <= request_pt_strip;
    flight_address <= pt_address;
    flight_index <= request_pt_index;
  end

  // pT entry captured at the pin
  logic                    track_issued;
  logic [PT_DATA_BITS-1:0] track_entry;
  logic [8:0]              track_strip;
  logic [9:0]              track_address;
  logic [5:0]              track_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_issued <= 1'b0;
    end else begin
      track_issued <= flight_valid;
    end
  end

  always_ff @(posedge clk) begin
    track_entry <= pt_data;
    track_strip <= flight_strip;
    track_address <= flight_address;
    track_index <= flight_index;
    track_time <= crossing_time;
  end

  assign track_valid = track_issued && (track_entry[7:5] != 3'd0);
  assign track_found = track_address[9:7];

  always_comb begin
    track_fields = '0;
    track_fields[MUON_PT_LSB +: 5] = track_entry[4:0];
    track_fields[MUON_QUALITY_LSB +: 3] = track_entry[7:5];
    track_fields[MUON_STRIP_LSB +: 9] = track_strip;
    track_fields[MUON_BEND_LSB +: 7] = track_address[6:0];
    track_fields[MUON_TIME_LSB +: 6] = track_time;
  end

  assign busy = road_select || latched_valid || returned_valid || bounds_valid || key_valid || nearest_valid || hit_valid || (fit_valid != '0) || pt_select || flight_valid;

endmodule
