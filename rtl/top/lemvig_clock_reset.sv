// Core and AXI clocks and the synchronized resets.
// The AXI clock is the core clock divided by two in one flop, so its rising
// edges fall on rising core edges. The divider has no reset of its own: it is
// held at zero only while both resets are asserted, through a synchronizer, so
// it never gives a short pulse and keeps running through either reset alone.
// The hold starts eight core cycles after the synchronizer has seen both
// resets, so that the AXI domain has cleared its own state before its clock
// stops.
module lemvig_clock_reset (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_clock,
  output logic axi_clock,
  output logic axi_clk_out,
  output logic core_rst_n,
  output logic core_clear_n,
  output logic axi_reset_n,
  output logic axi_clear_n,
  output logic core_reset_axi_n
);

  localparam int HOLD_DELAY = 8;

  logic both_resets;
  logic hold_request;
  logic [HOLD_DELAY-1:0] hold_history;
  logic divider_hold;
  logic divider;

  // core clock
  lemvig_clock_mux u_core_clock_mux (
    .clock_functional(clk),
    .clock_test(scan_clk),
    .test_mode(test_mode),
    .clock_out(core_clock)
  );

  // divider
  assign both_resets = !rst_n && !axi_rst_n;

  lemvig_sync u_divider_hold_sync (
    .clk(core_clock),
    .data_in(both_resets),
    .data_out(hold_request)
  );

  // A shift register without reset, so that it fills with ones from any
  // start state and lets go at the first zero.
  always_ff @(posedge core_clock) begin
    hold_history <= {hold_history[HOLD_DELAY-2:0], hold_request};
  end

  assign divider_hold = &hold_history;

  always_ff @(posedge core_clock) begin
    if (divider_hold) begin
      divider <= 1'b0;
    end else if (divider) begin
      divider <= 1'b0;
    end else begin
      divider <= 1'b1;
    end
  end

  // AXI clock
  lemvig_clock_mux u_axi_clock_mux (
    .clock_functional(divider),
    .clock_test(scan_clk),
    .test_mode(test_mode),
    .clock_out(axi_clock)
  );

  assign axi_clk_out = axi_clock;

  // core resets
  lemvig_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  lemvig_sync u_core_clear_sync (
    .clk(core_clock),
    .data_in(core_rst_n),
    .data_out(core_clear_n)
  );

  // AXI resets
  lemvig_reset_sync u_axi_reset_sync (
    .clk(axi_clock),
    .rst_n_in(axi_rst_n),
    .test_mode(test_mode),
    .rst_n_out(axi_reset_n)
  );

  lemvig_sync u_axi_clear_sync (
    .clk(axi_clock),
    .data_in(axi_reset_n),
    .data_out(axi_clear_n)
  );

  // Core reset brought to the AXI clock, so that the bus interface sees a core
  // reset without waiting for the core's clear to cross over. The interface
  // takes it through a synchronizer of its own and acts on it only on AXI
  // clock edges.
  lemvig_reset_sync u_core_reset_axi_sync (
    .clk(axi_clock),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_axi_n)
  );

endmodule
