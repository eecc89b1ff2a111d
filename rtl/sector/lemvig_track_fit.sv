// Bend and crossing-time fits of one track
module lemvig_track_fit
  import lemvig_pkg::*;
(
  input  logic                              clk,
  input  logic [2:0]                        hit_found,
  input  logic [2:0][13:0]                 hit_point,
  input  logic [2:0][1:0]                   hit_crossing,
  input  logic [13:0]                       seed_point,
  input  logic [15:0]                       time_of_flight,
  output logic [6:0]                        bend,
  output logic [5:0]                        crossing_time
);

  function automatic logic [6:0] saturate_bend(input logic signed [11:0] value);
    if (value > 12'sd63) begin
      return 7'h3F;
    end
    if (value < -12'sd64) begin
      return 7'h40;
    end
    return value[6:0];
  endfunction

  function automatic logic [5:0] saturate_time(input logic signed [12:0] value);
    if (value > 13'sd31) begin
      return 6'h1F;
    end
    if (value < -13'sd32) begin
      return 6'h20;
    end
    return value[5:0];
  endfunction

  // terms
  logic [2:0][6:0]        term_offset;
  logic [2:0][7:0]        term_coefficient;
  logic [2:0][2:0]        term_weight;
  logic [2:0][5:0]        term_time;
  logic [2:0]             term_seed_weight;
  logic signed [5:0]      term_seed_time;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      logic [3:0]        flight;
      logic signed [6:0] point_time;

      // A hit lies inside its road, so its offset from the seed fits 7 bits
      // and the low strip bits are enough.
      term_offset[i] <= hit_point[i][13:7] - seed_point[13:7];
      term_coefficient[i] <= bend_coefficient(hit_found, 2'(i));

      if (hit_found[i]) begin
        term_weight[i] <= hit_point[i][6:4];
      end else begin
        term_weight[i] <= 3'd0;
      end

      flight = time_of_flight[4*(i == 0 ? 0 : i + 1) +: 4];
      case (hit_crossing[i])
        2'd0: point_time = -7'sd16;
        2'd2: point_time = 7'sd16;
        default: point_time = 7'sd0;
      endcase
      point_time = point_time + $signed({3'b000, hit_point[i][TIME_LSB +: 4]}) - $signed({3'b000, flight});
      term_time[i] <= point_time[5:0];
    end

    term_seed_weight <= seed_point[6:4];
    term_seed_time <= {2'b00, seed_point[3:0]} - {2'b00, time_of_flight[7:4]};
  end

  // products
  // Every operand is sign-extended by hand to the width of its product, and
  // the products and sums are kept to that width. The low bits of a product
  // of two's-complement numbers are then the same whichever signedness a tool
  // gives the operation, so synthesis and simulation cannot read it apart.
  logic [2:0][14:0]        product_bend;
  logic [2:0][9:0]         product_time;
  logic [9:0]              product_seed_time;
  logic [4:0]              product_weight;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      product_bend[i] <= {{7{term_coefficient[i][7]}}, term_coefficient[i]} * {{8{term_offset[i][6]}}, term_offset[i]};
      product_time[i] <= {7'd0, term_weight[i]} * {{4{term_time[i][5]}}, term_time[i]};
    end
    product_seed_time <= {7'd0, term_seed_weight} * {{4{term_seed_time[5]}}, term_seed_time};
    product_weight <= {2'd0, term_seed_weight} + {2'd0, term_weight[0]} + {2'd0, term_weight[1]} + {2'd0, term_weight[2]};
  end

  // sums
  logic signed [16:0] sum_bend;
  logic signed [11:0] sum_time;
  logic [9:0]         sum_reciprocal;

  always_ff @(posedge clk) begin
    sum_bend <= {{2{product_bend[0][14]}}, product_bend[0]} + {{2{product_bend[1][14]}}, product_bend[1]} + {{2{product_bend[2][14]}}, product_bend[2]} + 17'd16;
    sum_time <= {{2{product_seed_time[9]}}, product_seed_time} + {{2{product_time[0][9]}}, product_time[0]} + {{2{product_time[1][9]}}, product_time[1]} + {{2{product_time[2][9]}}, product_time[2]};
    sum_reciprocal <= weight_reciprocal(product_weight);
  end

  logic signed [16:0] bend_shifted;

  assign bend_shifted = sum_bend >>> 5;
  assign bend = saturate_bend(bend_shifted[11:0]);

  // time division by the reciprocal of the summed weight
  logic signed [22:0] time_product;

  always_ff @(posedge clk) begin
    time_product <= {{11{sum_time[11]}}, sum_time} * {13'd0, sum_reciprocal};
  end

  logic signed [22:0] time_rounded;
  logic signed [22:0] time_shifted;

  assign time_rounded = time_product + 23'd512;
  assign time_shifted = time_rounded >>> 10;

  always_ff @(posedge clk) begin
    crossing_time <= saturate_time(time_shifted[12:0]);
  end

endmodule
