// pT table of one sector, 1024 x 8, with its BIST collar.
//
// Port 0 of the macro serves the BIST, the bus and lane 0, in that order of priority, and port 1
// serves the BIST reads and lane 1. The read data of both ports passes one test-mode bypass at
// the macro pins and goes straight out to the lanes. A bus read is registered here and ORed into
// the word chained from the pT tables further east, which hold zero while they are not the bus
// owner. The BIST comparator on the read nets ends in a sticky fail flag per port.

module lemvig_pt_table (
  input  logic       clock,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       lane0_select,
  input  logic [9:0] lane0_address,
  output logic [7:0] lane0_data,
  input  logic       lane1_select,
  input  logic [9:0] lane1_address,
  output logic [7:0] lane1_data,

  input  logic       bus_owner,
  input  logic       bus_select,
  input  logic       bus_write,
  input  logic       bus_mask,
  input  logic [9:0] bus_address,
  input  logic [7:0] bus_write_data,
  input  logic [7:0] bus_read_chain_in,
  output logic [7:0] bus_read_chain_out,

  input  logic       bist_active,
  input  logic       bist_select,
  input  logic       bist_write,
  input  logic [9:0] bist_address,
  input  logic       bist_data,
  input  logic       bist_compare,
  input  logic       bist_expected,
  input  logic       bist_clear,
  output logic [1:0] fail
);

  logic        local_active;
  logic        local_select;
  logic        local_write;
  logic [9:0]  local_address;
  logic        local_data;
  logic        local_compare;
  logic        local_expected;
  logic        local_clear;
  logic [7:0] bus_read_register;
  // Kept, so that synthesis leaves one OR per column. Merged into one wide OR at the engine, it
  // would bring back a word from every column.
  (* keep *) logic [7:0] chained_word;

  logic       select0_n;
  logic       write0_n;
  logic       mask0;
  logic [9:0] address0;
  logic [7:0] write_data0;
  logic [7:0] read_data0;
  logic       select1_n;
  logic [9:0] address1;
  logic [7:0] read_data1;
  logic [7:0] port0_data;
  logic [7:0] port1_data;
  logic [7:0] expected_word;
  logic [7:0] captured0;
  logic [7:0] captured1;
  logic        compare_pending;
  logic        expected_pending;

  // BIST inputs, registered beside the macro
  // The sequencer sits in the west block, several millimetres away, so every BIST signal
  // takes one register stage here and the macro pins see only local paths. These registers
  // drive the macro's inputs through the multiplexer below, so they have no reset, and follow
  // the sequencer, which the reset clears, one edge later: a clear arriving with rst_n could
  // change a macro input inside its setup time.
  always_ff @(posedge clock) begin
    local_active <= bist_active;
    local_select <= bist_select;
    local_write <= bist_write;
    local_address <= bist_address;
    local_data <= bist_data;
    local_compare <= bist_compare;
    local_expected <= bist_expected;
    local_clear <= bist_clear;
  end

  // port 0 owner
  always_comb begin
    if (local_active) begin
      select0_n = !local_select;
      write0_n = !local_write;
      mask0 = 1'b1;
      address0 = local_address;
      write_data0 = {8{local_data}};
    end else if (bus_owner) begin
      select0_n = !bus_select;
      write0_n = !bus_write;
      mask0 = bus_mask;
      address0 = bus_address;
      write_data0 = bus_write_data;
    end else begin
      select0_n = !lane0_select;
      write0_n = 1'b1;
      mask0 = 1'b0;
      address0 = lane0_address;
      write_data0 = 8'd0;
    end
  end

  // port 1 owner, read only
  always_comb begin
    if (local_active) begin
      select1_n = !(local_select && !local_write);
      address1 = local_address;
    end else begin
      select1_n = !lane1_select;
      address1 = lane1_address;
    end
  end

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clock),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (clock),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (read_data1)
  );

  // Test-mode bypass. These two multiplexers are the only logic between the macro outputs and
  // the partition's capture flops, and the layout places them at the pins, so keep them here.
  assign port0_data = test_mode ? write_data0 : read_data0;
  assign port1_data = test_mode ? write_data0 : read_data1;

  assign lane0_data = port0_data;
  assign lane1_data = port1_data;

  // Bus read data. The owner captures its word beside the macro on the half-cycle leg, and every
  // other collar holds zero, so that the words of all columns can be ORed on their way west.
  always_ff @(posedge clock) begin
    if (bus_owner) begin
      bus_read_register <= port0_data;
    end else begin
      bus_read_register <= '0;
    end
  end

  // The OR follows the register, so the chain from column 3 to the command engine is a
  // full-cycle path and the half-cycle leg stays inside this collar.
  assign chained_word = bus_read_register | bus_read_chain_in;
  assign bus_read_chain_out = chained_word;

  // Compare register. The read data is captured first and compared one cycle later, so the
  // half-cycle leg from the macro pins ends in plain flops and keeps its 1.0 ns margin.
  always_ff @(posedge clock) begin
    if (local_compare) begin
      captured0 <= port0_data;
      captured1 <= port1_data;
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      expected_pending <= 1'b0;
    end else begin
      compare_pending <= local_compare;
      expected_pending <= local_expected;
    end
  end

  // sticky fail flags
  assign expected_word = {8{expected_pending}};

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 2'b00;
    end else if (local_clear) begin
      fail <= 2'b00;
    end else begin
      fail[0] <= fail[0] | (compare_pending && (captured0 != expected_word));
      fail[1] <= fail[1] | (compare_pending && (captured1 != expected_word));
    end
  end

  // The macro drives a read's data only in the cycle after its select, so a compare in any
  // other cycle would judge stale or unknown data. The reset only disables the check here, so
  // the lint warning on its mixed use is waived.
  /* verilator lint_off SYNCASYNCNET */
  compare_follows_read: assert property (
    @(posedge clock) disable iff (!rst_n)
    local_compare |-> $past(local_active && local_select && !local_write)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
