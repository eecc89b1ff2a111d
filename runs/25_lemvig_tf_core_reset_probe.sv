// Monitor of run 25: prints the nets of the core reset's way to the command engine and the bus
// interface around the core reset at offset 8 of the timed core_reset test's first table-read sweep.
// It was run as a further top beside the bench, with the timed simulation's file list, SDF and
// arguments of release 1.2's core_reset test at ss_100C_1v60 (the window below); the run at
// ff_n40C_1v95 moved the window to 305620 to 306000 ns. Times print in ps. Names are the final
// netlist's, with the flip-flop instances' pins for the clock arrivals and the reset pins.
module lemvig_probe;
  `define P(name, expr) always @(expr) if ($realtime > 305700 && $realtime < 306150) $display("%t %s %b", $realtime, name, expr);
  `P("rst_n", lemvig_tf_tb.dut.rst_n)
  `P("core_rst_n_src", lemvig_tf_tb.dut.\u_clock_reset.u_core_reset_sync.rst_n_out )
  `P("running_RB", lemvig_tf_tb.dut.\u_control.u_command_engine.core_running$_DFF_PN0_ .RESET_B)
  `P("running_CLK", lemvig_tf_tb.dut.\u_control.u_command_engine.core_running$_DFF_PN0_ .CLK)
  `P("core_running", lemvig_tf_tb.dut.\u_control.u_command_engine.core_running )
  `P("clear_first_D", lemvig_tf_tb.dut.\u_clock_reset.u_core_clear_sync.first_stage$_DFF_P_ .D)
  `P("clear_first_CLK", lemvig_tf_tb.dut.\u_clock_reset.u_core_clear_sync.first_stage$_DFF_P_ .CLK)
  `P("core_clear_n", lemvig_tf_tb.dut.\u_clock_reset.u_core_clear_sync.data_out )
  `P("ack_CLK", lemvig_tf_tb.dut.\u_control.u_command_engine.acknowledge_toggle$_SDFFE_PP0P_ .CLK)
  `P("ack", lemvig_tf_tb.dut.\u_control.u_command_engine.acknowledge_toggle )
  `P("phase3", lemvig_tf_tb.dut.\u_control.u_command_engine.table_phase[3] )
  `P("phase0", lemvig_tf_tb.dut.\u_control.u_command_engine.table_phase[0] )
  `P("cmd_valid", lemvig_tf_tb.dut.\u_control.u_command_engine.command_valid )
  `P("req_toggle", lemvig_tf_tb.dut.\u_control.u_axi_interface.request_toggle )
  `P("axisync_src", lemvig_tf_tb.dut.\u_clock_reset.u_core_reset_axi_sync.rst_n_out )
  `P("ifsync_first", lemvig_tf_tb.dut.\u_control.u_axi_interface.u_core_reset_sync.first_stage )
  `P("ifsync_out", lemvig_tf_tb.dut.\u_control.u_axi_interface.u_core_reset_sync.data_out )
  `P("ack_prev", lemvig_tf_tb.dut.\u_control.u_axi_interface.acknowledge_previous )
  `P("ack_prev_CLK", lemvig_tf_tb.dut.\u_control.u_axi_interface.acknowledge_previous$_DFF_P_ .CLK)
  `P("waiting", lemvig_tf_tb.dut.\u_control.u_axi_interface.waiting )
  `P("respond_read", lemvig_tf_tb.dut.\u_control.u_axi_interface.respond_read )
  `P("clk", lemvig_tf_tb.dut.clk)
endmodule
