// Core side of the bus: request intake, registers and table access.
// A request is taken when its toggle differs from the last one seen, copied
// into command registers, and decoded in the next cycle. Registers answer in
// that cycle; a table access drives port 0 of the macro and answers four
// cycles later with the word that the collars chain back, one road word and
// one pT word for all sectors. Until the core is open the request toggle is
// followed without being acted on, and from the fall of core_rst_n until its
// synchronous clear has ended no command is carried out.
module lemvig_command_engine (
  input  logic         core_clock,
  input  logic         core_rst_n,
  input  logic         core_clear_n,
  input  logic         axi_clear_n,

  input  logic         request_toggle,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_write_data,
  input  logic [3:0]   request_strobe,
  input  logic         request_write,
  input  logic         heartbeat,
  output logic         acknowledge_toggle,
  output logic [31:0]  response_data,
  output logic [1:0]   response_code,
  output logic         core_open,

  output logic [3:0]   sector_enable,
  output logic [63:0]  time_of_flight,
  output logic [5:0]   edge_width,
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

  output logic         mbist_start,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [15:0]  mbist_result
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;
  localparam logic [31:0] IDENTITY_VALUE = 32'h4C54_4601;

  localparam logic [15:0] ADDRESS_IDENTITY = 16'h0000;
  localparam logic [15:0] ADDRESS_SECTOR_ENABLE = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_MBIST_CONTROL = 16'h000C;
  localparam logic [15:0] ADDRESS_MBIST_RESULT = 16'h0010;
  localparam logic [15:0] ADDRESS_EDGE_WIDTH = 16'h0014;
  localparam logic [15:0] ADDRESS_REALIGN_COUNT = 16'h0018;

  logic         heartbeat_previous;
  logic         axi_clear_previous;
  logic         heartbeat_edge;
  logic         domains_running;
  logic [1:0]   edge_count;
  logic         open_now;
  logic         core_running;

  logic         request_seen;
  logic         take;
  logic         command_valid;
  logic [15:0]  command_address;
  logic [31:0]  command_data;
  logic [3:0]   command_strobe;
  logic         command_write;
  logic [3:0]   table_phase;

  logic         hit_identity;
  logic         hit_sector_enable;
  logic         hit_status;
  logic         hit_mbist_control;
  logic         hit_mbist_result;
  logic         hit_edge_width;
  logic         hit_realign_count;
  logic         hit_time_of_flight;
  logic         hit_road;
  logic         hit_pt;
  logic         hit_register;
  logic [1:0]   register_sector;
  logic [1:0]   table_sector;
  logic [3:0]   table_sector_one_hot;
  logic         table_free;
  logic         table_start;
  logic         all_sectors_free;
  logic         enable_refused;
  logic         start_requested;
  logic         start_refused;

  logic         register_write;
  logic [31:0]  register_read_data;
  logic [31:0]  road_capture;
  logic [7:0]   pt_capture;
  logic [31:0]  table_read_data;
  logic         respond;
  logic [31:0]  respond_data;
  logic [1:0]   respond_code;

  logic [15:0]  realign_count;

  // open after two AXI clock edges with both domains out of reset
  always_ff @(posedge core_clock) begin
    heartbeat_previous <= heartbeat;
    axi_clear_previous <= axi_clear_n;
  end

  assign heartbeat_edge = heartbeat != heartbeat_previous;
  assign domains_running = core_clear_n && axi_clear_n && axi_clear_previous;

  always_ff @(posedge core_clock) begin
    if (!domains_running) begin
      edge_count <= 2'd0;
    end else if (heartbeat_edge && edge_count != 2'd2) begin
      edge_count <= edge_count + 2'd1;
    end
  end

  always_ff @(posedge core_clock) begin
    core_open <= domains_running && edge_count == 2'd2;
  end

  assign open_now = core_open && core_clear_n && axi_clear_n;

  // core_rst_n is released two edges before core_clear_n, so a command taken
  // just before the clear would otherwise write a register that has already
  // left its reset. This flag falls with core_rst_n and rises only after the
  // clear, and every write and table access waits for it.
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_clear_n;
    end
  end

  // request intake
  assign take = open_now
              && !command_valid
              && table_phase == 4'b0000
              && request_toggle != request_seen;

  // No reset: while the core is closed this flop follows the toggle, which
  // is what keeps a toggle left from power-up or a reset from being run.
  always_ff @(posedge core_clock) begin
    if (take || !open_now) begin
      request_seen <= request_toggle;
    end
  end

  always_ff @(posedge core_clock) begin
    if (take) begin
      command_address <= request_address;
      command_data <= request_write_data;
      command_strobe <= request_strobe;
      command_write <= request_write;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_clear_n) begin
      command_valid <= 1'b0;
      table_phase <= 4'b0000;
    end else begin
      command_valid <= take;
      table_phase <= {table_phase[2:0], table_start};
    end
  end

  // address decode
  assign hit_identity = command_address == ADDRESS_IDENTITY;
  assign hit_sector_enable = command_address == ADDRESS_SECTOR_ENABLE;
  assign hit_status = command_address == ADDRESS_STATUS;
  assign hit_mbist_control = command_address == ADDRESS_MBIST_CONTROL;
  assign hit_mbist_result = command_address == ADDRESS_MBIST_RESULT;
  assign hit_edge_width = command_address == ADDRESS_EDGE_WIDTH;
  assign hit_realign_count = command_address == ADDRESS_REALIGN_COUNT;
  assign hit_time_of_flight = command_address[15:8] == 8'h01 && command_address[5:0] == 6'd0;
  assign register_sector = command_address[7:6];
  assign hit_road = command_address[15:13] == 3'b001;
  assign hit_pt = command_address[15:14] == 2'b01;

  assign hit_register = hit_identity
                      || hit_sector_enable
                      || hit_status
                      || hit_mbist_control
                      || hit_mbist_result
                      || hit_edge_width
                      || hit_realign_count
                      || hit_time_of_flight;

  // table ownership
  assign table_sector = hit_road ? command_address[12:11] : command_address[13:12];

  always_comb begin
    table_sector_one_hot = 4'b0000;
    table_sector_one_hot[table_sector] = 1'b1;
  end

  assign table_free = sector_idle[table_sector] && !sector_enable[table_sector] && !mbist_busy;
  assign table_start = command_valid && (hit_road || hit_pt) && table_free && core_running;
  assign all_sectors_free = sector_idle == 4'b1111 && sector_enable == 4'b0000;

  // refused writes
  assign enable_refused = hit_sector_enable && mbist_busy && command_data[3:0] != 4'b0000;
  assign start_requested = hit_mbist_control && command_data[0];
  assign start_refused = start_requested && (mbist_busy || !all_sectors_free);

  assign register_write = command_valid && command_write && core_running;
  assign mbist_start = register_write && start_requested && !start_refused;

  // configuration registers
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sector_enable <= 4'b0000;
      edge_width <= 6'd0;
      time_of_flight <= 64'd0;
    end else if (register_write) begin
      if (hit_sector_enable && !enable_refused) begin
        sector_enable <= command_data[3:0];
      end
      if (hit_edge_width) begin
        edge_width <= command_data[5:0];
      end
      // One constant slice per sector: the same write with a variable slice
      // base was read by one synthesis front end as writing sector 0 alone.
      for (int sector = 0; sector < 4; sector++) begin
        if (hit_time_of_flight && register_sector == 2'(sector)) begin
          time_of_flight[16 * sector +: 16] <= command_data[15:0];
        end
      end
    end
  end

  // realignments, saturating
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      realign_count <= 16'd0;
    end else if (realign && realign_count != 16'hFFFF) begin
      realign_count <= realign_count + 16'd1;
    end
  end

  // register read
  always_comb begin
    register_read_data = 32'h0000_0000;
    if (hit_identity) begin
      register_read_data = IDENTITY_VALUE;
    end
    if (hit_sector_enable) begin
      register_read_data[3:0] = sector_enable;
    end
    if (hit_status) begin
      register_read_data[5:0] = {mbist_done, mbist_busy, sector_idle};
    end
    if (hit_mbist_result) begin
      register_read_data[15:0] = mbist_result;
    end
    if (hit_edge_width) begin
      register_read_data[5:0] = edge_width;
    end
    if (hit_realign_count) begin
      register_read_data[15:0] = realign_count;
    end
    for (int sector = 0; sector < 4; sector++) begin
      if (hit_time_of_flight && register_sector == 2'(sector)) begin
        register_read_data[15:0] = time_of_flight[16 * sector +: 16];
      end
    end
  end

  // Table port 0. These registers drive the macros' port-0 inputs through the
  // collars' multiplexers alone, so they take only the synchronous clear: a
  // clear arriving with rst_n could change an address or data bit inside the
  // macro's setup time. The address, mask and data follow the command every
  // cycle, so that only the select and the owner depend on the start, which
  // a reset can change at any phase.
  always_ff @(posedge core_clock) begin
    if (!core_clear_n) begin
      table_select_road <= 4'b0000;
      table_select_pt <= 4'b0000;
      table_owner_bus <= 4'b0000;
      table_write <= 1'b0;
      table_mask <= 4'b0000;
      table_address <= 10'd0;
      table_write_data <= 32'h0000_0000;
    end else begin
      table_select_road <= (table_start && hit_road) ? table_sector_one_hot : 4'b0000;
      table_select_pt <= (table_start && hit_pt) ? table_sector_one_hot : 4'b0000;
      table_write <= command_write;
      table_mask <= command_strobe;
      table_write_data <= command_data;
      if (hit_road) begin
        table_address <= {1'b0, command_address[10:2]};
      end else begin
        table_address <= command_address[11:2];
      end
      if (table_start) begin
        table_owner_bus <= table_sector_one_hot;
      end else if (table_phase[2]) begin
        table_owner_bus <= 4'b0000;
      end
    end
  end

  // The owner's collar captures the read data beside its macro on the second
  // edge after the select edge, and the other collars hold zero, so the word
  // that arrives through the chain is taken here on the third.
  always_ff @(posedge core_clock) begin
    road_capture <= road_bus_data;
    pt_capture <= pt_bus_data;
  end

  always_comb begin
    table_read_data = 32'h0000_0000;
    if (hit_road) begin
      table_read_data = road_capture;
    end else begin
      table_read_data[7:0] = pt_capture;
    end
  end

  // response
  always_comb begin
    respond = 1'b0;
    respond_data = 32'h0000_0000;
    respond_code = RESPONSE_OKAY;
    if (table_phase[3]) begin
      respond = 1'b1;
      if (!command_write) begin
        respond_data = table_read_data;
      end
    end else if (command_valid) begin
      respond = !table_start;
      if (hit_register) begin
        if (!command_write) begin
          respond_data = register_read_data;
        end else if (enable_refused || start_refused) begin
          respond_code = RESPONSE_SLVERR;
        end
      end else if (hit_road || hit_pt) begin
        respond_code = RESPONSE_SLVERR;
      end else begin
        respond_code = RESPONSE_DECERR;
      end
    end
  end

  // Flops read by the bus interface take only a synchronous clear. A clear
  // that changes the toggle reads there as an answer, so it leaves SLVERR.
  always_ff @(posedge core_clock) begin
    if (!core_clear_n) begin
      acknowledge_toggle <= 1'b0;
      response_data <= 32'h0000_0000;
      response_code <= RESPONSE_SLVERR;
    end else if (respond) begin
      acknowledge_toggle <= !acknowledge_toggle;
      response_data <= respond_data;
      response_code <= respond_code;
    end
  end

endmodule
