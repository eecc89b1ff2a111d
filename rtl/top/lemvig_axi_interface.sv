// AXI4-Lite slave in the AXI clock domain.
// Write address, write data and read address are each held until used, and a
// complete write goes to the core before a waiting read. An access goes to the
// core as a change of request_toggle with its fields held beside it, and ends
// when acknowledge_toggle changes, or in SLVERR when the core is seen closed
// or in reset while it runs there. A core reset also ends a held access that
// has not gone to the core in SLVERR. Only one access is in the core at a
// time, and no channel is ready while one runs or while the core is closed.
module lemvig_axi_interface (
  input  logic        axi_clock,
  input  logic        axi_reset_n,
  input  logic        axi_clear_n,
  input  logic        core_reset_axi_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request_toggle,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  output logic        request_write,
  output logic        heartbeat,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic [1:0]  response_code,
  input  logic        core_open
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        open_synchronized;
  logic        core_reset_synchronized;
  logic        core_reset_pending;
  logic        clear_delayed;
  logic        bus_open;
  logic        core_reset_seen;
  logic        ready_reset_n;

  logic [15:0] held_write_address;
  logic [31:0] held_write_data;
  logic [3:0]  held_strobe;
  logic [15:0] held_read_address;

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        waiting;
  logic        waiting_write;
  logic        respond_write;
  logic        respond_read;
  logic        acknowledge_previous;
  logic        held_settled;
  logic        read_cut;

  logic        write_address_fire;
  logic        write_data_fire;
  logic        read_address_fire;
  logic        idle;
  logic        issue_write;
  logic        issue_read;
  logic        issue;
  logic        abort_write;
  logic        abort_read;
  logic        abort;
  logic        access_held;
  logic        write_held;
  logic        acknowledge_event;
  logic        finish;

  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        read_cut_next;
  logic        waiting_next;
  logic        respond_write_next;
  logic        respond_read_next;
  logic        accept_allowed;

  // core state seen from here
  lemvig_sync u_open_sync (
    .clk(axi_clock),
    .data_in(core_open),
    .data_out(open_synchronized)
  );

  // The core reset asserts asynchronously to axi_clock, so the state below
  // takes it through a synchronizer. A short core reset can end before its
  // drop of core_open arrives here, so the reset itself closes the bus until
  // that drop has been seen.
  lemvig_sync u_core_reset_sync (
    .clk(axi_clock),
    .data_in(core_reset_axi_n),
    .data_out(core_reset_synchronized)
  );

  assign core_reset_seen = !core_reset_synchronized;

  always_ff @(posedge axi_clock) begin
    if (!core_reset_synchronized) begin
      core_reset_pending <= 1'b1;
    end else if (!open_synchronized) begin
      core_reset_pending <= 1'b0;
    end
  end

  // The open flag can still show the state from before an AXI reset for a
  // cycle after the clear ends, so it counts only from the second cycle.
  always_ff @(posedge axi_clock) begin
    clear_delayed <= axi_clear_n;
  end

  assign bus_open = open_synchronized
                  && core_reset_synchronized
                  && !core_reset_pending
                  && axi_clear_n
                  && clear_delayed;

  // heartbeat for the core's open count
  always_ff @(posedge axi_clock) begin
    if (!axi_clear_n) begin
      heartbeat <= 1'b0;
    end else begin
      heartbeat <= !heartbeat;
    end
  end

  // Holding registers follow their bus until the channel is taken, so a
  // handshake cut by a reset can never leave half of an old value in them.
  always_ff @(posedge axi_clock) begin
    if (!write_address_held) begin
      held_write_address <= s_axi_awaddr;
    end
    if (!write_data_held) begin
      held_write_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
    if (!read_address_held) begin
      held_read_address <= s_axi_araddr;
    end
  end

  // handshakes and issue
  assign write_address_fire = s_axi_awvalid && s_axi_awready;
  assign write_data_fire = s_axi_wvalid && s_axi_wready;
  assign read_address_fire = s_axi_arvalid && s_axi_arready;

  // An access waits one cycle in its holding registers before it goes to
  // the core, and waits on while the core is closed.
  assign idle = !waiting && !respond_write && !respond_read;
  assign write_held = write_address_held && write_data_held;
  assign access_held = write_held || read_address_held;
  assign issue_write = idle && held_settled && bus_open && write_held;
  assign issue_read = idle && held_settled && bus_open && read_address_held && !write_held && !read_cut;
  assign issue = issue_write || issue_read;

  // A held access that the core has not taken ends here in SLVERR once the
  // core reset is seen. A complete write is only ever held while the bus is
  // idle, but a read taken together with a write waits behind the write's
  // response, which can outlast the reset, so the read is marked cut. A half
  // write stays held, because its other half can only arrive once the bus
  // opens again.
  assign abort_write = idle && write_held && core_reset_seen;
  assign abort_read = idle && read_address_held && !write_held && (core_reset_seen || read_cut);
  assign abort = abort_write || abort_read;

  // completion
  always_ff @(posedge axi_clock) begin
    acknowledge_previous <= acknowledge_toggle;
  end

  assign acknowledge_event = acknowledge_toggle != acknowledge_previous;
  assign finish = waiting && (acknowledge_event || !open_synchronized || core_reset_seen);

  // next state
  assign write_address_held_next = (write_address_held || write_address_fire) && !issue_write && !abort_write;
  assign write_data_held_next = (write_data_held || write_data_fire) && !issue_write && !abort_write;
  assign read_address_held_next = (read_address_held || read_address_fire) && !issue_read && !abort_read;
  assign read_cut_next = (read_cut || core_reset_seen) && read_address_held && read_address_held_next;
  assign waiting_next = (waiting && !finish) || issue;
  assign respond_write_next = (respond_write && !s_axi_bready) || (finish && waiting_write) || abort_write;
  assign respond_read_next = (respond_read && !s_axi_rready) || (finish && !waiting_write) || abort_read;

  assign accept_allowed = bus_open
                        && !waiting_next
                        && !respond_write_next
                        && !respond_read_next
                        && !(write_address_held_next && write_data_held_next)
                        && !read_address_held_next;

  // state, synchronous clear only
  always_ff @(posedge axi_clock) begin
    if (!axi_clear_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      waiting <= 1'b0;
      waiting_write <= 1'b0;
      respond_write <= 1'b0;
      respond_read <= 1'b0;
      held_settled <= 1'b0;
      read_cut <= 1'b0;
    end else begin
      held_settled <= idle && access_held && !issue && !abort;
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      read_cut <= read_cut_next;
      waiting <= waiting_next;
      respond_write <= respond_write_next;
      respond_read <= respond_read_next;
      if (issue) begin
        waiting_write <= issue_write;
      end
    end
  end

  // request to the core, synchronous clear only
  always_ff @(posedge axi_clock) begin
    if (!axi_clear_n) begin
      request_toggle <= 1'b0;
      request_address <= 16'h0000;
      request_write_data <= 32'h0000_0000;
      request_strobe <= 4'h0;
      request_write <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
      request_write <= issue_write;
      request_write_data <= held_write_data;
      request_strobe <= held_strobe;
      if (issue_write) begin
        request_address <= held_write_address;
      end else begin
        request_address <= held_read_address;
      end
    end
  end

  // The master samples the readies on axi_clk_out edges, so a core reset
  // takes them low on an AXI clock edge, through bus_open, once the
  // synchronizer above has seen it; an access taken before that ends in
  // SLVERR. Only the AXI reset, under which the master is reset too, clears
  // them asynchronously. The valids keep only the AXI reset, so a response
  // already presented stays until its handshake.
  assign ready_reset_n = axi_reset_n;

  always_ff @(posedge axi_clock or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= axi_clear_n && accept_allowed && !write_address_held_next;
      s_axi_wready <= axi_clear_n && accept_allowed && !write_data_held_next;
      s_axi_arready <= axi_clear_n && accept_allowed && !read_address_held_next;
    end
  end

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= axi_clear_n && respond_write_next;
      s_axi_rvalid <= axi_clear_n && respond_read_next;
    end
  end

  // response
  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= 32'h0000_0000;
    end else if (axi_clear_n && finish && acknowledge_event) begin
      s_axi_bresp <= response_code;
      s_axi_rresp <= response_code;
      s_axi_rdata <= response_data;
    end else if (axi_clear_n && (finish || abort)) begin
      s_axi_bresp <= RESPONSE_SLVERR;
      s_axi_rresp <= RESPONSE_SLVERR;
      s_axi_rdata <= 32'h0000_0000;
    end
  end

endmodule
