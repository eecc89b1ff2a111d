// Quiet behavioural model of the sky130 SRAM macro with 512 words of 32 bits
module sky130_sram_2kbyte_1rw1r_32x512_8 #(
  parameter NUM_WMASKS = 4,
  parameter DATA_WIDTH = 32,
  parameter ADDR_WIDTH = 9,
  parameter HOLD_DELAY = 1,
  parameter READ_DELAY = 1
) (
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [NUM_WMASKS-1:0] wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [DATA_WIDTH-1:0] din0,
  output reg [DATA_WIDTH-1:0] dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [DATA_WIDTH-1:0] dout1
);

  localparam RAM_DEPTH = 1 << ADDR_WIDTH;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  wire [DATA_WIDTH-1:0] stored_word;
  wire [DATA_WIDTH-1:0] write_word;

  // byte merge
  assign stored_word = mem[addr0_reg];

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin : merge
      assign write_word[8*byte_index +: 8] = wmask0_reg[byte_index] ? din0_reg[8*byte_index +: 8]
                                                                     : stored_word[8*byte_index +: 8];
    end
  endgenerate

  // Port 0. Inputs are latched on the rising edge, and a read turns the output unknown shortly
  // after it, as the kit's own model does. The write and the read data follow the falling edge.
  // The write is nonblocking, so a port-1 read of the same word in the same cycle gives the old
  // word whatever the order of the two blocks. A port that does not read keeps its output.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg <= csb0;
      web0_reg <= web0;
      wmask0_reg <= wmask0;
      addr0_reg <= addr0;
      din0_reg <= din0;
      if (!csb0 && web0)
        dout0 <= #(HOLD_DELAY) {DATA_WIDTH{1'bx}};
    end else begin
      if (!csb0_reg && !web0_reg)
        mem[addr0_reg] <= write_word;
      if (!csb0_reg && web0_reg)
        dout0 <= #(READ_DELAY) mem[addr0_reg];
    end
  end

  // port 1
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg <= csb1;
      addr1_reg <= addr1;
      if (!csb1)
        dout1 <= #(HOLD_DELAY) {DATA_WIDTH{1'bx}};
    end else begin
      if (!csb1_reg)
        dout1 <= #(READ_DELAY) mem[addr1_reg];
    end
  end

endmodule
