// March C- sequencer for the eight table macros.
// One operation is issued per cycle over 1024 addresses in six elements:
// up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0).
// The collars register every signal of this sequencer, capture both read
// ports and compare them a cycle later, and the sticky fail flags are copied
// into the result once the last read has been compared.
module lemvig_mbist (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] bist_fail,
  output logic        busy,
  output logic        done,
  output logic [15:0] result,
  output logic        bist_active,
  output logic        bist_select,
  output logic        bist_write,
  output logic [9:0]  bist_address,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_expected,
  output logic        bist_clear
);

  logic       running;
  logic [2:0] element;
  logic       second_operation;
  logic [9:0] address;
  logic [2:0] drain_count;

  logic       two_operations;
  logic       descending;
  logic       read_first_ones;
  logic       operation_write;
  logic       operation_value;
  logic       last_address;
  logic       element_done;
  logic       last_operation;
  logic [9:0] next_element_address;

  // element properties
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_first_ones = element == 3'd2 || element == 3'd4;
  assign operation_write = element == 3'd0 || (two_operations && second_operation);
  assign operation_value = two_operations && (read_first_ones ^ second_operation);

  assign last_address = descending ? address == 10'd0 : address == 10'd1023;
  assign element_done = last_address && (!two_operations || second_operation);
  assign last_operation = element == 3'd5 && element_done;
  assign next_element_address = (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;

  // sequence
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      result <= 16'h0000;
      running <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 10'd0;
      drain_count <= 3'd0;
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= start;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        result <= 16'h0000;
        running <= 1'b1;
        element <= 3'd0;
        second_operation <= 1'b0;
        address <= 10'd0;
        drain_count <= 3'd0;
        bist_active <= 1'b1;
      end else if (running) begin
        if (two_operations && !second_operation) begin
          second_operation <= 1'b1;
        end else begin
          second_operation <= 1'b0;
          if (last_operation) begin
            running <= 1'b0;
          end else if (element_done) begin
            element <= element + 3'd1;
            address <= next_element_address;
          end else if (descending) begin
            address <= address - 10'd1;
          end else begin
            address <= address + 10'd1;
          end
        end
      end else if (busy) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'd5) begin
          busy <= 1'b0;
          done <= 1'b1;
          result <= bist_fail;
          bist_active <= 1'b0;
        end
      end
    end
  end

  // macro operation, then compare one cycle later
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 10'd0;
      bist_data <= 1'b0;
      bist_compare <= 1'b0;
      bist_expected <= 1'b0;
    end else begin
      bist_select <= running;
      bist_write <= running && operation_write;
      if (running) begin
        bist_address <= address;
        bist_data <= operation_value;
      end
      bist_compare <= bist_select && !bist_write;
      bist_expected <= bist_data;
    end
  end

endmodule
