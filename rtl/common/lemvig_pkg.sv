// Lemvig-TF shared sizes, formats and fit tables
package lemvig_pkg;

  // sizes
  localparam int SECTORS = 4;
  localparam int LANES = 2;
  localparam int STATIONS = 4;
  localparam int SLOTS_PER_BEAT = 2;
  localparam int BEAT_BITS = 128;
  localparam int CLUSTER_BITS = 16;
  localparam int WINDOW_CLUSTERS = 12;
  localparam int CANDIDATE_BITS = 32;
  localparam int SECTOR_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 5;
  localparam int SCAN_CHAINS = SECTORS * SECTOR_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // table sizes
  localparam int ROAD_ADDRESS_BITS = 9;
  localparam int ROAD_DATA_BITS = 32;
  localparam int PT_ADDRESS_BITS = 10;
  localparam int PT_DATA_BITS = 8;

  // cluster fields
  localparam int STRIP_LSB = 7;
  localparam int SIZE_LSB = 4;
  localparam int TIME_LSB = 0;

  // candidate and muon fields
  localparam int MUON_PT_LSB = 0;
  localparam int MUON_QUALITY_LSB = 5;
  localparam int MUON_STRIP_LSB = 8;
  localparam int MUON_BEND_LSB = 17;
  localparam int MUON_TIME_LSB = 24;
  localparam int MUON_TAG_LSB = 30;

  // bend coefficients for stations 1, 3 and 4, by hit pattern {st4, st3, st1}
  function automatic logic signed [7:0] bend_coefficient(input logic [2:0] pattern, input logic [1:0] station_index);
    logic [4:0] selector;
    selector = {pattern, station_index};
    case (selector)
      {3'd1, 2'd0}: return -8'sd108;
      {3'd2, 2'd1}: return 8'sd89;
      {3'd3, 2'd0}: return -8'sd47;
      {3'd3, 2'd1}: return 8'sd50;
      {3'd4, 2'd2}: return 8'sd45;
      {3'd5, 2'd0}: return -8'sd26;
      {3'd5, 2'd2}: return 8'sd34;
      {3'd6, 2'd1}: return 8'sd1;
      {3'd6, 2'd2}: return 8'sd45;
      {3'd7, 2'd0}: return -8'sd28;
      {3'd7, 2'd1}: return 8'sd10;
      {3'd7, 2'd2}: return 8'sd29;
      default: return 8'sd0;
    endcase
  endfunction

  // reciprocal of the summed weight, scaled by 1024
  function automatic logic [9:0] weight_reciprocal(input logic [4:0] weight_sum);
    case (weight_sum)
      5'd2: return 10'd512;
      5'd3: return 10'd341;
      5'd4: return 10'd256;
      5'd5: return 10'd205;
      5'd6: return 10'd171;
      5'd7: return 10'd146;
      5'd8: return 10'd128;
      5'd9: return 10'd114;
      5'd10: return 10'd102;
      5'd11: return 10'd93;
      5'd12: return 10'd85;
      5'd13: return 10'd79;
      5'd14: return 10'd73;
      5'd15: return 10'd68;
      5'd16: return 10'd64;
      5'd17: return 10'd60;
      5'd18: return 10'd57;
      5'd19: return 10'd54;
      5'd20: return 10'd51;
      5'd21: return 10'd49;
      5'd22: return 10'd47;
      5'd23: return 10'd45;
      5'd24: return 10'd43;
      5'd25: return 10'd41;
      5'd26: return 10'd39;
      5'd27: return 10'd38;
      5'd28: return 10'd37;
      default: return 10'd0;
    endcase
  endfunction

endpackage
