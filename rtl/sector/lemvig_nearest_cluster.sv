// Nearest cluster of one station inside a road
module lemvig_nearest_cluster
  import lemvig_pkg::*;
(
  input  logic                                 clk,
  input  logic [3:0]                           low_fine,
  input  logic [6:0]                           low_coarse,
  input  logic [6:0]                           low_coarse_next,
  input  logic [3:0]                           width,
  input  logic [WINDOW_CLUSTERS-1:0][11:0]     view,
  output logic                                 found,
  output logic [3:0]                           index
);

  // in-road test and distance per window cluster
  logic [WINDOW_CLUSTERS-1:0][4:0] key_next;
  logic [WINDOW_CLUSTERS-1:0][4:0] key;

  always_comb begin
    for (int w = 0; w < WINDOW_CLUSTERS; w++) begin
      logic [8:0] strip;
      logic [2:0] size;
      logic [3:0] offset;
      logic       borrow;
      logic       coarse_match;
      logic       in_road;
      logic [5:0] signed_distance;
      logic [3:0] distance;

      strip = view[w][STRIP_LSB - SIZE_LSB +: 9];
      size = view[w][0 +: 3];

      // The low edge is split at bit 4, so only a nibble subtraction and two
      // equality tests sit in this stage instead of an 11-bit compare.
      offset = strip[3:0] - low_fine;
      borrow = strip[3:0] < low_fine;
      if (borrow) begin
        coarse_match = {2'b00, strip[8:4]} == low_coarse_next;
      end else begin
        coarse_match = {2'b00, strip[8:4]} == low_coarse;
      end
      in_road = (size != 3'd0) && coarse_match && (offset <= width);

      signed_distance = {1'b0, offset, 1'b0} - {2'b00, width};
      if (signed_distance[5]) begin
        distance = 4'(6'd0 - signed_distance);
      end else begin
        distance = signed_distance[3:0];
      end

      if (in_road) begin
        key_next[w] = {1'b0, distance};
      end else begin
        key_next[w] = 5'b10000;
      end
    end
  end

  always_ff @(posedge clk) begin
    key <= key_next;
  end

  // minimum tree, the left (lower window index) side wins ties
  function automatic logic [8:0] pick(input logic [8:0] left, input logic [8:0] right);
    if (right[8:4] < left[8:4]) begin
      return right;
    end
    return left;
  endfunction

  logic       nearest_found;
  logic [3:0] nearest_index;

  always_comb begin
    logic [5:0][8:0] level1;
    logic [2:0][8:0] level2;
    logic [8:0]      level3;
    logic            take_last;

    for (int n = 0; n < 6; n++) begin
      level1[n] = pick({key[2*n], 4'(2*n)}, {key[2*n+1], 4'(2*n+1)});
    end
    for (int n = 0; n < 3; n++) begin
      level2[n] = pick(level1[2*n], level1[2*n+1]);
    end
    level3 = pick(level2[0], level2[1]);

    // last level keeps only the index and the found flag
    take_last = level2[2][8:4] < level3[8:4];
    if (take_last) begin
      nearest_found = !level2[2][8];
      nearest_index = level2[2][3:0];
    end else begin
      nearest_found = !level3[8];
      nearest_index = level3[3:0];
    end
  end

  always_ff @(posedge clk) begin
    found <= nearest_found;
    index <= nearest_index;
  end

endmodule
