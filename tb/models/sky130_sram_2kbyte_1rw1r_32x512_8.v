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

`ifndef LEMVIG_TIMED
  // Port-0 inputs between rising clk0 edges one core period apart. A snapshot is taken 1 ps after
  // each edge (the bench runs at 1ns/1ps). While it shows a write set up (csb0 and web0 low), no other
  // port-0 input may change before the next edge, and csb0 must not fall between edges in any case.
  // Each time step is judged by the value that closes it, so neither the order of events within a
  // step nor a glitch inside one counts. Only pairs of edges one core period (12.5 ns) apart are
  // judged, because the clock-gated top stops clk0, and in a run with few table accesses even its
  // least interval between edges can span cycles in which the inputs move with the core clock.
  localparam real CORE_PERIOD_NS = 12.5;
  localparam DIN_LOW = 0;
  localparam ADDR_LOW = DATA_WIDTH;
  localparam MASK_LOW = DATA_WIDTH + ADDR_WIDTH;
  localparam WEB_BIT = DATA_WIDTH + ADDR_WIDTH + NUM_WMASKS;
  localparam CSB_BIT = WEB_BIT + 1;

  wire [CSB_BIT:0] port0_inputs = {csb0, web0, wmask0, addr0, din0};
  reg  [CSB_BIT:0] port0_latest;
  reg  [CSB_BIT:0] port0_snapshot;
  real             port0_step_ns = -1.0;
  reg              port0_step_closed = 1'b1;
  real             snapshot_ns = -1.0;
  reg              snapshot_valid = 1'b0;
  reg              write_set_up = 1'b0;
  reg              csb0_was_high = 1'b0;
  real             change_ns [0:4];
  real             previous_edge_ns = -1.0;
  real             interval_ns;
  integer          pin;
  integer          reported = 0;

  task judge_step;
    input [CSB_BIT:0] value;
    input real        step_ns;
    begin
      if (snapshot_valid && step_ns > snapshot_ns) begin
        if (value[CSB_BIT] === 1'b0 && csb0_was_high && change_ns[0] < 0.0)
          change_ns[0] = step_ns;
        if (value[CSB_BIT] === 1'b1)
          csb0_was_high = 1'b1;
        if (write_set_up) begin
          if (value[WEB_BIT] !== port0_snapshot[WEB_BIT] && change_ns[1] < 0.0)
            change_ns[1] = step_ns;
          if (value[MASK_LOW +: NUM_WMASKS] !== port0_snapshot[MASK_LOW +: NUM_WMASKS] && change_ns[2] < 0.0)
            change_ns[2] = step_ns;
          if (value[ADDR_LOW +: ADDR_WIDTH] !== port0_snapshot[ADDR_LOW +: ADDR_WIDTH] && change_ns[3] < 0.0)
            change_ns[3] = step_ns;
          if (value[DIN_LOW +: DATA_WIDTH] !== port0_snapshot[DIN_LOW +: DATA_WIDTH] && change_ns[4] < 0.0)
            change_ns[4] = step_ns;
        end
      end
    end
  endtask

  // a new time step closes the one before it
  always @(port0_inputs) begin
    if ($realtime != port0_step_ns) begin
      if (!port0_step_closed)
        judge_step(port0_latest, port0_step_ns);
      port0_step_ns = $realtime;
      port0_step_closed = 1'b0;
    end
    port0_latest = port0_inputs;
  end

  always @(posedge clk0) begin
    if (!port0_step_closed && port0_step_ns < $realtime) begin
      judge_step(port0_latest, port0_step_ns);
      port0_step_closed = 1'b1;
    end
    interval_ns = $realtime - previous_edge_ns;
    if (snapshot_valid && interval_ns <= CORE_PERIOD_NS + 0.001) begin
      for (pin = 0; pin < 5; pin = pin + 1) begin
        if (change_ns[pin] >= 0.0 && reported < 10) begin
          reported = reported + 1;
          case (pin)
            0: $error("%m: csb0 fell at %0.3f ns, between the clk0 edges at %0.3f and %0.3f ns",
                      change_ns[pin], previous_edge_ns, $realtime);
            1: $error("%m: web0 changed at %0.3f ns, between the clk0 edges at %0.3f and %0.3f ns, with a write set up",
                      change_ns[pin], previous_edge_ns, $realtime);
            2: $error("%m: wmask0 changed at %0.3f ns, between the clk0 edges at %0.3f and %0.3f ns, with a write set up",
                      change_ns[pin], previous_edge_ns, $realtime);
            3: $error("%m: addr0 changed at %0.3f ns, between the clk0 edges at %0.3f and %0.3f ns, with a write set up",
                      change_ns[pin], previous_edge_ns, $realtime);
            default: $error("%m: din0 changed at %0.3f ns, between the clk0 edges at %0.3f and %0.3f ns, with a write set up",
                            change_ns[pin], previous_edge_ns, $realtime);
          endcase
        end
      end
    end
    previous_edge_ns = $realtime;
    snapshot_valid = 1'b0;
    #0.001;
    port0_snapshot = port0_inputs;
    snapshot_ns = $realtime;
    write_set_up = csb0 === 1'b0 && web0 === 1'b0;
    csb0_was_high = csb0 === 1'b1;
    for (pin = 0; pin < 5; pin = pin + 1)
      change_ns[pin] = -1.0;
    snapshot_valid = 1'b1;
  end
`endif

endmodule
