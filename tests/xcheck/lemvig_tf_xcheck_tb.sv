// Four-state reset check of the lemvig_tf outputs
`timescale 1ns/1ps
module lemvig_tf_xcheck_tb;

  localparam real PERIOD_NS = 12.5;
  localparam bit [15:0] IDENTITY = 16'h0000;
`ifdef LEMVIG_REVB
  localparam bit [31:0] IDENTITY_VALUE = 32'h4C54_4602;
`else
  localparam bit [31:0] IDENTITY_VALUE = 32'h4C54_4601;
`endif
  localparam bit [1:0] OKAY = 2'b00;

  // The divider hold is taken ten core cycles after both resets go low, and
  // the AXI clock stops at zero one cycle later. From then on every output
  // must be known, in reset and after it.
  localparam int KNOWN_FROM_RESET_CYCLE = 12;
  localparam int READ_AFTER_RELEASE = 40;
  localparam int READ_TIMEOUT = 50;

  // run settings, in core cycles from time 0
  int rst_release = 20;
  int axi_release = 20;
  int run_after_release = 200;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  wire axi_clk_out;
  logic [3:0] cluster_valid = '0;
  logic cluster_first = 1'b0;
  logic [511:0] cluster_data = '0;
  wire muon_valid;
  wire muon_first;
  wire [63:0] muon_data;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  lemvig_tf dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_clk_out(axi_clk_out),
    .cluster_valid(cluster_valid),
    .cluster_first(cluster_first),
    .cluster_data(cluster_data),
    .muon_valid(muon_valid),
    .muon_first(muon_first),
    .muon_data(muon_data),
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
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // cycle count and reset drive
  int cycle = 0;
  int last_release;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    void'($value$plusargs("rst_release=%d", rst_release));
    void'($value$plusargs("axi_release=%d", axi_release));
    void'($value$plusargs("run_after_release=%d", run_after_release));
    last_release = rst_release > axi_release ? rst_release : axi_release;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
  end

  initial begin
    wait (cycle >= rst_release);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (cycle >= axi_release);
    @(negedge clk);
    axi_rst_n = 1'b1;
  end

  // output watch
  // Outputs change on rising clk edges only, so they are sampled on the
  // falling edge, where every value has settled.
  int failures = 0;
  bit [12:0] reported = '0;

  function automatic void expect_known(int index, string name, logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $error("%s unknown (%0h) at %0t, core cycle %0d, %s",
               name, value, $time, cycle,
               cycle < last_release ? "in reset" : $sformatf("%0d cycles after the last release", cycle - last_release));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (cycle >= KNOWN_FROM_RESET_CYCLE) begin
      expect_known(0, "muon_valid", muon_valid);
      expect_known(1, "muon_first", muon_first);
      expect_known(2, "muon_data", muon_data);
      expect_known(3, "s_axi_awready", s_axi_awready);
      expect_known(4, "s_axi_wready", s_axi_wready);
      expect_known(5, "s_axi_bvalid", s_axi_bvalid);
      expect_known(6, "s_axi_bresp", s_axi_bresp);
      expect_known(7, "s_axi_arready", s_axi_arready);
      expect_known(8, "s_axi_rvalid", s_axi_rvalid);
      expect_known(9, "s_axi_rresp", s_axi_rresp);
      expect_known(10, "s_axi_rdata", s_axi_rdata);
      expect_known(11, "axi_clk_out", axi_clk_out);
      // On a stitched netlist each scan output is the last flop of its
      // chain, which needs no reset, so it is watched on the RTL alone.
`ifndef LEMVIG_XCHECK_NETLIST
      expect_known(12, "scan_out", scan_out);
`endif
    end
  end

  // Idle inputs never align the frame, so no crossing may leave.
  always @(negedge clk) begin
    if (cycle >= KNOWN_FROM_RESET_CYCLE && muon_valid === 1'b1) begin
      failures++;
      $error("muon_valid high at %0t with no crossing sent", $time);
    end
`ifndef LEMVIG_XCHECK_NETLIST
    if (cycle >= KNOWN_FROM_RESET_CYCLE && scan_out !== '0) begin
      failures++;
      $error("scan_out is %b at %0t, expected tied low", scan_out, $time);
    end
`endif
  end

`ifdef LEMVIG_XCHECK_NETLIST
  // clock gate enables, on a netlist
  // A gate whose enable is unknown passes an unknown clock to its registers,
  // where the RTL would only hold them, so every enable must be known from
  // the same cycle as the outputs.
  int gate_failures;

  lemvig_tf_xcheck_gates gates (
    .clk(clk),
    .check(cycle >= KNOWN_FROM_RESET_CYCLE),
    .failures(gate_failures)
  );
`else
  localparam int gate_failures = 0;
`endif

  // AXI register read
  // Inputs change at a falling clk edge while axi_clk_out is high and are
  // sampled at a falling edge while it is low, just ahead of its rising edge.
  task automatic to_drive_point();
    do @(negedge clk); while (axi_clk_out !== 1'b1);
  endtask

  task automatic to_sample_point();
    do @(negedge clk); while (axi_clk_out !== 1'b0);
  endtask

  task automatic read_identity();
    bit address_taken = 1'b0;
    bit done = 1'b0;
    to_drive_point();
    s_axi_araddr = IDENTITY;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int edge_count = 0; edge_count < READ_TIMEOUT && !done; edge_count++) begin
      to_sample_point();
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (s_axi_rvalid === 1'b1) begin
        done = 1'b1;
        if ($isunknown({s_axi_rresp, s_axi_rdata})) begin
          failures++;
          $error("IDENTITY read answered with unknown bits: rresp %b, rdata %h", s_axi_rresp, s_axi_rdata);
        end else if (s_axi_rresp !== OKAY || s_axi_rdata !== IDENTITY_VALUE) begin
          failures++;
          $error("IDENTITY read gave rresp %b, rdata %h, expected %b, %h",
                 s_axi_rresp, s_axi_rdata, OKAY, IDENTITY_VALUE);
        end else begin
          $display("IDENTITY read %h, rresp %b, at %0t", s_axi_rdata, s_axi_rresp, $time);
        end
      end
      to_drive_point();
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!done) begin
      failures++;
      $error("IDENTITY read not answered within %0d AXI cycles (address %s)",
             READ_TIMEOUT, address_taken ? "taken" : "never taken");
    end
  endtask

  // sequence
  initial begin
    wait (cycle >= last_release + READ_AFTER_RELEASE);
    read_identity();
    wait (cycle >= last_release + run_after_release);
    @(negedge clk);
    if (failures == 0 && gate_failures == 0) begin
      $display("xcheck PASS: rst_n released at cycle %0d, axi_rst_n at %0d, outputs known from cycle %0d to %0d",
               rst_release, axi_release, KNOWN_FROM_RESET_CYCLE, cycle);
`ifdef LEMVIG_XCHECK_NETLIST
      $display("xcheck PASS: %0d clock gate enable pins known from cycle %0d to %0d",
               gates.COUNT, KNOWN_FROM_RESET_CYCLE, cycle);
`endif
    end else begin
      $error("xcheck FAIL: rst_n released at cycle %0d, axi_rst_n at %0d, %0d failed samples, %0d of them on clock gate enables",
             rst_release, axi_release, failures + gate_failures, gate_failures);
    end
    $finish;
  end

endmodule
