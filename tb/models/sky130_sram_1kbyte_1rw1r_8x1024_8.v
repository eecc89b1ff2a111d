// Quiet behavioural model of the sky130 SRAM macro with 1024 words of 8 bits
module sky130_sram_1kbyte_1rw1r_8x1024_8 #(
  parameter NUM_WMASKS = 1,
  parameter DATA_WIDTH = 8,
  parameter ADDR_WIDTH = 10,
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

  // input pins, port 0 then port 1
  localparam DIN_LOW = 0;
  localparam ADDR_LOW = DATA_WIDTH;
  localparam MASK_LOW = DATA_WIDTH + ADDR_WIDTH;
  localparam WEB_BIT = DATA_WIDTH + ADDR_WIDTH + NUM_WMASKS;
  localparam CSB_BIT = WEB_BIT + 1;
  localparam ADDR1_LOW = CSB_BIT + 1;
  localparam CSB1_BIT = ADDR1_LOW + ADDR_WIDTH;

  wire [CSB_BIT:0] port0_inputs = {csb0, web0, wmask0, addr0, din0};

`ifndef LEMVIG_TIMED
  // Port-0 inputs between rising clk0 edges one core period apart. A snapshot is taken 1 ps after
  // each edge (the bench runs at 1ns/1ps). While it shows a write set up (csb0 and web0 low), no other
  // port-0 input may change before the next edge, and csb0 must not fall between edges in any case.
  // Each time step is judged by the value that closes it, so neither the order of events within a
  // step nor a glitch inside one counts. Only pairs of edges one core period (12.5 ns) apart are
  // judged, because the clock-gated top stops clk0, and in a run with few table accesses even its
  // least interval between edges can span cycles in which the inputs move with the core clock.
  localparam real CORE_PERIOD_NS = 12.5;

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
`else
  // Pin report for the timed simulation, whose violation report names the macro but not the pin.
  // Every input change is kept in a ring, and one time unit after each rising clock edge every
  // change inside the edge's window is printed as a MACRO_EDGE line, with web0 at both ends of the
  // window. Clock pulses and periods shorter than their window are printed as MACRO_PULSE lines.
  // The windows come in ps by plusarg, from the SDF's limits and the delay by which the simulator
  // shifts the data seen here for a negative hold limit. A missing plusarg is printed as -1, and an
  // edge whose window the ring or the wait does not cover is printed as such, which fails the run.
  localparam PIN_COUNT = CSB1_BIT + 1;
  localparam RING = 256;

  wire [PIN_COUNT-1:0] pins = {csb1, addr1, port0_inputs};
  reg  [PIN_COUNT-1:0] pins_before;
  integer              ring_pin [0:RING-1];
  real                 ring_ns [0:RING-1];
  reg                  ring_old [0:RING-1];
  integer              changes = 0;
  integer              setup_window_ps;
  integer              hold_window_ps;
  integer              pulse_window_ps;
  real                 setup_window_ns;
  real                 hold_window_ns;
  real                 pulse_window_ns;
  reg [8*160:1]        instance_name;
  real                 clk0_edge_ns = -1.0;
  real                 clk1_edge_ns = -1.0;
  real                 rose_ns [0:1];
  real                 fell_ns [0:1];

  initial begin
    $sformat(instance_name, "%m");
    if (!$value$plusargs("macro_setup_window_ps=%d", setup_window_ps))
      setup_window_ps = -1;
    if (!$value$plusargs("macro_hold_window_ps=%d", hold_window_ps))
      hold_window_ps = -1;
    if (!$value$plusargs("macro_pulse_window_ps=%d", pulse_window_ps))
      pulse_window_ps = -1;
    setup_window_ns = setup_window_ps / 1000.0;
    hold_window_ns = hold_window_ps / 1000.0;
    pulse_window_ns = pulse_window_ps / 1000.0;
    rose_ns[0] = 0.0;
    rose_ns[1] = 0.0;
    fell_ns[0] = 0.0;
    fell_ns[1] = 0.0;
    $display("MACRO_WINDOW %0s setup %0d hold %0d pulse %0d", instance_name, setup_window_ps, hold_window_ps,
             pulse_window_ps);
  end

  // input changes, bus by bus, since din0 seldom moves
  task automatic record;
    input integer low;
    input integer high;
    integer       pin;
    begin
      for (pin = low; pin <= high; pin = pin + 1) begin
        if (pins[pin] !== pins_before[pin]) begin
          ring_pin[changes % RING] = pin;
          ring_ns[changes % RING] = $realtime;
          ring_old[changes % RING] = pins_before[pin];
          changes = changes + 1;
        end
      end
    end
  endtask

  always @(pins) begin
    if (pins[ADDR_LOW-1:DIN_LOW] !== pins_before[ADDR_LOW-1:DIN_LOW])
      record(DIN_LOW, ADDR_LOW - 1);
    if (pins[CSB_BIT:ADDR_LOW] !== pins_before[CSB_BIT:ADDR_LOW])
      record(ADDR_LOW, CSB_BIT);
    if (pins[CSB1_BIT:ADDR1_LOW] !== pins_before[CSB1_BIT:ADDR1_LOW])
      record(ADDR1_LOW, CSB1_BIT);
    pins_before = pins;
  end

  task automatic report_edge;
    input integer port;
    input real    edge_ns;
    integer       first;
    integer       last;
    integer       entry;
    integer       pin;
    reg           web0_before;
    reg           web0_after;
    reg [8*16:1]  pin_name;
    reg [8*8:1]   web0_state;
    begin
      // window in the ring, and web0 at its ends
      web0_after = web0;
      last = changes;
      while (last > 0 && last > changes - RING && ring_ns[(last - 1) % RING] > edge_ns + hold_window_ns + 0.0005) begin
        last = last - 1;
        if (ring_pin[last % RING] == WEB_BIT)
          web0_after = ring_old[last % RING];
      end
      web0_before = web0_after;
      first = last;
      while (first > 0 && first > changes - RING && ring_ns[(first - 1) % RING] > edge_ns - setup_window_ns - 0.0005) begin
        first = first - 1;
        if (ring_pin[first % RING] == WEB_BIT)
          web0_before = ring_old[first % RING];
      end
      if ((first > 0 && first == changes - RING) || $realtime < edge_ns + hold_window_ns)
        $display("MACRO_EDGE %0s port%0d edge %0.0f window not covered", instance_name, port, edge_ns * 1000.0);
      if (port == 0)
        $sformat(web0_state, "%b/%b", web0_before, web0_after);
      else
        web0_state = "none";

      for (entry = first; entry < last; entry = entry + 1) begin
        pin = ring_pin[entry % RING];
        if ((pin > CSB_BIT) == (port == 1)) begin
          if (pin < ADDR_LOW)
            $sformat(pin_name, "din0[%0d]", pin - DIN_LOW);
          else if (pin < MASK_LOW)
            $sformat(pin_name, "addr0[%0d]", pin - ADDR_LOW);
          else if (pin < WEB_BIT)
            $sformat(pin_name, "wmask0[%0d]", pin - MASK_LOW);
          else if (pin == WEB_BIT)
            pin_name = "web0";
          else if (pin == CSB_BIT)
            pin_name = "csb0";
          else if (pin < CSB1_BIT)
            $sformat(pin_name, "addr1[%0d]", pin - ADDR1_LOW);
          else
            pin_name = "csb1";
          $display("MACRO_EDGE %0s port%0d edge %0.0f pin %0s changed %0.0f web0 %0s", instance_name, port,
                   edge_ns * 1000.0, pin_name, ring_ns[entry % RING] * 1000.0, web0_state);
        end
      end
    end
  endtask

  // The report waits one time unit, since a fraction of one rounds to the model's precision. The
  // edge time reaches it by a delayed nonblocking assignment, so that a second edge inside the wait
  // is not lost.
  always @(posedge clk0)
    clk0_edge_ns <= #1 $realtime;
  always @(clk0_edge_ns)
    report_edge(0, clk0_edge_ns);
  always @(posedge clk1)
    clk1_edge_ns <= #1 $realtime;
  always @(clk1_edge_ns)
    report_edge(1, clk1_edge_ns);

  // short clock pulses and periods
  task automatic report_pulse;
    input integer clock;
    input real    from_ns;
    begin
      if ($realtime - from_ns < pulse_window_ns)
        $display("MACRO_PULSE %0s clk%0d from %0.0f to %0.0f", instance_name, clock, from_ns * 1000.0,
                 $realtime * 1000.0);
    end
  endtask

  always @(posedge clk0) begin
    report_pulse(0, fell_ns[0]);
    report_pulse(0, rose_ns[0]);
    rose_ns[0] = $realtime;
  end
  always @(negedge clk0) begin
    report_pulse(0, rose_ns[0]);
    fell_ns[0] = $realtime;
  end
  always @(posedge clk1) begin
    report_pulse(1, fell_ns[1]);
    report_pulse(1, rose_ns[1]);
    rose_ns[1] = $realtime;
  end
  always @(negedge clk1) begin
    report_pulse(1, rose_ns[1]);
    fell_ns[1] = $realtime;
  end
`endif

endmodule
