// Lemvig-TF track finder, top level.
//
// Clusters enter over the four sector columns, are framed into crossings and go to the sector
// partitions, which read their road and pT tables beside them. The two candidates of each sector
// then gather in the south strip, where duplicates across sector edges are cancelled and the best
// four of the eight leave as muons in two beats. The control block holds the AXI4-Lite registers,
// table access and the MBIST sequencer, and the clock and reset block makes both clock domains.
//
// Revision B: QUALITY_MIN from the control block to the candidate stage, which drops the
// candidates below it.

module lemvig_tf
  import lemvig_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         axi_rst_n,
  output logic                         axi_clk_out,

  input  logic [SECTORS-1:0]           cluster_valid,
  input  logic                         cluster_first,
  input  logic [SECTORS*BEAT_BITS-1:0] cluster_data,

  output logic                         muon_valid,
  output logic                         muon_first,
  output logic [63:0]                  muon_data,

  input  logic [15:0]                  s_axi_awaddr,
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  output logic [1:0]                   s_axi_bresp,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  input  logic [15:0]                  s_axi_araddr,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,

  input  logic                         scan_clk,
  input  logic                         test_mode,
  input  logic                         scan_en,
  // The top's own five chains have no flops before stitching, so their inputs stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // clocks and resets
  logic         core_clock;
  logic         axi_clock;
  logic         core_rst_n;
  logic         core_clear_n;
  logic         axi_reset_n;
  logic         axi_clear_n;
  logic         core_reset_axi_n;
  logic [3:0]   sector_rst_n;

  // configuration and status
  logic [3:0]   sector_enable;
  logic [63:0]  time_of_flight;
  logic [5:0]   edge_width;
  logic [2:0]   quality_min;
  logic [3:0]   sector_idle;
  logic         realign;

  // table access and MBIST
  logic [3:0]   table_select_road;
  logic [3:0]   table_select_pt;
  logic [3:0]   table_owner_bus;
  logic         table_write;
  logic [3:0]   table_mask;
  logic [9:0]   table_address;
  logic [31:0]  table_write_data;
  logic [127:0] road_read_chain;
  logic [31:0]  pt_read_chain;
  logic         bist_active;
  logic         bist_select;
  logic         bist_write;
  logic [9:0]   bist_address;
  logic         bist_data;
  logic         bist_compare;
  logic         bist_expected;
  logic         bist_clear;
  logic [15:0]  bist_fail;
  logic [15:0]  macro_fail;

  // framed beats
  logic [3:0]   beat_valid;
  logic [3:0]   beat_first;
  logic [511:0] beat_data;

  // lookups, sector s lanes together
  logic [7:0]   road_select;
  logic [71:0]  road_address;
  logic [255:0] road_data;
  logic [7:0]   pt_select;
  logic [79:0]  pt_address;
  logic [63:0]  pt_data;

  // candidates to muons
  logic [7:0]   candidate_valid;
  logic [3:0]   candidate_first;
  logic [255:0] candidate_data;
  logic         gathered_first;
  logic [7:0]   gathered_valid;
  logic [255:0] gathered_data;
  logic         survivor_first;
  logic [7:0]   survivor_valid;
  logic [255:0] survivor_data;
  logic [55:0]  outranked;
  logic         sorted_first;
  logic [127:0] sorted_data;

  lemvig_clock_reset u_clock_reset (
    .clk          (clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .core_clock   (core_clock),
    .axi_clock    (axi_clock),
    .axi_clk_out  (axi_clk_out),
    .core_rst_n   (core_rst_n),
    .core_clear_n (core_clear_n),
    .axi_reset_n  (axi_reset_n),
    .axi_clear_n  (axi_clear_n),
    .core_reset_axi_n (core_reset_axi_n)
  );

  lemvig_control u_control (
    .core_clock        (core_clock),
    .axi_clock         (axi_clock),
    .core_rst_n        (core_rst_n),
    .core_clear_n      (core_clear_n),
    .axi_reset_n       (axi_reset_n),
    .axi_clear_n       (axi_clear_n),
    .core_reset_axi_n  (core_reset_axi_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .sector_enable     (sector_enable),
    .time_of_flight    (time_of_flight),
    .edge_width        (edge_width),
    .quality_min       (quality_min),
    .sector_idle       (sector_idle),
    .realign           (realign),
    .table_select_road (table_select_road),
    .table_select_pt   (table_select_pt),
    .table_owner_bus   (table_owner_bus),
    .table_write       (table_write),
    .table_mask        (table_mask),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .road_bus_data     (road_read_chain[31:0]),
    .pt_bus_data       (pt_read_chain[7:0]),
    .bist_active       (bist_active),
    .bist_select       (bist_select),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expected     (bist_expected),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  lemvig_input_stage u_input_stage (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .cluster_valid (cluster_valid),
    .cluster_first (cluster_first),
    .cluster_data  (cluster_data),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .realign       (realign)
  );

  // reset release stage of each column, beside its partition
  lemvig_reset_stage u_sector_reset0 (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sector_rst_n[0])
  );

  lemvig_reset_stage u_sector_reset1 (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sector_rst_n[1])
  );

  lemvig_reset_stage u_sector_reset2 (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sector_rst_n[2])
  );

  lemvig_reset_stage u_sector_reset3 (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sector_rst_n[3])
  );

  // sector partitions, west to east
  lemvig_sector u_sector0 (
    .clk                   (core_clock),
    .rst_n                 (sector_rst_n[0]),
    .cluster_valid         (beat_valid[0]),
    .cluster_first         (beat_first[0]),
    .cluster_data          (beat_data[127:0]),
    .road_select           (road_select[1:0]),
    .road_address          (road_address[17:0]),
    .road_data             (road_data[63:0]),
    .pt_select             (pt_select[1:0]),
    .pt_address            (pt_address[19:0]),
    .pt_data               (pt_data[15:0]),
    .candidate_valid       (candidate_valid[1:0]),
    .candidate_first       (candidate_first[0]),
    .candidate_data        (candidate_data[63:0]),
    .config_enable         (sector_enable[0]),
    .config_time_of_flight (time_of_flight[15:0]),
    .status_idle           (sector_idle[0]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[4:0]),
    .scan_out              (scan_out[4:0])
  );

  lemvig_sector u_sector1 (
    .clk                   (core_clock),
    .rst_n                 (sector_rst_n[1]),
    .cluster_valid         (beat_valid[1]),
    .cluster_first         (beat_first[1]),
    .cluster_data          (beat_data[255:128]),
    .road_select           (road_select[3:2]),
    .road_address          (road_address[35:18]),
    .road_data             (road_data[127:64]),
    .pt_select             (pt_select[3:2]),
    .pt_address            (pt_address[39:20]),
    .pt_data               (pt_data[31:16]),
    .candidate_valid       (candidate_valid[3:2]),
    .candidate_first       (candidate_first[1]),
    .candidate_data        (candidate_data[127:64]),
    .config_enable         (sector_enable[1]),
    .config_time_of_flight (time_of_flight[31:16]),
    .status_idle           (sector_idle[1]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[9:5]),
    .scan_out              (scan_out[9:5])
  );

  lemvig_sector u_sector2 (
    .clk                   (core_clock),
    .rst_n                 (sector_rst_n[2]),
    .cluster_valid         (beat_valid[2]),
    .cluster_first         (beat_first[2]),
    .cluster_data          (beat_data[383:256]),
    .road_select           (road_select[5:4]),
    .road_address          (road_address[53:36]),
    .road_data             (road_data[191:128]),
    .pt_select             (pt_select[5:4]),
    .pt_address            (pt_address[59:40]),
    .pt_data               (pt_data[47:32]),
    .candidate_valid       (candidate_valid[5:4]),
    .candidate_first       (candidate_first[2]),
    .candidate_data        (candidate_data[191:128]),
    .config_enable         (sector_enable[2]),
    .config_time_of_flight (time_of_flight[47:32]),
    .status_idle           (sector_idle[2]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[14:10]),
    .scan_out              (scan_out[14:10])
  );

  lemvig_sector u_sector3 (
    .clk                   (core_clock),
    .rst_n                 (sector_rst_n[3]),
    .cluster_valid         (beat_valid[3]),
    .cluster_first         (beat_first[3]),
    .cluster_data          (beat_data[511:384]),
    .road_select           (road_select[7:6]),
    .road_address          (road_address[71:54]),
    .road_data             (road_data[255:192]),
    .pt_select             (pt_select[7:6]),
    .pt_address            (pt_address[79:60]),
    .pt_data               (pt_data[63:48]),
    .candidate_valid       (candidate_valid[7:6]),
    .candidate_first       (candidate_first[3]),
    .candidate_data        (candidate_data[255:192]),
    .config_enable         (sector_enable[3]),
    .config_time_of_flight (time_of_flight[63:48]),
    .status_idle           (sector_idle[3]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[19:15]),
    .scan_out              (scan_out[19:15])
  );

  // Table pairs beside each partition. Bus read words run from column 3 westward: the collars of
  // sector s drive road_read_chain[32s+31:32s] and pt_read_chain[8s+7:8s], and the command
  // engine takes the slices of sector 0.
  lemvig_road_table u_road_table0 (
    .clock              (core_clock),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .lane0_select       (road_select[0]),
    .lane0_address      (road_address[8:0]),
    .lane0_data         (road_data[31:0]),
    .lane1_select       (road_select[1]),
    .lane1_address      (road_address[17:9]),
    .lane1_data         (road_data[63:32]),
    .bus_owner          (table_owner_bus[0]),
    .bus_select         (table_select_road[0]),
    .bus_write          (table_write),
    .bus_mask           (table_mask),
    .bus_address        (table_address[8:0]),
    .bus_write_data     (table_write_data),
    .bus_read_chain_in  (road_read_chain[63:32]),
    .bus_read_chain_out (road_read_chain[31:0]),
    .bist_active        (bist_active),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_clear         (bist_clear),
    .fail               (macro_fail[1:0])
  );

  lemvig_pt_table u_pt_table0 (
    .clock              (core_clock),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .lane0_select       (pt_select[0]),
    .lane0_address      (pt_address[9:0]),
    .lane0_data         (pt_data[7:0]),
    .lane1_select       (pt_select[1]),
    .lane1_address      (pt_address[19:10]),
    .lane1_data         (pt_data[15:8]),
    .bus_owner          (table_owner_bus[0]),
    .bus_select         (table_select_pt[0]),
    .bus_write          (table_write),
    .bus_mask           (table_mask[0]),
    .bus_address        (table_address),
    .bus_write_data     (table_write_data[7:0]),
    .bus_read_chain_in  (pt_read_chain[15:8]),
    .bus_read_chain_out (pt_read_chain[7:0]),
    .bist_active        (bist_active),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_clear         (bist_clear),
    .fail               (macro_fail[3:2])
  );

  lemvig_road_table u_road_table1 (
    .clock              (core_clock),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .lane0_select       (road_select[2]),
    .lane0_address      (road_address[26:18]),
    .lane0_data         (road_data[95:64]),
    .lane1_select       (road_select[3]),
    .lane1_address      (road_address[35:27]),
    .lane1_data         (road_data[127:96]),
    .bus_owner          (table_owner_bus[1]),
    .bus_select         (table_select_road[1]),
    .bus_write          (table_write),
    .bus_mask           (table_mask),
    .bus_address        (table_address[8:0]),
    .bus_write_data     (table_write_data),
    .bus_read_chain_in  (road_read_chain[95:64]),
    .bus_read_chain_out (road_read_chain[63:32]),
    .bist_active        (bist_active),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_clear         (bist_clear),
    .fail               (macro_fail[5:4])
  );

  lemvig_pt_table u_pt_table1 (
    .clock              (core_clock),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .lane0_select       (pt_select[2]),
    .lane0_address      (pt_address[29:20]),
    .lane0_data         (pt_data[23:16]),
    .lane1_select       (pt_select[3]),
    .lane1_address      (pt_address[39:30]),
    .lane1_data         (pt_data[31:24]),
    .bus_owner          (table_owner_bus[1]),
    .bus_select         (table_select_pt[1]),
    .bus_write          (table_write),
    .bus_mask           (table_mask[0]),
    .bus_address        (table_address),
    .bus_write_data     (table_write_data[7:0]),
    .bus_read_chain_in  (pt_read_chain[23:16]),
    .bus_read_chain_out (pt_read_chain[15:8]),
    .bist_active        (bist_active),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_clear         (bist_clear),
    .fail               (macro_fail[7:6])
  );

  lemvig_road_table u_road_table2 (
    .clock              (core_clock),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .lane0_select       (road_select[4]),
    .lane0_address      (road_address[44:36]),
    .lane0_data         (road_data[159:128]),
    .lane1_select       (road_select[5]),
    .lane1_address      (road_address[53:45]),
    .lane1_data         (road_data[191:160]),
    .bus_owner          (table_owner_bus[2]),
    .bus_select         (table_select_road[2]),
    .bus_write          (table_write),
    .bus_mask           (table_mask),
    .bus_address        (table_address[8:0]),
    .bus_write_data     (table_write_data),
    .bus_read_chain_in  (road_read_chain[127:96]),
    .bus_read_chain_out (road_read_chain[95:64]),
    .bist_active        (bist_active),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_clear         (bist_clear),
    .fail               (macro_fail[9:8])
  );

  lemvig_pt_table u_pt_table2 (
    .clock              (core_clock),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .lane0_select       (pt_select[4]),
    .lane0_address      (pt_address[49:40]),
    .lane0_data         (pt_data[39:32]),
    .lane1_select       (pt_select[5]),
    .lane1_address      (pt_address[59:50]),
    .lane1_data         (pt_data[47:40]),
    .bus_owner          (table_owner_bus[2]),
    .bus_select         (table_select_pt[2]),
    .bus_write          (table_write),
    .bus_mask           (table_mask[0]),
    .bus_address        (table_address),
    .bus_write_data     (table_write_data[7:0]),
    .bus_read_chain_in  (pt_read_chain[31:24]),
    .bus_read_chain_out (pt_read_chain[23:16]),
    .bist_active        (bist_active),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_clear         (bist_clear),
    .fail               (macro_fail[11:10])
  );

  lemvig_road_table u_road_table3 (
    .clock              (core_clock),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .lane0_select       (road_select[6]),
    .lane0_address      (road_address[62:54]),
    .lane0_data         (road_data[223:192]),
    .lane1_select       (road_select[7]),
    .lane1_address      (road_address[71:63]),
    .lane1_data         (road_data[255:224]),
    .bus_owner          (table_owner_bus[3]),
    .bus_select         (table_select_road[3]),
    .bus_write          (table_write),
    .bus_mask           (table_mask),
    .bus_address        (table_address[8:0]),
    .bus_write_data     (table_write_data),
    .bus_read_chain_in  (32'd0),
    .bus_read_chain_out (road_read_chain[127:96]),
    .bist_active        (bist_active),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_clear         (bist_clear),
    .fail               (macro_fail[13:12])
  );

  lemvig_pt_table u_pt_table3 (
    .clock              (core_clock),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .lane0_select       (pt_select[6]),
    .lane0_address      (pt_address[69:60]),
    .lane0_data         (pt_data[55:48]),
    .lane1_select       (pt_select[7]),
    .lane1_address      (pt_address[79:70]),
    .lane1_data         (pt_data[63:56]),
    .bus_owner          (table_owner_bus[3]),
    .bus_select         (table_select_pt[3]),
    .bus_write          (table_write),
    .bus_mask           (table_mask[0]),
    .bus_address        (table_address),
    .bus_write_data     (table_write_data[7:0]),
    .bus_read_chain_in  (8'd0),
    .bus_read_chain_out (pt_read_chain[31:24]),
    .bist_active        (bist_active),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_clear         (bist_clear),
    .fail               (macro_fail[15:14])
  );

  // MBIST result: macro m is 2s for the road table of sector s and 2s+1 for its pT table
  for (genvar m = 0; m < 8; m++) begin : g_bist_fail
    assign bist_fail[m] = macro_fail[2*m];
    assign bist_fail[8+m] = macro_fail[2*m+1];
  end

  // candidates to muons
  lemvig_candidate_stage u_candidate_stage (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .quality_min     (quality_min),
    .candidate_first (candidate_first),
    .candidate_valid (candidate_valid),
    .candidate_data  (candidate_data),
    .gathered_first  (gathered_first),
    .gathered_valid  (gathered_valid),
    .gathered_data   (gathered_data)
  );

  lemvig_duplicate_cancel u_duplicate_cancel (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .edge_width      (edge_width),
    .candidate_first (gathered_first),
    .candidate_valid (gathered_valid),
    .candidate_data  (gathered_data),
    .survivor_first  (survivor_first),
    .survivor_valid  (survivor_valid),
    .survivor_data   (survivor_data),
    .outranked       (outranked)
  );

  lemvig_sorter u_sorter (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .survivor_first (survivor_first),
    .survivor_valid (survivor_valid),
    .survivor_data  (survivor_data),
    .outranked      (outranked),
    .sorted_first   (sorted_first),
    .sorted_data    (sorted_data)
  );

  lemvig_muon_output u_muon_output (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .sorted_first (sorted_first),
    .sorted_data  (sorted_data),
    .muon_valid   (muon_valid),
    .muon_first   (muon_first),
    .muon_data    (muon_data)
  );

  // The top's own chains are stitched after placement; until then they are tied low.
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
