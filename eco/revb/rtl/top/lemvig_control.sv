// Bus interface, registers, table access and MBIST of the top level
// Revision B: QUALITY_MIN from the command engine to the candidate stage.
module lemvig_control (
  input  logic         core_clock,
  input  logic         axi_clock,
  input  logic         core_rst_n,
  input  logic         core_clear_n,
  input  logic         axi_reset_n,
  input  logic         axi_clear_n,
  input  logic         core_reset_axi_n,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic [3:0]   sector_enable,
  output logic [63:0]  time_of_flight,
  output logic [5:0]   edge_width,
  output logic [2:0]   quality_min,
  input  logic [3:0]   sector_idle,
  input  logic         realign,

  output logic [3:0]   table_select_road,
  output logic [3:0]   table_select_pt,
  output logic [3:0]   table_owner_bus,
  output logic         table_write,
  output logic [3:0]   table_mask,
  output logic [9:0]   table_address,
  output logic [31:0]  table_write_data,
  input  logic [31:0]  road_bus_data,
  input  logic [7:0]   pt_bus_data,

  output logic         bist_active,
  output logic         bist_select,
  output logic         bist_write,
  output logic [9:0]   bist_address,
  output logic         bist_data,
  output logic         bist_compare,
  output logic         bist_expected,
  output logic         bist_clear,
  input  logic [15:0]  bist_fail
);

  logic        request_toggle;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        request_write;
  logic        heartbeat;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic [1:0]  response_code;
  logic        core_open;

  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [15:0] mbist_result;

  // AXI clock domain
  lemvig_axi_interface u_axi_interface (
    .axi_clock(axi_clock),
    .axi_reset_n(axi_reset_n),
    .axi_clear_n(axi_clear_n),
    .core_reset_axi_n(core_reset_axi_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_strobe(request_strobe),
    .request_write(request_write),
    .heartbeat(heartbeat),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data(response_data),
    .response_code(response_code),
    .core_open(core_open)
  );

  // core clock domain
  lemvig_command_engine u_command_engine (
    .core_clock(core_clock),
    .core_rst_n(core_rst_n),
    .core_clear_n(core_clear_n),
    .axi_clear_n(axi_clear_n),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_strobe(request_strobe),
    .request_write(request_write),
    .heartbeat(heartbeat),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data(response_data),
    .response_code(response_code),
    .core_open(core_open),
    .sector_enable(sector_enable),
    .time_of_flight(time_of_flight),
    .edge_width(edge_width),
    .quality_min(quality_min),
    .sector_idle(sector_idle),
    .realign(realign),
    .table_select_road(table_select_road),
    .table_select_pt(table_select_pt),
    .table_owner_bus(table_owner_bus),
    .table_write(table_write),
    .table_mask(table_mask),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .road_bus_data(road_bus_data),
    .pt_bus_data(pt_bus_data),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_result(mbist_result)
  );

  lemvig_mbist u_mbist (
    .clock(core_clock),
    .rst_n(core_rst_n),
    .start(mbist_start),
    .bist_fail(bist_fail),
    .busy(mbist_busy),
    .done(mbist_done),
    .result(mbist_result),
    .bist_active(bist_active),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expected(bist_expected),
    .bist_clear(bist_clear)
  );

endmodule
