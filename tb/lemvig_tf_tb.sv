// Lemvig-TF self-checking top-level testbench
`timescale 1ns/1ps
module lemvig_tf_tb;
  import lemvig_model_pkg::*;
  import lemvig_stimulus_pkg::*;

  // register map
  localparam bit [15:0] IDENTITY = 16'h0000;
  localparam bit [15:0] SECTOR_ENABLE = 16'h0004;
  localparam bit [15:0] STATUS = 16'h0008;
  localparam bit [15:0] MBIST_CONTROL = 16'h000C;
  localparam bit [15:0] MBIST_RESULT = 16'h0010;
  localparam bit [15:0] EDGE_WIDTH = 16'h0014;
  localparam bit [15:0] REALIGN_COUNT = 16'h0018;
`ifdef LEMVIG_REVB
  localparam bit [15:0] QUALITY_MIN = 16'h001C;
  localparam bit [31:0] IDENTITY_VALUE = 32'h4C54_4602;
`else
  localparam bit [31:0] IDENTITY_VALUE = 32'h4C54_4601;
`endif

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  function automatic bit [15:0] tof_address(int s);
    return 16'(16'h0100 + 16'h0040 * s);
  endfunction

  function automatic bit [15:0] road_address(int s, int index);
    return 16'(16'h2000 + 16'h0800 * s + 4 * index);
  endfunction

  function automatic bit [15:0] pt_address(int s, int index);
    return 16'(16'h4000 + 16'h1000 * s + 4 * index);
  endfunction

  // clocks and ports
  real period_ns = 12.5;
  real half_ns = 6.25;
  logic clk = 0;
`ifdef LEMVIG_TIMED
  logic clock_pin = 0;
`endif
  // Both resets start high so that start_up gives them a falling edge at
  // time 0: the asynchronous resets then act on netlists that start from a
  // random state before the first clock edge.
  logic rst_n = 1;
  logic axi_rst_n = 1;
  wire axi_clk_out;
  logic [3:0] cluster_valid = '0;
  logic cluster_first = 0;
  logic [511:0] cluster_data = '0;
  wire muon_valid;
  wire muon_first;
  wire [63:0] muon_data;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [24:0] scan_in = '0;
  wire [24:0] scan_out;

  lemvig_tf dut (
`ifdef LEMVIG_TIMED
    .clk(clock_pin),
`else
    .clk(clk),
`endif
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

  string test_name = "workload";
  int test_seed = 1;
  lemvig_chip_model chip;
  lemvig_traffic traffic;
  lemvig_random drive_random;
  lemvig_random axi_random;

`ifdef LEMVIG_TIMED
  //-------------------------------------------------------------------------------------------------
  // Timed netlist runs
  //   +corner=ss_100C_1v60 or ff_n40C_1v95   inputs change at the late (ss) or early (ff) end of their budgets
  //   +cluster_arrival_ns=F, +muon_arrival_ns=F   mean clk arrival at the cluster and muon port registers
  //   +scan_arrival_ns=F, +scan_map=FILE   mean scan_clk arrival and the chain table (test scan only)
  //   +settle_ns=F   time before the first clock edge, default 100
  //
  // The bench keeps its own clk, 1 ns ahead of the cluster registers' clock, and the chip's clk pin
  // runs ahead of it by the rest of the arrival. The bench's mid-cycle events thus keep their place in
  // the registers' cycle and stay clear of their edges.
  string corner = "";
  real cluster_arrival_ns = -1.0;
  real muon_arrival_ns = -1.0;
  real settle_ns = 100.0;
  localparam real BENCH_LEAD_NS = 1.0;
  real cluster_input_ns;
  real axi_input_ns;
  real scan_input_ns;
  bit core_clock_on = 1;
  bit scan_running = 0;
  bit core_side_on = 1;
  bit outputs_defined = 0;
  int scan_out_unknown_samples = 0;
  bit reset_since_drive = 0;
  real core_reset_fall_ns = 0.0;
  real axi_reset_fall_ns = 0.0;

  always @(negedge rst_n) begin
    core_reset_fall_ns = $realtime;
    reset_since_drive = 1;
  end
  always @(negedge axi_rst_n) axi_reset_fall_ns = $realtime;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("cluster_arrival_ns=%f", cluster_arrival_ns));
    void'($value$plusargs("muon_arrival_ns=%f", muon_arrival_ns));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    case (corner)
      "ss_100C_1v60": begin
        cluster_input_ns = 5.0;
        axi_input_ns = 11.3;
        scan_input_ns = 10.0;
      end
      "ff_n40C_1v95": begin
        cluster_input_ns = 0.0;
        axi_input_ns = 0.0;
        scan_input_ns = 0.0;
      end
      default: begin
        $display("BENCH FAIL: timed run without +corner=ss_100C_1v60 or +corner=ff_n40C_1v95 (got '%s')", corner);
        $finish;
      end
    endcase
    if (cluster_arrival_ns < BENCH_LEAD_NS || muon_arrival_ns < 0.0) begin
      $display("BENCH FAIL: timed run without +cluster_arrival_ns and +muon_arrival_ns");
      $finish;
    end
    $display("timed run at %s: clusters change %0.3f ns and muons are sampled %0.3f ns after the registers' edge",
             corner, cluster_input_ns, period_ns - 5.6 + muon_arrival_ns - cluster_arrival_ns);

    // Registers start from random values, which must settle through the logic before the first edge.
    #(settle_ns);
    forever begin
      #(half_ns);
      if (core_clock_on || clock_pin) clock_pin = ~clock_pin;
    end
  end

  always @(clock_pin) clk <= #(cluster_arrival_ns - BENCH_LEAD_NS) clock_pin;
`else
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    forever #(half_ns) clk = ~clk;
  end
`endif

  longint core_cycle = 0;
  always @(posedge clk) core_cycle <= core_cycle + 1;

  always @(rst_n) $display("rst_n %b at %0.1f ns, cycle %0d", rst_n, $realtime, core_cycle);
  always @(axi_rst_n) $display("axi_rst_n %b at %0.1f ns, cycle %0d", axi_rst_n, $realtime, core_cycle);

  // errors, ten by default before the run stops (+error_limit=N)
  int errors = 0;
  int error_limit = 10;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // configuration as the bench has written it
  bit [3:0] shadow_enable = '0;
  bit [5:0] shadow_edge = '0;
  bit [15:0] shadow_tof[SECTORS] = '{default: '0};

  //-------------------------------------------------------------------------------------------------
  // Core side. At the middle of each core cycle the outputs are checked, the beat driven one cycle
  // earlier (taken by the chip at the rising edge just passed) goes through the framing rules, and
  // the next beat is driven.

  typedef struct {
    longint id;
    longint start;
    bit resolved;
    bit [127:0] muons;
    bit [127:0] sources;
    bit [15:0] seeds;
    int drops_after;
    bit [255:0] candidates;
    int edge_width;
  } expected_t;

  expected_t expected[$];

  // traffic
  bit traffic_on = 0;
  bit idle_first = 1;
  int first_hold = 0;
  int quiet[SECTORS] = '{default: 0};
  stimulus_crossing_t current;
  crossing_t null_current[SECTORS];
  bit driving_beat1 = 0;
  bit driven = 0;
  bit [3:0] driven_valid;
  bit driven_first;
  bit [511:0] driven_data;
  longint driven_cycle;

  // framing
  bit frame_aligned = 0;
  bit previous_beat_zero = 0;
  bit [511:0] beat0_data;
  bit [3:0] beat0_valid;
  longint next_id = 0;
  longint last_closed_id = -1;
  int realign_expected = 0;
  int realign_events = 0;
  int realign_run = 0;

  // output checks
  bit expecting_beat1 = 0;
  bit output_flushed = 0;
  bit [63:0] beat1_expected;
  longint latency = -1;
  longint checked_crossings = 0;
  longint checked_muons = 0;
  longint resolved_seeds = 0;
  longint sector_crossings = 0;
  longint evidence[SECTORS][4];
  // sector 0 muons at crossing time 31 and -31, by lane
  longint time_limit_seen[2][2];

  function automatic bit [127:0] garbage_beat();
    return drive_random.bits128();
  endfunction

  function automatic bit [127:0] empty_beat();
    bit [127:0] data;
    data = drive_random.bits128();
    for (int slot = 0; slot < 8; slot++) data[16*slot+4 +: 3] = '0;
    return data;
  endfunction

  function automatic void core_reset_seen();
    chip.reset();
    frame_aligned = 0;
    previous_beat_zero = 0;
    expected.delete();
    expecting_beat1 = 0;
    output_flushed = 0;
    realign_expected = 0;
    realign_run = 0;
    first_hold = 8;
    last_closed_id = -1;
`ifdef LEMVIG_REVB
    quality_changes.delete();
    quality_held = 0;
`endif
  endfunction

`ifdef LEMVIG_REVB
  // QUALITY_MIN as the core holds it, from the bench's writes. The register takes a write on the sixth
  // edge after the edge of the write's last AW or W handshake. A crossing is judged against the value
  // from before its capture edge in the candidate stage, five edges before the edge that puts its beat 0
  // on the muon port. Edge k is the core clock edge after which core_cycle reads k.
  localparam int WRITE_TO_UPDATE = 6;
  localparam int CAPTURE_TO_MUON = 5;

  typedef struct {
    longint edge_number;
    int value;
    bit reported;
  } quality_change_t;

  quality_change_t quality_changes[$];
  int quality_held = 0;
  int shadow_quality = 0;
  // Crossings beside an update whose muons differ between the old and the new value, by capture edge
  // less update edge from -1 to 2, so that a check there tells which of the two the crossing took.
  int quality_boundary[4] = '{default: 0};

  function automatic void note_quality_write(longint handshake_edge, bit [2:0] value);
    quality_change_t change;
    change.edge_number = handshake_edge + WRITE_TO_UPDATE;
    change.value = int'(value);
    change.reported = 0;
    quality_changes.push_back(change);
  endfunction

  function automatic bit [127:0] judge_crossing(expected_t entry, longint capture_edge, output bit [127:0] sources);
    int value;
    bit [127:0] scratch;
    // Captures come at least one edge apart, so a change more than two edges before this capture is
    // beside no later one and applies to every crossing still to come.
    while (quality_changes.size() > 0 && quality_changes[0].edge_number < capture_edge - 2) begin
      quality_held = quality_changes[0].value;
      void'(quality_changes.pop_front());
    end
    value = quality_held;
    foreach (quality_changes[i]) begin
      int previous_value;
      int offset;
      previous_value = i == 0 ? quality_held : quality_changes[i - 1].value;
      offset = int'(capture_edge - quality_changes[i].edge_number);
      if (offset >= -1 && offset <= 2 && previous_value != quality_changes[i].value &&
          merge_candidates(entry.candidates, entry.edge_width, scratch, previous_value, 0) !=
          merge_candidates(entry.candidates, entry.edge_width, scratch, quality_changes[i].value, 0)) begin
        quality_boundary[offset + 1]++;
      end
      if (quality_changes[i].edge_number < capture_edge) begin
        value = quality_changes[i].value;
        if (!quality_changes[i].reported) begin
          $display("QUALITY_MIN %0d to %0d on edge %0d: crossing %0d, captured on edge %0d, is the first to take it",
                   previous_value, quality_changes[i].value, quality_changes[i].edge_number, entry.id, capture_edge);
          quality_changes[i].reported = 1;
        end
      end
    end
    return merge_candidates(entry.candidates, entry.edge_width, sources, value);
  endfunction
`endif

  function automatic void check_muons();
    // Data flops may start random in a netlist, so muon_data is held to zero while not valid only once a
    // crossing has passed the output since the last core reset.
`ifdef LEMVIG_TIMED
    // A fall reaches the flops within the reset pins' 10 ns and a cleared muon register reaches the
    // port within its output window, so the port is judged in reset only from then on. A reset that
    // fell since the beat was driven makes the sample undecided.
    if (!rst_n || reset_since_drive) begin
      if (!rst_n && $realtime - core_reset_fall_ns >= 10.0 + period_ns - 5.6 && (muon_valid !== 1'b0 || muon_first !== 1'b0)) begin
        fail($sformatf("muon port active in core reset: valid %b first %b", muon_valid, muon_first));
      end
      return;
    end
`else
    if (!rst_n) begin
      if (muon_valid !== 1'b0 || muon_first !== 1'b0) fail($sformatf("muon port active in core reset: valid %b first %b",
                                                                      muon_valid, muon_first));
      return;
    end
`endif
    if (expecting_beat1) begin
      expecting_beat1 = 0;
      if (!muon_valid || muon_first || muon_data != beat1_expected) begin
        fail($sformatf("muon beat 1: valid %b first %b data %h, expected valid 1 first 0 data %h", muon_valid, muon_first,
                       muon_data, beat1_expected));
      end
    end else if (muon_valid) begin
      expected_t entry;
      longint measured;
      if (!muon_first) begin
        fail($sformatf("muon_valid without muon_first outside beat 1, data %h", muon_data));
        return;
      end
      if (expected.size() == 0 || !expected[0].resolved) begin
        fail($sformatf("muons %h for no crossing that has ended", muon_data));
        return;
      end
      entry = expected.pop_front();
      measured = core_cycle + 1 - entry.start;
`ifdef LEMVIG_REVB
      begin
        bit [127:0] sources;
        entry.muons = judge_crossing(entry, core_cycle - CAPTURE_TO_MUON, sources);
        entry.sources = sources;
      end
`endif
      if (latency < 0) begin
        latency = measured;
        $display("latency %0d cycles, from crossing %0d", latency, entry.id);
        if (latency > 32) fail($sformatf("latency %0d cycles is over 32", latency));
      end else if (measured != latency) begin
        fail($sformatf("crossing %0d came out after %0d cycles, not %0d", entry.id, measured, latency));
      end
      if (muon_data != entry.muons[63:0]) begin
        fail($sformatf("crossing %0d muon beat 0 is %h, expected %h (beat 1 expected %h)%s", entry.id, muon_data,
                       entry.muons[63:0], entry.muons[127:64],
                       entry.drops_after > 0 ? $sformatf(", before %0d dropped", entry.drops_after) : ""));
      end else begin
        checked_crossings++;
        for (int s = 0; s < SECTORS; s++) begin
          resolved_seeds += entry.seeds[4*s +: 4];
          if (entry.seeds[4*s +: 4] != 0) sector_crossings++;
        end
        for (int m = 0; m < 4; m++) begin
          if (entry.muons[32*m+5 +: 3] != 0) begin
            checked_muons++;
            evidence[entry.muons[32*m+30 +: 2]][entry.sources[32*m+30 +: 2]]++;
            if (entry.muons[32*m+30 +: 2] == 0) begin
              if (entry.muons[32*m+24 +: 6] == 6'h1F) time_limit_seen[0][entry.sources[32*m+30]]++;
              if (entry.muons[32*m+24 +: 6] == 6'h21) time_limit_seen[1][entry.sources[32*m+30]]++;
            end
          end
        end
      end
      expecting_beat1 = 1;
      output_flushed = 1;
      beat1_expected = entry.muons[127:64];
    end else begin
      if (muon_first !== 1'b0 || (output_flushed && muon_data !== '0)) begin
        fail($sformatf("muon port not valid but first %b data %h", muon_first, muon_data));
      end
      if (expected.size() > 0) begin
        longint limit;
        limit = latency < 0 ? 48 : latency;
        if (core_cycle > expected[0].start + limit - 1) begin
          fail($sformatf("no muons for crossing %0d, started at cycle %0d", expected[0].id, expected[0].start));
          void'(expected.pop_front());
        end
      end
    end
  endfunction

  function automatic void open_crossing(bit [3:0] valid, bit [511:0] data, longint cycle);
    expected_t entry;
    beat0_valid = valid;
    beat0_data = data;
    entry.id = next_id++;
    entry.start = cycle;
    entry.resolved = 0;
    entry.muons = '0;
    entry.sources = '0;
    entry.seeds = 0;
    entry.drops_after = 0;
    entry.candidates = '0;
    entry.edge_width = 0;
    expected.push_back(entry);
    previous_beat_zero = 1;
  endfunction

  function automatic void close_crossing(bit [3:0] valid, bit [511:0] data);
    bit [1023:0] clusters;
    bit [127:0] muons;
    bit [127:0] sources;
    bit [15:0] seeds;
    bit ready;
    longint id;
`ifdef LEMVIG_REVB
    bit [255:0] candidates;
`endif
    id = expected[$].id;
    for (int s = 0; s < SECTORS; s++) begin
      bit [127:0] first_beat;
      bit [127:0] second_beat;
      first_beat = beat0_valid[s] ? beat0_data[128*s +: 128] : '0;
      second_beat = valid[s] ? data[128*s +: 128] : '0;
      clusters[256*s +: 256] = crossing_from_beats(first_beat, second_beat);
    end
`ifdef LEMVIG_REVB
    // The top's part waits for the output, when the crossing's QUALITY_MIN is known.
    ready = chip.push_sectors(clusters, id, realign_run, candidates, seeds);
    muons = '0;
    sources = '0;
`else
    ready = chip.push(clusters, id, realign_run, muons, sources, seeds);
`endif
    if (ready) begin
      for (int i = expected.size() - 1; i >= 0; i--) begin
        if (expected[i].id == last_closed_id) begin
          expected[i].resolved = 1;
          expected[i].muons = muons;
          expected[i].sources = sources;
          expected[i].seeds = seeds;
`ifdef LEMVIG_REVB
          expected[i].candidates = candidates;
          expected[i].edge_width = chip.edge_width;
`endif
          break;
        end
      end
    end
    last_closed_id = id;
    realign_run = 0;
    previous_beat_zero = 0;
  endfunction

  function automatic void track_beat(bit [3:0] valid, bit first, bit [511:0] data, longint cycle);
    if (!frame_aligned) begin
      if (!first) return;
      frame_aligned = 1;
      open_crossing(valid, data, cycle);
    end else if (previous_beat_zero && first) begin
      // Realignment: the open crossing is dropped. From the second in a row on, the crossing closed before
      // them is known to be empty, and its muons may leave before the next crossing closes.
      if (realign_expected < 65535) realign_expected++;
      realign_events++;
      realign_run++;
      void'(expected.pop_back());
      if (expected.size() > 0 && expected[$].id == last_closed_id) begin
        expected[$].drops_after++;
        if (realign_run >= 2) begin
          expected[$].resolved = 1;
          expected[$].muons = '0;
          expected[$].sources = '0;
          expected[$].seeds = '0;
          expected[$].candidates = '0;
        end
      end
      open_crossing(valid, data, cycle);
    end else if (previous_beat_zero) begin
      close_crossing(valid, data);
    end else begin
      open_crossing(valid, data, cycle);
    end
  endfunction

  function automatic void drive_beat();
    int beat;
    bit first;
    if (!driving_beat1) begin
      // The pop stays a statement of its own: an if-else that only assigns current can be turned into
      // a conditional expression that evaluates both arms.
      current.clusters = '0;
      current.valid = '0;
      current.first = idle_first;
      current.truncated = 0;
      if (traffic_on && first_hold == 0 && traffic.stream.size() > 0) begin
        current = traffic.stream[0];
        traffic.stream.delete(0);
      end
      foreach (null_current[s]) begin
        null_current[s] = '0;
        if (quiet[s] == 2) null_current[s] = traffic.null_crossing();
      end
      beat = 0;
      first = current.first && first_hold == 0;
      driving_beat1 = !current.truncated;
    end else begin
      beat = 1;
      first = 0;
      driving_beat1 = 0;
    end
    for (int s = 0; s < SECTORS; s++) begin
      bit valid;
      bit [127:0] data;
      case (quiet[s])
        1: begin
          valid = drive_random.chance(50);
          data = valid ? empty_beat() : garbage_beat();
        end
        2: begin
          valid = 1;
          data = beat_from_crossing(null_current[s], beat);
        end
        default: begin
          valid = current.valid[4*beat+s];
          data = valid ? beat_from_crossing(current.clusters[256*s +: 256], beat) : garbage_beat();
        end
      endcase
      cluster_valid[s] = valid;
      cluster_data[128*s +: 128] = data;
    end
    cluster_first = first;
    driven = 1;
    driven_valid = cluster_valid;
    driven_first = first;
    driven_data = cluster_data;
    driven_cycle = core_cycle;
    if (first_hold > 0) first_hold--;
  endfunction

  // A core reset pulse can fall between two of the checks below, so its falling edge is remembered
  // too. The beat driven before it went into an input register held in reset.
  bit core_reset_pulse = 0;

  always @(negedge rst_n) core_reset_pulse = 1;

`ifdef LEMVIG_TIMED
  // Each cycle the next beat goes out at the clusters' input budget and the muon port is sampled at its
  // output budget, later in the same cycle at both corners. The beat taken on this cycle's edge is
  // tracked before the muons are checked, which changes nothing, since no crossing leaves within
  // 26 cycles.
  always @(posedge clk) begin
    bit reset_now;
    if (core_side_on) begin
      #(BENCH_LEAD_NS + cluster_input_ns);
      reset_now = !rst_n || core_reset_pulse;
      core_reset_pulse = 0;
      reset_since_drive = 0;
      if (reset_now) core_reset_seen();
      if (driven && !reset_now) track_beat(driven_valid, driven_first, driven_data, driven_cycle);
      drive_beat();
      #(period_ns - 5.6 + muon_arrival_ns - cluster_arrival_ns - cluster_input_ns);
      if (core_side_on) begin
        if (outputs_defined && $isunknown({muon_valid, muon_first, muon_data, axi_clk_out})) begin
          fail($sformatf("X at an output: muon_valid %b muon_first %b muon_data %h scan_out %h axi_clk_out %b", muon_valid,
                         muon_first, muon_data, scan_out, axi_clk_out));
        end
        // In func mode scan_out only shows the last flop of each chain, which holds data without a reset.
        // A flop that the cell model leaves unknown after a reset shows there, so it is reported, not failed.
        if (outputs_defined && !test_mode && $isunknown(scan_out)) begin
          if (scan_out_unknown_samples == 0) begin
            $display("NOTE at %0.1f ns, cycle %0d: scan_out %h unknown in func mode", $realtime, core_cycle, scan_out);
          end
          scan_out_unknown_samples++;
        end
        if (core_cycle >= 2) check_muons();
      end
    end
  end
`else
  // The reset takes effect at the first rising edge, and nothing is judged before that.
  always @(negedge clk) begin
    bit reset_now;
    reset_now = !rst_n || core_reset_pulse;
    core_reset_pulse = 0;
    if (reset_now) core_reset_seen();
    if (core_cycle >= 2) check_muons();
    if (driven && !reset_now) track_beat(driven_valid, driven_first, driven_data, driven_cycle);
    drive_beat();
  end
`endif

  //-------------------------------------------------------------------------------------------------
  // AXI4-Lite master on axi_clk_out. Inputs change 1 ns after the middle of the core cycle that
  // follows a rising edge, and outputs are read 1 ns before the next rising edge.

  typedef struct {
    bit done;
    bit aborted;
    bit [1:0] resp;
    bit [31:0] data;
    longint edge_number;
    longint cycle;
    real time_ns;
    real handshake_ns;
  } axi_response_t;

  real axi_drive_time = -1.0;
  longint axi_edge = 0;
  bit axi_random_ready = 0;
  bit axi_aw_accepted = 0;
  bit axi_w_accepted = 0;
  bit axi_ar_accepted = 0;
  bit axi_expect_closed = 0;
  bit background_done = 1;
  // The master is reset with the bus interface, so an AXI reset pulse that falls between two samples
  // ends its transfer too.
  bit master_reset_pulse = 0;

  always @(negedge axi_rst_n) master_reset_pulse = 1;

  always @(posedge axi_clk_out) axi_edge <= axi_edge + 1;

  // axi_clk_out divides clk by two whenever one reset is released
  int divider_settle = 0;
  logic last_axi_clock = 0;

  always @(negedge clk) begin
    if (!rst_n && !axi_rst_n) divider_settle = 0;
    else if (divider_settle < 6) divider_settle++;
    else if (axi_clk_out === last_axi_clock) fail("axi_clk_out does not toggle with every core cycle");
    last_axi_clock = axi_clk_out;
  end

  // Divider hold. With both resets low the clock runs for ten more core cycles and then stays low; it
  // restarts within four cycles of either release. At power-up the hold history starts anywhere, so
  // the clock is required to run before the hold only when the hold starts later.
  int both_low_cycles = 0;
  int released_cycles = -1;
  bit hold_from_running = 0;
  logic hold_axi_clock = 0;

  always @(negedge clk) begin
    if (!rst_n && !axi_rst_n) begin
      if (both_low_cycles == 0) hold_from_running = core_cycle > 2;
      both_low_cycles++;
      released_cycles = -1;
      if (both_low_cycles >= 11 && axi_clk_out !== 1'b0) begin
        fail($sformatf("axi_clk_out %b with both resets asserted for %0d cycles", axi_clk_out, both_low_cycles));
      end
      if (hold_from_running && both_low_cycles >= 2 && both_low_cycles <= 10 && axi_clk_out === hold_axi_clock) begin
        fail($sformatf("axi_clk_out stopped %0d cycles after both resets were asserted, before the hold delay",
                       both_low_cycles));
      end
    end else begin
      if (both_low_cycles >= 11) released_cycles = 0;
      both_low_cycles = 0;
      if (released_cycles >= 0) begin
        released_cycles++;
        if (axi_clk_out === 1'b1) released_cycles = -1;
        else if (released_cycles > 4) begin
          fail("axi_clk_out not restarted four cycles after a reset was released");
          released_cycles = -1;
        end
      end
    end
    hold_axi_clock = axi_clk_out;
  end

  // Every AXI clock phase lasts one core cycle, so a hold or release never leaves a short pulse.
  real axi_rise_ns = -1.0;
  real axi_fall_ns = -1.0;
`ifdef LEMVIG_TIMED
  // The forwarded clock rises and falls through the divider flop and the pin's driver at different
  // speeds, which moves each edge on the pin by up to 0.1 ns against the phase of clk. Each phase may
  // then differ from the core period by the setup uncertainty (0.375 ns), while a runt from a hold or
  // release would still be a whole core period off.
  real axi_phase_tolerance_ns = 0.375;
`else
  real axi_phase_tolerance_ns = 0.01;
`endif

  always @(posedge axi_clk_out) begin
`ifdef LEMVIG_TIMED
    if (core_cycle >= 1 && !scan_running) begin
`else
    if (core_cycle >= 1) begin
`endif
      if (axi_fall_ns >= 0.0 && $realtime - axi_fall_ns < period_ns - axi_phase_tolerance_ns) begin
        fail($sformatf("axi_clk_out low for only %0.2f ns", $realtime - axi_fall_ns));
      end
      axi_rise_ns = $realtime;
    end
  end

  always @(negedge axi_clk_out) begin
`ifdef LEMVIG_TIMED
    if (core_cycle >= 1 && !scan_running) begin
`else
    if (core_cycle >= 1) begin
`endif
      if (axi_rise_ns >= 0.0 && ($realtime - axi_rise_ns < period_ns - axi_phase_tolerance_ns ||
                                 $realtime - axi_rise_ns > period_ns + axi_phase_tolerance_ns)) begin
        fail($sformatf("axi_clk_out high for %0.2f ns", $realtime - axi_rise_ns));
      end
      axi_fall_ns = $realtime;
    end
  end

`ifdef LEMVIG_TIMED
  // Bus inputs change at their input budget after a rise of axi_clk_out at the pin, and bus outputs
  // are sampled at their output budget before the next one.
  real axi_pin_rise_ns = -1.0;

  always @(posedge axi_clk_out) axi_pin_rise_ns = $realtime;

  task automatic axi_to_drive();
    real target;
    target = axi_pin_rise_ns + axi_input_ns;
    if (axi_pin_rise_ns < 0.0 || target < $realtime + 0.0005) begin
      @(posedge axi_clk_out);
      axi_pin_rise_ns = $realtime;
      target = $realtime + axi_input_ns;
    end
    #(target - $realtime);
    axi_drive_time = $realtime;
  endtask
`else
  task automatic axi_to_drive();
    do @(negedge clk); while (axi_clk_out !== 1'b1);
    #1;
    axi_drive_time = $realtime;
  endtask
`endif

  task automatic axi_at_drive();
    if ($realtime != axi_drive_time) axi_to_drive();
  endtask

`ifdef LEMVIG_TIMED
  task automatic axi_to_sample();
    real target;
    target = axi_pin_rise_ns + 2.0 * period_ns - 11.3;
    if (axi_pin_rise_ns < 0.0 || target < $realtime + 0.0005) begin
      @(posedge axi_clk_out);
      axi_pin_rise_ns = $realtime;
      target = $realtime + 2.0 * period_ns - 11.3;
    end
    #(target - $realtime);
  endtask
`else
  task automatic axi_to_sample();
    do @(negedge clk); while (axi_clk_out !== 1'b0);
    #(half_ns - 1.0);
  endtask
`endif

`ifdef LEMVIG_TIMED
`define LEMVIG_BUS_FIGURES
`endif
`ifdef LEMVIG_BUS_FIGURES
  // Rises of axi_clk_out from the first plain write or read after the start-up to the sample that
  // first sees BVALID or RVALID.
  bit bus_figures_on = 0;
  int bus_write_cycles = -1;
  int bus_read_cycles = -1;
`endif

  // One write, one read, or both presented in the same cycle. data_lag delays W after AW (negative: AW after W).
  task automatic axi_transfer(input bit do_write, input bit [15:0] write_address, input bit [31:0] write_data,
                              input bit [3:0] write_strobe, input bit do_read, input bit [15:0] read_address,
                              output axi_response_t write_response, output axi_response_t read_response,
                              input int data_lag = 0);
    bit aw_open;
    bit w_open;
    bit ar_open;
    bit b_open;
    bit r_open;
    int aw_wait;
    int w_wait;
    int cycles;
    bit write_taken;
    real write_handshake_ns;
    real read_handshake_ns;
    write_response = '{default: '0};
    write_taken = 0;
    write_handshake_ns = -1.0;
    read_handshake_ns = -1.0;
    read_response = '{default: '0};
    aw_open = do_write;
    w_open = do_write;
    ar_open = do_read;
    b_open = do_write;
    r_open = do_read;
    aw_wait = data_lag < 0 ? -data_lag : 0;
    w_wait = data_lag > 0 ? data_lag : 0;
    axi_aw_accepted = 0;
    axi_w_accepted = 0;
    axi_ar_accepted = 0;
    cycles = 0;
    axi_at_drive();
    master_reset_pulse = 0;
    forever begin
      s_axi_awvalid = aw_open && aw_wait == 0;
      s_axi_awaddr = s_axi_awvalid ? write_address : 16'(axi_random.next());
      s_axi_wvalid = w_open && w_wait == 0;
      s_axi_wdata = s_axi_wvalid ? write_data : axi_random.next();
      s_axi_wstrb = s_axi_wvalid ? write_strobe : 4'(axi_random.next());
      s_axi_arvalid = ar_open;
      s_axi_araddr = ar_open ? read_address : 16'(axi_random.next());
      s_axi_bready = b_open && (!axi_random_ready || axi_random.chance(40));
      s_axi_rready = r_open && (!axi_random_ready || axi_random.chance(40));
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      axi_to_sample();
      if (!axi_rst_n || master_reset_pulse) begin
        write_response.aborted = b_open;
        read_response.aborted = r_open;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_open = 0;
        axi_aw_accepted = 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_open = 0;
        axi_w_accepted = 1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_open = 0;
        axi_ar_accepted = 1;
        read_handshake_ns = $realtime;
      end
      if (do_write && !aw_open && !w_open && !write_taken) begin
        write_taken = 1;
        write_handshake_ns = $realtime;
`ifdef LEMVIG_REVB
        if (write_address == QUALITY_MIN) note_quality_write(core_cycle + 1, write_data[2:0]);
`endif
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_response = '{done: 1, aborted: 0, resp: s_axi_bresp, data: '0, edge_number: axi_edge, cycle: core_cycle,
                           time_ns: $realtime, handshake_ns: write_handshake_ns};
        b_open = 0;
      end
`ifdef LEMVIG_TIMED
      if (s_axi_rvalid && s_axi_rready && $isunknown({s_axi_rresp, s_axi_rdata})) begin
        fail($sformatf("read of %h answered %b with data %h", read_address, s_axi_rresp, s_axi_rdata));
      end
`endif
      if (s_axi_rvalid && s_axi_rready) begin
        read_response = '{done: 1, aborted: 0, resp: s_axi_rresp, data: s_axi_rdata, edge_number: axi_edge,
                          cycle: core_cycle, time_ns: $realtime, handshake_ns: read_handshake_ns};
        r_open = 0;
      end
`ifdef LEMVIG_BUS_FIGURES
      if (bus_figures_on && do_write != do_read && data_lag == 0) begin
        if (do_write && s_axi_bvalid && bus_write_cycles < 0) bus_write_cycles = cycles;
        if (do_read && s_axi_rvalid && bus_read_cycles < 0) bus_read_cycles = cycles;
      end
`endif
      if (!b_open && !r_open) break;
      if (++cycles > 3000) begin
        fail($sformatf("AXI access hangs: write %b at %h, read %b at %h", do_write, write_address, do_read, read_address));
        break;
      end
      axi_to_drive();
    end
    axi_to_drive();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe, output bit [1:0] resp,
                           input int data_lag = 0);
    axi_response_t write_response;
    axi_response_t read_response;
    axi_transfer(1, address, data, strobe, 0, 16'h0, write_response, read_response, data_lag);
    resp = write_response.resp;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] resp);
    axi_response_t write_response;
    axi_response_t read_response;
    axi_transfer(0, 16'h0, 32'h0, 4'h0, 1, address, write_response, read_response);
    data = read_response.data;
    resp = read_response.resp;
  endtask

  task automatic write_expect(input bit [15:0] address, input bit [31:0] data, input bit [1:0] expected_resp,
                              input bit [3:0] strobe = 4'hF, input int data_lag = 0);
    bit [1:0] resp;
    axi_write(address, data, strobe, resp, data_lag);
    if (resp != expected_resp) fail($sformatf("write %h to %h (strobe %b) answered %0d, expected %0d", data, address, strobe,
                                              resp, expected_resp));
  endtask

  task automatic read_expect(input bit [15:0] address, input bit [31:0] expected_data, input bit [1:0] expected_resp = OKAY);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(address, data, resp);
    if (resp != expected_resp || data != expected_data) begin
      fail($sformatf("read of %h gave %h response %0d, expected %h response %0d", address, data, resp, expected_data,
                     expected_resp));
    end
  endtask

  // protocol monitor
  int writes_waiting = 0;
  int reads_waiting = 0;
  int aw_count = 0;
  int w_count = 0;
  bit b_held = 0;
  bit r_held = 0;
  bit [1:0] held_bresp;
  bit [1:0] held_rresp;
  bit [31:0] held_rdata;

  // Core reset as the bus sees it. The interface takes the fall through a synchronizer on the AXI
  // clock, so its readies may still be high at the first three rising edges of axi_clk_out after the
  // fall, and must be low from the fourth on while rst_n is low, at the first sample after its rise,
  // and until the bus opens again. Every access taken in that window ends in SLVERR. The window ends
  // at the first sample from edge 5 on, with rst_n high since the sample before, that shows a ready.
  bit core_reset_window = 0;
  int core_fall_edges = 0;
  int core_rise_samples = 0;
  bit monitor_axi_pulse = 0;
  // by either reset, until a ready is seen again
  bit bus_closed = 0;
  bit write_in_reset[$];
  bit read_in_reset[$];
  bit last_write_in_reset = 0;
  bit last_read_in_reset = 0;
  // figures: falls watched, falls with a ready high at edge 1, 2 and 3, accesses taken in the window
  int core_falls = 0;
  int ready_high_falls[1:3] = '{default: 0};
  bit [1:3] ready_high_this_fall = '0;
  int writes_taken_in_reset = 0;
  int reads_taken_in_reset = 0;

  always @(negedge rst_n) begin
    core_reset_window = 1;
    core_fall_edges = 0;
    core_rise_samples = 0;
    bus_closed = 1;
    core_falls++;
    ready_high_this_fall = '0;
  end

  always @(negedge axi_rst_n) begin
    monitor_axi_pulse = 1;
    bus_closed = 1;
  end

`ifdef LEMVIG_TIMED
  // The fall reaches the synchronizer within the reset pins' 10 ns, and the synchronizer's clock edge
  // may come before the pin's, so edges count only from a core period after that.
  always @(posedge axi_clk_out) begin
    if (core_reset_window && $realtime - core_reset_fall_ns >= 10.0 + period_ns && core_fall_edges < 1000) core_fall_edges++;
  end
`else
  always @(posedge axi_clk_out) if (core_reset_window && core_fall_edges < 1000) core_fall_edges++;
`endif

`ifdef LEMVIG_TIMED
  // As on the muon port, a reset judges the bus outputs only once it has reached the flops (10 ns) and
  // their outputs the pins (the AXI period less the output budget).
  function automatic bit reset_settled(real fall_ns);
    return $realtime - fall_ns >= 10.0 + 2.0 * period_ns - 11.3;
  endfunction
`endif

  initial forever begin
    bit axi_reset_now;
    bit any_ready;
    bit in_window;
    int coming_edge;
    axi_to_sample();
`ifdef LEMVIG_TIMED
    if (scan_running) continue;
    if (outputs_defined && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                                       s_axi_rresp, s_axi_rdata})) begin
      fail($sformatf("X at the bus outputs: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
                     s_axi_rdata));
    end
`endif
    if (rst_n && core_rise_samples < 1000) core_rise_samples++;
    axi_reset_now = !axi_rst_n || monitor_axi_pulse;
    monitor_axi_pulse = 0;
    if (axi_reset_now) begin
      // With both resets low the AXI clock is held and the outputs are not judged.
`ifdef LEMVIG_TIMED
      if ((rst_n || axi_rst_n) && reset_settled(axi_reset_fall_ns) &&
          (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
`else
      if ((rst_n || axi_rst_n) && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
`endif
        fail($sformatf("AXI port active in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      writes_waiting = 0;
      reads_waiting = 0;
      aw_count = 0;
      w_count = 0;
      b_held = 0;
      r_held = 0;
      write_in_reset.delete();
      read_in_reset.delete();
      continue;
    end

    // core reset window
    any_ready = s_axi_awready || s_axi_wready || s_axi_arready;
    in_window = 0;
    if (core_reset_window) begin
      coming_edge = core_fall_edges + 1;
      if (any_ready && rst_n && coming_edge >= 5 && core_rise_samples >= 2) begin
        core_reset_window = 0;
      end else begin
        in_window = 1;
        if (any_ready && coming_edge >= 4) begin
          fail($sformatf("AXI ready at rising edge %0d of axi_clk_out after a core reset fell%s: awready %b wready %b arready %b",
                         coming_edge, rst_n ? $sformatf(", %0d samples after rst_n rose", core_rise_samples) : "",
                         s_axi_awready, s_axi_wready, s_axi_arready));
        end else if (any_ready && !ready_high_this_fall[coming_edge]) begin
          ready_high_this_fall[coming_edge] = 1;
          ready_high_falls[coming_edge]++;
        end
      end
    end
    if (any_ready && !core_reset_window) bus_closed = 0;

    if (axi_expect_closed) begin
      axi_expect_closed = 0;
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI interface open in the first cycle after a reset");
    end
    if (b_held && (!s_axi_bvalid || s_axi_bresp != held_bresp)) fail("BVALID or BRESP changed before BREADY");
    if (r_held && (!s_axi_rvalid || s_axi_rresp != held_rresp || s_axi_rdata != held_rdata)) fail("RVALID, RRESP or RDATA changed before RREADY");
    if (s_axi_bvalid && writes_waiting == 0) fail("BVALID without a write");
    if (s_axi_rvalid && reads_waiting == 0) fail("RVALID without a read");
    if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rdata != '0) fail($sformatf("error response with read data %h", s_axi_rdata));
    if (s_axi_bvalid && s_axi_bresp == 2'd1) fail("BRESP EXOKAY");
    if (s_axi_rvalid && s_axi_rresp == 2'd1) fail("RRESP EXOKAY");
    b_held = s_axi_bvalid && !s_axi_bready;
    r_held = s_axi_rvalid && !s_axi_rready;
    held_bresp = s_axi_bresp;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;
    if (s_axi_bvalid && s_axi_bready) begin
      writes_waiting--;
      last_write_in_reset = write_in_reset.size() > 0 ? write_in_reset.pop_front() : 0;
      if (last_write_in_reset && s_axi_bresp != SLVERR) fail($sformatf("write taken after a core reset fell answered %0d", s_axi_bresp));
    end
    if (s_axi_rvalid && s_axi_rready) begin
      reads_waiting--;
      last_read_in_reset = read_in_reset.size() > 0 ? read_in_reset.pop_front() : 0;
      if (last_read_in_reset && s_axi_rresp != SLVERR) fail($sformatf("read taken after a core reset fell answered %0d with %h",
                                                                      s_axi_rresp, s_axi_rdata));
    end
    if (s_axi_awvalid && s_axi_awready) aw_count++;
    if (s_axi_wvalid && s_axi_wready) w_count++;
    if (s_axi_arvalid && s_axi_arready) begin
      reads_waiting++;
      read_in_reset.push_back(in_window);
      if (in_window) reads_taken_in_reset++;
    end
    while (aw_count > 0 && w_count > 0) begin
      aw_count--;
      w_count--;
      writes_waiting++;
      write_in_reset.push_back(in_window);
      if (in_window) writes_taken_in_reset++;
    end
  end

`ifndef LEMVIG_TIMED
  // Bus outputs change only in the time step of a rising axi_clk_out edge, unless axi_rst_n is low or
  // falls in that step. Each change is judged 1 ps later, so that the edge and the reset fall of its
  // step are seen whatever the order of events within the step.
  real axi_rise_step_ns = -1.0;
  real axi_reset_fall_step_ns = -1.0;
  logic [40:0] bus_outputs_judged = '0;

  always @(posedge axi_clk_out) axi_rise_step_ns = $realtime;
  always @(negedge axi_rst_n) axi_reset_fall_step_ns = $realtime;

  always @(s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata) begin
    real change_ns;
    bit reset_low;
    logic [40:0] outputs;
    logic [40:0] changed;
    string names;
    change_ns = $realtime;
    reset_low = !axi_rst_n;
    #0.001;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    changed = outputs ^ bus_outputs_judged;
    bus_outputs_judged = outputs;
    if (!reset_low && axi_reset_fall_step_ns != change_ns && axi_rise_step_ns != change_ns) begin
      names = "";
      if (changed[40]) names = {names, " awready"};
      if (changed[39]) names = {names, " wready"};
      if (changed[38]) names = {names, " bvalid"};
      if (changed[37:36] != 0) names = {names, " bresp"};
      if (changed[35]) names = {names, " arready"};
      if (changed[34]) names = {names, " rvalid"};
      if (changed[33:32] != 0) names = {names, " rresp"};
      if (changed[31:0] != 0) names = {names, " rdata"};
      fail($sformatf("bus outputs%s changed at %0.3f ns, off a rising axi_clk_out edge (last at %0.3f ns)", names, change_ns,
                     axi_rise_step_ns));
    end
  end
`endif

  //-------------------------------------------------------------------------------------------------
  // Sequences

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_crossings(int count);
    wait_cycles(2 * count);
  endtask

  task automatic start_up();
    rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(16);
    #1;
    rst_n = 1;
    axi_rst_n = 1;
    wait_cycles(12);
    read_expect(IDENTITY, IDENTITY_VALUE);
`ifdef LEMVIG_TIMED
    // Before the divider's hold, the AXI clock is unknown in simulation and leaves unknowns in bus flops
    // that only an access loads, one of them at the end of a chain.
    outputs_defined = 1;
`endif
`ifdef LEMVIG_BUS_FIGURES
    bus_figures_on = 1;
`endif
  endtask

  task automatic set_register(input bit [15:0] address, input bit [31:0] data);
    write_expect(address, data, OKAY);
    if (address == EDGE_WIDTH) begin
      shadow_edge = data[5:0];
      chip.edge_width = int'(data[5:0]);
    end
    for (int s = 0; s < SECTORS; s++) begin
      if (address == tof_address(s)) begin
        shadow_tof[s] = data[15:0];
        chip.sector[s].time_of_flight = data[15:0];
      end
    end
  endtask

`ifdef LEMVIG_REVB
  // The bits above the field and the strobes are random, since the register ignores both.
  task automatic set_quality_min(int value, int data_lag = 0);
    write_expect(QUALITY_MIN, {29'(axi_random.next()), 3'(value)}, OKAY, 4'(axi_random.next()), data_lag);
    shadow_quality = value;
  endtask
`endif

  task automatic load_road(int s, int index, bit [31:0] value);
    write_expect(road_address(s, index), value, OKAY);
    chip.sector[s].road[index] = value;
  endtask

  task automatic load_pt(int s, int index, bit [7:0] value);
    write_expect(pt_address(s, index), {24'(axi_random.next()), value}, OKAY);
    chip.sector[s].pt[index] = value;
  endtask

  // Sectors whose enable changes get empty beats from well before the write to well after it, so that
  // the cycle in which the sector takes the new enable changes no muon.
  task automatic change_enables(bit [3:0] mask, int quiet_mode = 1);
    bit [3:0] changed;
    int previous[SECTORS];
    changed = mask ^ shadow_enable;
    previous = quiet;
    foreach (quiet[s]) if (changed[s]) quiet[s] = quiet_mode;
    if (changed != 0 && frame_aligned) wait_crossings(20);
    write_expect(SECTOR_ENABLE, {28'(axi_random.next()), mask}, OKAY);
    shadow_enable = mask;
    foreach (chip.sector[s]) chip.sector[s].enable = mask[s];
    if (changed != 0 && frame_aligned) wait_crossings(8);
    quiet = previous;
  endtask

  // pT values: random with some rejected patterns, or one value for every word
  task automatic load_planned_tables(bit [3:0] sectors, int policy, bit [7:0] constant = 8'h6A);
    for (int s = 0; s < SECTORS; s++) begin
      int addresses[$];
      if (!sectors[s]) continue;
      for (int strip = 0; strip < ROAD_WORDS; strip++) if (traffic.road_planned[s][strip]) load_road(s, strip, traffic.road[s][strip]);
      traffic.time_of_flight[s] = shadow_tof[s];
      traffic.plan_pt(s, addresses);
      foreach (addresses[i]) begin
        bit [7:0] value;
        value = {3'(axi_random.range(1, 7)), 5'(axi_random.range(0, 31))};
        if (policy == 0 && axi_random.chance(10)) value[7:5] = 0;
        if (policy == 1) value = constant;
        load_pt(s, addresses[i], value);
      end
    end
  endtask

  longint mbist_cycles = -1;

  // MBIST over AXI. The figure counts core cycles from the start write's response to the response of the
  // first STATUS read that shows done, so it is high by at most one STATUS poll.
  task automatic run_mbist();
    axi_response_t write_response;
    axi_response_t read_response;
    longint start;
    bit [31:0] status;
    bit [1:0] resp;
    axi_transfer(1, MBIST_CONTROL, 32'h1, 4'hF, 0, 16'h0, write_response, read_response);
    if (write_response.resp != OKAY) fail($sformatf("MBIST start answered %0d", write_response.resp));
    start = write_response.cycle;
    axi_read(STATUS, status, resp);
    if (resp != OKAY || status[5:4] != 2'b01) fail($sformatf("STATUS %h right after the MBIST start, expected busy and not done", status));
    forever begin
      axi_transfer(0, 16'h0, 32'h0, 4'h0, 1, STATUS, write_response, read_response);
      status = read_response.data;
      if (read_response.resp != OKAY) fail($sformatf("STATUS read during MBIST answered %0d", read_response.resp));
      if (status[5]) break;
      if (!status[4]) fail($sformatf("STATUS %h during MBIST: neither busy nor done", status));
      if (read_response.cycle - start > 30000) begin
        fail("MBIST does not end within 30000 cycles");
        break;
      end
    end
    if (status[4]) fail($sformatf("STATUS %h: MBIST busy and done", status));
    if (mbist_cycles < 0) mbist_cycles = read_response.cycle - start;
    read_expect(MBIST_RESULT, 32'h0);
    foreach (chip.sector[s]) chip.sector[s].clear_tables();
  endtask

  task automatic wait_idle(bit [3:0] mask, int limit = 400);
    bit [31:0] status;
    bit [1:0] resp;
    longint start;
    start = core_cycle;
    forever begin
      axi_read(STATUS, status, resp);
      if ((status[3:0] & mask) == mask) break;
      if (core_cycle - start > limit) begin
        fail($sformatf("sectors %b not idle after %0d cycles, STATUS %h", mask, limit, status));
        break;
      end
    end
  endtask

  task automatic wait_stream();
    while (traffic.stream.size() > 0) @(negedge clk);
  endtask

  task automatic drain();
    wait_stream();
    wait_crossings(40);
  endtask

  task automatic configure_traffic(int edge_width);
    for (int s = 0; s < SECTORS; s++) set_register(tof_address(s), {16'(axi_random.next()), 16'(axi_random.next())});
    set_register(EDGE_WIDTH, {26'(axi_random.next()), 6'(edge_width)});
  endtask

  function automatic void clear_shadows();
    shadow_enable = '0;
    shadow_edge = '0;
    shadow_tof = '{default: '0};
`ifdef LEMVIG_REVB
    shadow_quality = 0;
`endif
  endfunction

  function automatic void require(int count, string what);
    if (count == 0) fail($sformatf("the stimulus gave no %s", what));
  endfunction

  task automatic print_latency();
    if (latency < 0) fail("no crossing came out");
    else $display("FIGURE latency_cycles %0d", latency);
  endtask

  //-------------------------------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    real seeds_per_crossing;
    int missing;
    traffic.plan_workload_roads();
    void'(traffic.add_crossings(800));
    traffic.fill_workload(0, 800);
    configure_traffic(6);
    load_planned_tables(4'hF, 0);
    change_enables(4'hF);
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    traffic_on = 1;
    drain();
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    // A seed counts as resolved when its crossing matched the model, provided that each sector's four seed
    // slots have been seen to give muons. Crossings without seeds do not count.
    missing = 0;
    foreach (evidence[s, j]) if (evidence[s][j] == 0) missing++;
    if (missing > 0) fail($sformatf("%0d sector seed slots never gave a muon", missing));
    if (sector_crossings < 4 * 800) fail($sformatf("only %0d crossings matched", checked_crossings));
    seeds_per_crossing = sector_crossings == 0 ? 0.0 : real'(resolved_seeds) * (16 - missing) / 16.0 / real'(sector_crossings);
    $display("FIGURE seeds_per_crossing %0.2f", seeds_per_crossing);
    print_latency();
  endtask

  task automatic random_stream();
    int edge_width;
    traffic.plan_random_roads(28);
    void'(traffic.add_crossings(500));
    traffic.fill_random(0, 500, 70, 70, 95, 92);
    edge_width = drive_random.range(0, 63);
    configure_traffic(edge_width);
    load_planned_tables(4'hF, 0);
    change_enables(4'hF);
    axi_random_ready = 1;
    traffic_on = 1;
    while (traffic.stream.size() > 0) begin
      read_expect(SECTOR_ENABLE, 32'hF);
      read_expect(EDGE_WIDTH, 32'(shadow_edge));
      read_expect(REALIGN_COUNT, 32'(realign_expected));
      read_expect(STATUS, 32'h0000_0020);
    end
    drain();
  endtask

  // +second_seed=N runs a second stream after the first, from its own seed, once the sectors are disabled
  // and idle.
  task automatic test_random();
    int second_seed;
    random_stream();
    if ($value$plusargs("second_seed=%d", second_seed)) begin
      traffic_on = 0;
      axi_random_ready = 0;
      change_enables(4'h0);
      wait_idle(4'hF);
      $display("random: second stream from seed %0d", second_seed);
      traffic = new(64'(second_seed) * 64'h1_0001 + 64'(test_name.len()));
      drive_random = new(64'(second_seed) + 64'h77);
      axi_random = new(64'(second_seed) + 64'h99);
      random_stream();
    end
    print_latency();
  endtask

  // pT words that the directed tracks read, sector s at 1024*s
  bit accepted_pt[int];

  // directed crossings of the edges test, each followed by empty crossings
  task automatic build_edges();
    int n;
    int hit_stations[3] = '{0, 2, 3};
    traffic.set_road(0, 0, make_road(1, -5, 15, -32, 15, 0, 0));
    traffic.set_road(0, 511, make_road(1, -3, 15, 31, 15, -15, 15));
    traffic.set_road(0, 100, make_road(1, -32, 15, 31, 0, -32, 0));
    traffic.set_road(0, 101, make_road(0, -2, 4, -2, 4, -2, 4));
    traffic.set_road(0, 200, make_road(1, -32, 0, 31, 0, 31, 0));
    traffic.set_road(0, 300, make_road(1, 31, 0, -32, 0, 31, 0));
    traffic.set_road(1, 0, make_road(1, 0, 0, 0, 15, -32, 15) | 32'h8000_0000);
    traffic.set_road(1, 1, make_road(1, 31, 15, -1, 2, -1, 2));
    traffic.set_road(1, 511, make_road(1, -15, 15, -16, 15, -1, 0));
    traffic.set_road(1, 63, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(2, 449, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(2, 448, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(2, 510, make_road(1, 1, 0, -32, 15, 31, 15) | 32'h8000_0000);
    traffic.set_road(3, 62, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(3, 0, make_road(1, -32, 15, 0, 0, 0, 15));
    traffic.set_road(3, 509, make_road(1, 0, 2, 0, 2, 2, 0));
    for (int j = 0; j < 4; j++) traffic.set_road(0, 400 + 4 * j, make_road(1, -1, 2, -1, 2, -1, 2));

    // clipped windows at both ends, clusters on strips 0 and 511
    n = traffic.add_crossings(6);
    traffic.put(n + 1, 0, 1, 0, make_cluster(0, 3, 4));
    traffic.put(n + 1, 0, 0, 1, make_cluster(0, 7, 15));
    traffic.put(n + 1, 0, 0, 2, make_cluster(10, 1, 0));
    traffic.put(n + 2, 0, 0, 3, make_cluster(2, 2, 9));
    traffic.put(n + 1, 0, 2, 0, make_cluster(0, 1, 1));
    traffic.put(n + 1, 0, 1, 3, make_cluster(511, 7, 15));
    traffic.put(n + 1, 0, 0, 0, make_cluster(511, 2, 3));
    traffic.put(n + 0, 0, 0, 3, make_cluster(509, 5, 0));
    traffic.put(n + 1, 0, 3, 1, make_cluster(496, 4, 7));
    traffic.put(n + 2, 0, 3, 2, make_cluster(511, 4, 7));
    traffic.put(n + 2, 0, 2, 2, make_cluster(511, 6, 2));
    // offset -32 with width 15, offset 31 with width 0, a disabled road with hits
    traffic.put(n + 3, 0, 1, 1, make_cluster(100, 1, 0));
    traffic.put(n + 3, 0, 0, 0, make_cluster(68, 7, 15));
    traffic.put(n + 3, 0, 2, 1, make_cluster(131, 1, 15));
    traffic.put(n + 3, 0, 3, 0, make_cluster(68, 2, 0));
    traffic.put(n + 3, 0, 1, 2, make_cluster(101, 4, 4));
    traffic.put(n + 3, 0, 0, 3, make_cluster(100, 4, 4));
    // Bends saturated both ways, pattern 3 with dx -32 and 31 (sum 3054, bend 95) and the mirror
    // (sum -3057, bend -96). Seed 100's track above comes to a bend of only 9.
    traffic.put(n + 3, 0, 1, 3, make_cluster(200, 2, 6));
    traffic.put(n + 3, 0, 0, 1, make_cluster(168, 3, 5));
    traffic.put(n + 3, 0, 2, 2, make_cluster(231, 2, 7));
    traffic.put(n + 3, 0, 1, 0, make_cluster(300, 2, 6));
    traffic.put(n + 3, 0, 0, 2, make_cluster(331, 3, 5));
    traffic.put(n + 3, 0, 2, 3, make_cluster(268, 2, 7));
    traffic.put(n + 3, 1, 1, 0, make_cluster(0, 2, 0));
    traffic.put(n + 3, 1, 0, 0, make_cluster(0, 2, 0));
    traffic.put(n + 3, 1, 2, 0, make_cluster(15, 7, 15));
    traffic.put(n + 4, 1, 3, 3, make_cluster(0, 7, 15));
    traffic.put(n + 3, 1, 1, 1, make_cluster(1, 3, 15));
    traffic.put(n + 2, 1, 0, 1, make_cluster(47, 7, 0));
    traffic.put(n + 4, 1, 2, 1, make_cluster(0, 1, 0));
    traffic.put(n + 3, 1, 1, 3, make_cluster(511, 1, 8));
    traffic.put(n + 3, 1, 0, 2, make_cluster(496, 7, 3));
    traffic.put(n + 3, 1, 2, 2, make_cluster(495, 1, 3));
    traffic.put(n + 3, 1, 3, 2, make_cluster(510, 7, 3));

    // edge duplicates: 448 and 449 against 62 and 63, 510 against 0, 509 against nothing
    n = traffic.add_crossings(5);
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      int m;
      m = n + 2 * repeat_index;
      traffic.put(m, 2, 1, 0, make_cluster(449, 2, 5));
      traffic.put(m, 2, 1, 1, make_cluster(448, 2, 5));
      traffic.put(m, 2, 0, 0, make_cluster(449, 2, 5));
      traffic.put(m, 2, 0, 1, make_cluster(447, 2, 5));
      traffic.put(m, 1, 1, 2, make_cluster(63, 2, 5));
      traffic.put(m, 1, 0, 2, make_cluster(63, 2, 5));
      traffic.put(m, 3, 1, 0, make_cluster(62, 2, 5));
      traffic.put(m, 3, 0, 0, make_cluster(62, 2, 5));
      traffic.put(m, 2, 1, 3, make_cluster(510, 2, 5));
      traffic.put(m, 2, 2, 3, make_cluster(495, 2, 5));
      traffic.put(m, 3, 1, 1, make_cluster(0, 2, 5));
      traffic.put(m, 3, 3, 1, make_cluster(0, 2, 5));
      traffic.put(m, 3, 1, 3, make_cluster(509, 2, 5));
      traffic.put(m, 3, 0, 3, make_cluster(509, 2, 5));
      traffic.put(m, 0, 1, 0, make_cluster(511, 2, 5));
      traffic.put(m, 0, 0, 0, make_cluster(510, 2, 5));
      traffic.put(m, 1, 1, 0, make_cluster(0, 2, 5));
      traffic.put(m, 1, 0, 0, make_cluster(0, 2, 5));
    end

    // Crossing times at the ends of their range, in every seed slot of sector 0. A seed of size 1 and
    // time 15 with hits of size 7 and time 15 in crossing N+1 gives S = 666 and W = 22, so +31 when
    // every time of flight is 0. The mirror, time 0 in crossing N-1, gives -31 when every time of
    // flight is 15. No track goes further, because every point time lies within -31 to 31 and R(W) * W
    // is at most 1036, so the fit never reaches the saturation at -32 or above 31. All hits sit on the
    // seed strip, which gives a bend of 0.
    n = traffic.add_crossings(8);
    for (int j = 0; j < 4; j++) begin
      traffic.put(n + 1, 0, 1, j, make_cluster(400 + 4 * j, 1, 15));
      traffic.put(n + 5, 0, 1, j, make_cluster(400 + 4 * j, 1, 0));
      foreach (hit_stations[i]) begin
        traffic.put(n + 2, 0, hit_stations[i], j, make_cluster(400 + 4 * j, 7, 15));
        traffic.put(n + 4, 0, hit_stations[i], j, make_cluster(400 + 4 * j, 7, 0));
      end
    end
    accepted_pt[128 * 7] = 1;
  endtask

  // Two clusters on opposite sides of the road centre in one station, exactly as near (kinds 0 and 1)
  // or one strip apart (kind 3). In kind 2 the road is 16 strips wide and the low cluster sits on its
  // low end, 15 half strips from the centre. The low cluster takes every window index, and its partner
  // an index below or above it. Each case has three crossings of its own, with one seed in the middle
  // one, and every sector runs through all cases on both lanes, so no more than four tracks meet at
  // the sorter.
  task automatic build_ties();
    int available[$];
    int n;
    for (int strip = 64; strip < 449; strip++) if (!(strip inside {100, 101, 200, 300})) available.push_back(strip);
    n = traffic.add_crossings(3 * 288);
    for (int group = 0; group < 288; group++) begin
      for (int s = 0; s < SECTORS; s++) begin
        int c;
        int rest;
        int h;
        int w;
        int kind;
        int j;
        int seed_strip;
        int width;
        int low;
        int low_distance;
        int high_distance;
        int low_strip;
        int high_strip;
        int partner;
        int station_index;
        int pattern;
        int strips[2];
        c = (group + 37 * s) % 288;
        rest = c / 2;
        h = rest % 3;
        w = rest / 3 % 12;
        kind = rest / 36;
        j = c % 2 + 2 * (rest / 2 % 2);
        seed_strip = available[c];
        station_index = h == 0 ? 0 : h + 1;
        pattern = 1 << h;

        width = 8 + rest % 8;
        low_distance = width % 2 + 2 * (1 + rest % 2);
        high_distance = low_distance;
        case (kind)
          0: begin
            if (w <= 10) partner = w + 1 + rest % (11 - w);
            else begin
              partner = rest % 11;
              high_distance = low_distance + 2;
            end
          end
          1: begin
            if (w >= 1) partner = rest % w;
            else begin
              partner = 1 + rest % 11;
              low_distance = high_distance + 2;
            end
          end
          2: begin
            width = 15;
            low_distance = 15;
            high_distance = w >= 1 ? 15 : 3;
            partner = w >= 1 ? rest % w : 1 + rest % 11;
          end
          default: begin
            partner = (w + 1 + rest % 11) % 12;
            if (rest % 2 == 0) high_distance = low_distance + 2;
            else low_distance = high_distance + 2;
          end
        endcase
        low = seed_strip - width / 2;
        low_strip = low + (width - low_distance) / 2;
        high_strip = low + (width + high_distance) / 2;

        case (h)
          0: traffic.set_road(s, seed_strip, make_road(1, -(width / 2), width, 0, 0, 0, 0));
          1: traffic.set_road(s, seed_strip, make_road(1, 0, 0, -(width / 2), width, 0, 0));
          default: traffic.set_road(s, seed_strip, make_road(1, 0, 0, 0, 0, -(width / 2), width));
        endcase
        traffic.put(n + 3 * group + 1, s, 1, j, traffic.random_cluster(seed_strip));
        traffic.put(n + 3 * group + w / 4, s, station_index, w % 4, traffic.random_cluster(low_strip));
        traffic.put(n + 3 * group + partner / 4, s, station_index, partner % 4, traffic.random_cluster(high_strip));

        strips = '{low_strip, high_strip};
        foreach (strips[i]) begin
          int bend;
          bend = saturate((bend_coefficient(pattern, h) * (strips[i] - seed_strip) + 16) >>> 5, -64, 63);
          accepted_pt[1024 * s + 128 * pattern + (bend & 127)] = 1;
        end
      end
    end
  endtask

  // A rejected pT word would hide which cluster was taken, so each of them gets a quality.
  task automatic accept_pt();
    foreach (accepted_pt[key]) begin
      int s;
      int address;
      s = key / 1024;
      address = key % 1024;
      if (chip.sector[s].pt[address][7:5] == 0) load_pt(s, address, {3'(axi_random.range(1, 7)), 5'(axi_random.next())});
    end
  endtask

  task automatic test_edges();
    int n;
    traffic.plan_random_roads(12);
    build_edges();
    n = traffic.add_crossings(160);
    traffic.fill_random(n, 160, 60, 80, 100, 100);
    traffic.stream = {traffic.stream, traffic.stream};
    build_ties();
    configure_traffic(63);
    load_planned_tables(4'hF, 0);
    accept_pt();
    change_enables(4'hF);
    traffic_on = 1;
    wait_stream();
    traffic_on = 0;
    wait_crossings(24);
    set_register(EDGE_WIDTH, 32'd1);
    set_register(tof_address(0), {16'(axi_random.next()), 16'h0000});
    build_edges();
    traffic_on = 1;
    wait_stream();
    traffic_on = 0;
    wait_crossings(24);
    set_register(EDGE_WIDTH, 32'd0);
    set_register(tof_address(0), {16'(axi_random.next()), 16'hFFFF});
    build_edges();
    traffic_on = 1;
    drain();
    require(count_clipped, "tracks with a clipped window");
    require(count_saturated, "saturated bends");
    require(count_edge_duplicate, "edge duplicates");
    require(count_opposite_tie, "hits tied with a cluster on the other side of the road centre");
    require(count_near_tie, "hits one strip nearer than a cluster on the other side");
    foreach (time_limit_seen[sign, lane]) begin
      require(int'(time_limit_seen[sign][lane]), $sformatf("crossing time %0d in sector 0 on lane %0d", sign == 0 ? 31 : -31, lane));
    end
    print_latency();
  endtask

  // equal ranks everywhere: every pT word holds pT 10, quality 3
  task automatic build_cancel();
    int n;
    // split station-2 cluster at 100 and 102, both roads on the same strips
    traffic.set_road(0, 100, make_road(1, -5, 10, -3, 8, -1, 8));
    traffic.set_road(0, 102, make_road(1, -7, 10, -5, 8, -3, 8));
    n = traffic.add_crossings(4);
    traffic.put(n + 1, 0, 1, 0, make_cluster(100, 2, 8));
    traffic.put(n + 1, 0, 1, 1, make_cluster(102, 2, 8));
    traffic.put(n + 1, 0, 0, 0, make_cluster(99, 3, 8));
    traffic.put(n + 1, 0, 2, 1, make_cluster(101, 3, 8));
    traffic.put(n + 1, 0, 3, 3, make_cluster(103, 3, 8));
    // the same split over the two beats, seeds 1 and 2
    traffic.put(n + 3, 0, 1, 1, make_cluster(100, 2, 8));
    traffic.put(n + 3, 0, 1, 2, make_cluster(102, 2, 8));
    traffic.put(n + 3, 0, 0, 2, make_cluster(99, 3, 8));
    traffic.put(n + 3, 0, 2, 0, make_cluster(101, 3, 8));
    traffic.put(n + 3, 0, 3, 2, make_cluster(103, 3, 8));

    // hit split across crossings N and N+1: both seeds find the same three clusters
    traffic.set_road(1, 200, make_road(1, -4, 8, -4, 8, -4, 8));
    traffic.set_road(1, 201, make_road(1, -4, 8, -4, 8, -4, 8));
    n = traffic.add_crossings(4);
    traffic.put(n + 1, 1, 1, 0, make_cluster(200, 2, 14));
    traffic.put(n + 2, 1, 1, 0, make_cluster(201, 2, 1));
    traffic.put(n + 1, 1, 0, 1, make_cluster(199, 2, 14));
    traffic.put(n + 2, 1, 2, 2, make_cluster(201, 2, 1));
    traffic.put(n + 2, 1, 3, 0, make_cluster(203, 2, 1));

    // crossings N and N+2 share a station-1 cluster of N+1; the second is cancelled
    traffic.set_road(2, 300, make_road(1, -4, 8, -2, 8, -2, 8));
    n = traffic.add_crossings(5);
    traffic.put(n + 1, 2, 1, 1, make_cluster(300, 3, 8));
    traffic.put(n + 2, 2, 0, 2, make_cluster(298, 3, 8));
    traffic.put(n + 1, 2, 2, 0, make_cluster(302, 3, 8));
    traffic.put(n + 3, 2, 1, 1, make_cluster(300, 3, 8));
    traffic.put(n + 3, 2, 2, 3, make_cluster(305, 3, 8));
    // the same in sector 3, where the track of N is only third and so was not sent: N+2 keeps its track
    traffic.set_road(3, 300, make_road(1, -4, 8, -2, 8, -2, 8));
    traffic.set_road(3, 50, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(3, 60, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.put(n + 1, 3, 1, 0, make_cluster(50, 3, 8));
    traffic.put(n + 1, 3, 0, 0, make_cluster(50, 3, 8));
    traffic.put(n + 1, 3, 1, 1, make_cluster(60, 3, 8));
    traffic.put(n + 1, 3, 0, 1, make_cluster(60, 3, 8));
    traffic.put(n + 1, 3, 1, 2, make_cluster(300, 3, 8));
    traffic.put(n + 2, 3, 0, 2, make_cluster(298, 3, 8));
    traffic.put(n + 1, 3, 2, 0, make_cluster(302, 3, 8));
    traffic.put(n + 3, 3, 1, 1, make_cluster(300, 3, 8));
    traffic.put(n + 3, 3, 2, 3, make_cluster(305, 3, 8));

    // cross-sector duplicates at E = 8, and five equal tracks for four muons
    traffic.set_road(0, 508, make_road(1, -2, 4, -2, 4, -2, 3));
    traffic.set_road(1, 3, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(1, 509, make_road(1, -2, 4, -2, 4, -2, 2));
    traffic.set_road(2, 2, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(2, 150, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(3, 151, make_road(1, -2, 4, -2, 4, -2, 4));
    n = traffic.add_crossings(7);
    for (int variant = 0; variant < 3; variant++) begin
      int m;
      m = n + 2 * variant + 1;
      traffic.put(m, 0, 1, variant == 1 ? 1 : 0, make_cluster(508, 2, 8));
      traffic.put(m, 0, 0, 0, make_cluster(508, 2, 8));
      traffic.put(m, 1, 1, 0, make_cluster(3, 2, 8));
      traffic.put(m, 1, 0, 0, make_cluster(3, 2, 8));
      traffic.put(m, 1, 1, variant == 2 ? 0 : 1, make_cluster(509, 2, 8));
      traffic.put(m, 1, 0, 1, make_cluster(509, 2, 8));
      traffic.put(m, 2, 1, 1, make_cluster(2, 2, 8));
      traffic.put(m, 2, 0, 1, make_cluster(2, 2, 8));
      traffic.put(m, 2, 1, 0, make_cluster(150, 2, 8));
      traffic.put(m, 2, 0, 0, make_cluster(150, 2, 8));
      traffic.put(m, 3, 1, 0, make_cluster(151, 2, 8));
      traffic.put(m, 3, 0, 0, make_cluster(151, 2, 8));
    end
  endtask

  task automatic test_cancel();
    int n;
    traffic.plan_random_roads(10);
    build_cancel();
    n = traffic.add_crossings(200);
    traffic.fill_random(n, 200, 80, 90, 100, 100);
    traffic.stream = {traffic.stream, traffic.stream};
    configure_traffic(8);
    load_planned_tables(4'hF, 1);
    change_enables(4'hF);
    traffic_on = 1;
    drain();
    require(count_cancel_equal, "cancellations between equal tracks");
    require(count_cancel_history, "cancellations by a sent candidate");
    require(count_cancel_older, "cancellations by a sent candidate of crossing N-2");
    require(count_edge_equal, "edge duplicates equal but for the sector");
    require(count_cut_equal, "equal tracks at fourth and fifth place");
    print_latency();
  endtask

  task automatic test_mbist();
    bit [31:0] status;
    bit [1:0] resp;
    // words left before a second run must read zero after it
    load_road(0, 0, 32'hFFFF_FFFF);
    load_road(3, 511, 32'hA5A5_5A5A);
    load_pt(1, 1023, 8'hFF);
    load_pt(2, 512, 8'h81);
    read_expect(road_address(0, 0), 32'hFFFF_FFFF);
    read_expect(pt_address(1, 1023), 32'h0000_00FF);
    read_expect(STATUS, 32'h0000_002F);
    run_mbist();
    read_expect(road_address(0, 0), 32'h0);
    read_expect(road_address(3, 511), 32'h0);
    read_expect(pt_address(1, 1023), 32'h0);
    read_expect(pt_address(2, 512), 32'h0);
    read_expect(STATUS, 32'h0000_002F);
    write_expect(MBIST_CONTROL, 32'h0, OKAY);
    read_expect(STATUS, 32'h0000_002F);
    read_expect(MBIST_CONTROL, 32'h0);
    $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (mbist_cycles > 25000) fail($sformatf("MBIST took %0d cycles", mbist_cycles));
  endtask

  task automatic test_ownership();
    axi_response_t write_response;
    axi_response_t read_response;
    bit [1:0] resp;
    int refused;
    traffic.plan_null_roads(0);
    traffic.plan_null_roads(1);
    load_planned_tables(4'b0011, 0);
    change_enables(4'b0011);
    quiet[0] = 2;
    quiet[1] = 2;
    idle_first = 1;
    traffic_on = 1;
    wait_crossings(30);

    // table access while the sector is enabled
    write_expect(road_address(1, 7), 32'h1234_5678, SLVERR);
    read_expect(road_address(1, 7), 32'h0, SLVERR);
    write_expect(pt_address(1, 9), 32'h0000_00C3, SLVERR);
    read_expect(pt_address(1, 9), 32'h0, SLVERR);
    read_expect(STATUS, 32'h0000_002C);

    // disable, then a load right away: refused until the last lookup has returned
    write_expect(SECTOR_ENABLE, 32'h2, OKAY);
    shadow_enable = 4'b0010;
    chip.sector[0].enable = 0;
    write_expect(road_address(0, 5), 32'h0000_CAFE, SLVERR);
    refused = 1;
    forever begin
      axi_write(road_address(0, 6), 32'h0000_BEEF, 4'hF, resp);
      if (resp == OKAY) break;
      if (resp != SLVERR) fail($sformatf("load after disable answered %0d", resp));
      if (++refused > 60) begin
        fail("load after disable never accepted");
        break;
      end
    end
    $display("load after disable refused %0d times", refused);
    chip.sector[0].road[6] = 32'h0000_BEEF;
    read_expect(STATUS, 32'h0000_002D);
    read_expect(road_address(0, 5), 32'h0);
    read_expect(road_address(0, 6), 32'h0000_BEEF);

    // MBIST start with a sector enabled, then with a sector not yet idle
    write_expect(MBIST_CONTROL, 32'h1, SLVERR);
    read_expect(STATUS, 32'h0000_002D);
    write_expect(SECTOR_ENABLE, 32'h0, OKAY);
    shadow_enable = 4'b0000;
    chip.sector[1].enable = 0;
    write_expect(MBIST_CONTROL, 32'h1, SLVERR);
    read_expect(MBIST_RESULT, 32'h0);
    wait_idle(4'hF);
    read_expect(STATUS, 32'h0000_002F);
    // the refused accesses changed nothing
    read_expect(road_address(1, 7), 32'h0);
    read_expect(pt_address(1, 9), 32'h0);

    // during MBIST: loads, reads, enables and a second start are refused, a zero enable is not
    write_expect(MBIST_CONTROL, 32'h1, OKAY);
    write_expect(road_address(2, 3), 32'h5555_5555, SLVERR);
    read_expect(pt_address(2, 3), 32'h0, SLVERR);
    read_expect(road_address(0, 6), 32'h0, SLVERR);
    write_expect(SECTOR_ENABLE, 32'h4, SLVERR);
    read_expect(SECTOR_ENABLE, 32'h0);
    write_expect(SECTOR_ENABLE, 32'h0, OKAY);
    write_expect(MBIST_CONTROL, 32'h1, SLVERR);
    read_expect(STATUS, 32'h0000_001F);
    wait_mbist_done();
    foreach (chip.sector[s]) chip.sector[s].clear_tables();

    // a table read and an MBIST start in the same cycle: the start goes first
    axi_transfer(1, MBIST_CONTROL, 32'h1, 4'hF, 1, road_address(2, 3), write_response, read_response);
    if (write_response.resp != OKAY || read_response.resp != SLVERR || read_response.data != 0 ||
        write_response.edge_number >= read_response.edge_number) begin
      fail($sformatf("MBIST start %0d at edge %0d with table read %0d (%h) at edge %0d", write_response.resp,
                     write_response.edge_number, read_response.resp, read_response.data, read_response.edge_number));
    end
    wait_mbist_done();

    // a table read and an enable write in the same cycle: the enable goes first
    axi_transfer(1, SECTOR_ENABLE, 32'h8, 4'hF, 1, road_address(3, 4), write_response, read_response);
    if (write_response.resp != OKAY || read_response.resp != SLVERR || read_response.data != 0 ||
        write_response.edge_number >= read_response.edge_number) begin
      fail($sformatf("enable write %0d at edge %0d with table read %0d (%h) at edge %0d", write_response.resp,
                     write_response.edge_number, read_response.resp, read_response.data, read_response.edge_number));
    end
    shadow_enable = 4'b1000;
    chip.sector[3].enable = 1;
    read_expect(STATUS, 32'h0000_0027);
    change_enables(4'b0000);
    wait_idle(4'hF);
    read_expect(road_address(3, 4), 32'h0);
    read_expect(road_address(0, 6), 32'h0);
    drain();
    print_latency();
  endtask

  task automatic wait_mbist_done();
    bit [31:0] status;
    bit [1:0] resp;
    longint start;
    start = core_cycle;
    forever begin
      axi_read(STATUS, status, resp);
      if (status[5]) break;
      if (core_cycle - start > 30000) begin
        fail("MBIST does not end");
        break;
      end
    end
    read_expect(MBIST_RESULT, 32'h0);
  endtask

  axi_response_t background_write;
  axi_response_t background_read;

  // Starts a read or a write of road word index of sector 3 and returns at its handshake edge.
  task automatic start_table_access(bit write, int index, bit [31:0] data);
    background_done = 0;
    fork
      begin
        axi_transfer(write, road_address(3, index), data, 4'hF, !write, road_address(3, index), background_write,
                     background_read);
        background_done = 1;
      end
    join_none
    do @(posedge clk); while (!(write ? axi_aw_accepted && axi_w_accepted : axi_ar_accepted));
  endtask

  task automatic pulse_core_reset(int cycles);
    rst_n = 0;
    if (cycles == 0) #(half_ns / 3.0);
    else begin
      repeat (cycles) @(negedge clk);
      #1;
    end
    rst_n = 1;
  endtask

  // Core reset pulses at every cycle of a table access, from the cycle before its handshake edge H to
  // past its response. The reset falls 1 ns after the middle of cycle H+offset and lasts pulse cycles,
  // or a fraction of one cycle for pulse 0. The response edge lies reference cycles after H when
  // undisturbed, and the core answers on a rising edge of the AXI clock TABLE_ANSWER_LEAD cycles before
  // it: two in a simulation without delays, where the bus interface takes the answer on that edge, and
  // three with delays, where it takes it on the next edge of the AXI clock (Lemvig-TF specification,
  // section "When a write takes effect") and this task's sample of the response, later in the cycle,
  // counts one cycle fewer. So the answer is more than two cycles after the fall when
  // reference >= offset + TABLE_ANSWER_LEAD + 3, and on the first rising edge after the fall or before it
  // when reference <= offset + TABLE_ANSWER_LEAD + 1.
  // At offset -1 the bus takes the access after the fall, which then ends in SLVERR and is not carried
  // out. The words whose addresses a partly cleared address of word 12 would give (0, 4 and 8) hold
  // known values, so a cut write is seen to change no word but its own.
`ifdef LEMVIG_TIMED
  localparam int TABLE_ANSWER_LEAD = 3;
`else
  localparam int TABLE_ANSWER_LEAD = 2;
`endif

  task automatic sweep_table_resets();
    int reference[2];
    int counts[2][2];
    int pulses[3];
    int follow_ups_in_reset;
    int other_words[3];
    string access_name[2];
    pulses = '{0, 1, 3};
    other_words = '{0, 4, 8};
    access_name = '{"read", "write"};
    follow_ups_in_reset = 0;
    foreach (counts[write, outcome]) counts[write][outcome] = 0;
    foreach (other_words[i]) load_road(3, other_words[i], 32'h0DD0_0000 + 32'(other_words[i]));
    for (int write = 0; write < 2; write++) begin
      real handshake_ns;
      axi_response_t response;
      start_table_access(write, 11 + write, 32'h600D_0000 + 32'(write));
      handshake_ns = $realtime;
      while (!background_done) @(negedge clk);
      response = write ? background_write : background_read;
      reference[write] = int'((response.time_ns + 1.0 - handshake_ns) / period_ns);
      if (response.resp != OKAY || (!write && response.data != chip.sector[3].road[11])) begin
        fail($sformatf("undisturbed table %s answered %0d with %h", access_name[write], response.resp, response.data));
      end
      if (write) chip.sector[3].road[12] = 32'h600D_0001;
      $display("table %s: response %0d cycles after the handshake edge", access_name[write], reference[write]);
    end

    foreach (pulses[p]) begin
      for (int write = 0; write < 2; write++) begin
        string outcomes;
        outcomes = "";
        for (int offset = -1; offset <= reference[write] + 1; offset++) begin
          axi_response_t response;
          bit [31:0] old_word;
          bit [31:0] new_word;
          bit [31:0] word;
          bit [1:0] resp;
          int index;
          string where;
          index = 11 + write;
          old_word = chip.sector[3].road[index];
          new_word = write ? axi_random.next() : old_word;
          where = $sformatf("table %s with a core reset of %0d cycles (0: shorter than one) at offset %0d",
                            access_name[write], pulses[p], offset);
          if (offset < 0) begin
            // falls in the cycle before the handshake edge, so the access is taken only after the reset
            axi_to_drive();
            fork
              begin
                @(negedge clk);
                #1;
                pulse_core_reset(pulses[p]);
              end
            join_none
            start_table_access(write, index, new_word);
          end else begin
            start_table_access(write, index, new_word);
            repeat (offset) @(posedge clk);
            @(negedge clk);
            #1;
            pulse_core_reset(pulses[p]);
          end
          while (!background_done) @(negedge clk);
          clear_shadows();
          response = write ? background_write : background_read;
          if (!response.done) fail($sformatf("%s: no response", where));
          else if (offset < 0) begin
            if (response.resp != SLVERR || response.data != 32'h0) begin
              fail($sformatf("%s, taken after it: response %0d with %h, expected SLVERR", where, response.resp, response.data));
            end
          end else if (response.resp == OKAY) begin
            counts[write][0]++;
            if (reference[write] >= offset + TABLE_ANSWER_LEAD + 3) begin
              fail($sformatf("%s: normal response to a cut access", where));
            end
            if (!write && response.data != old_word) fail($sformatf("%s: read %h, not %h", where, response.data, old_word));
          end else if (response.resp == SLVERR) begin
            counts[write][1]++;
            if (reference[write] <= offset + TABLE_ANSWER_LEAD + 1) begin
              fail($sformatf("%s: SLVERR for an access answered in time", where));
            end
          end else begin
            fail($sformatf("%s: response %0d", where, response.resp));
          end

          // The next access, if the bus takes it before it closes, ends in SLVERR as well (the monitor
          // checks that), and the one after it is served.
          axi_read(road_address(3, index), word, resp);
          if (last_read_in_reset) begin
            follow_ups_in_reset++;
            axi_read(road_address(3, index), word, resp);
          end
          if (resp != OKAY || !(word == (offset < 0 ? old_word : new_word) || (offset >= 0 && response.resp != OKAY &&
                                                                            word == old_word))) begin
            fail($sformatf("%s: word then reads %h response %0d (old %h, new %h)", where, word, resp, old_word,
                           new_word));
          end
          if (resp == OKAY) chip.sector[3].road[index] = word;
          if (write) begin
            foreach (other_words[i]) begin
              axi_read(road_address(3, other_words[i]), word, resp);
              if (resp != OKAY || word != chip.sector[3].road[other_words[i]]) begin
                fail($sformatf("%s: word %0d then reads %h response %0d, not %h", where, other_words[i], word, resp,
                               chip.sector[3].road[other_words[i]]));
              end
            end
          end
          outcomes = {outcomes, !response.done ? "-" : (response.resp == OKAY ? "o" : "e")};
        end
        $display("core reset of %0d cycles in a table %s at offsets -1 to %0d: %s (o normal, e SLVERR)",
                 pulses[p], access_name[write], reference[write] + 1, outcomes);
      end
    end
    $display("core reset in a table read: %0d normal, %0d SLVERR; in a table write: %0d normal, %0d SLVERR; %0d next reads taken as the bus closed",
             counts[0][0], counts[0][1], counts[1][0], counts[1][1], follow_ups_in_reset);
    foreach (counts[write, outcome]) if (counts[write][outcome] == 0) fail("the reset sweep missed one outcome");
    read_expect(IDENTITY, IDENTITY_VALUE);
  endtask

  task automatic wait_bus_open();
    longint start;
    start = core_cycle;
    while (bus_closed) begin
      @(negedge clk);
      if (core_cycle - start > 200) begin
        fail("the bus does not open again within 200 cycles of a reset");
        break;
      end
    end
  endtask

`ifndef LEMVIG_TIMED
  // A register write with a pulse of 0.5 ns on rst_n, and on axi_rst_n too when both is set. The pulse
  // falls 3 ns after a rising clk edge, so that no clk edge lies inside it, in cycle H+offset of the
  // write's handshake edge H. The bus is idle, so H is the second rising clk edge after the drive.
  bit register_pulse_done = 1;

  task automatic write_with_reset_pulse(bit [15:0] address, bit [31:0] data, int offset, bit both,
                                        output axi_response_t response);
    axi_response_t unused;
    axi_to_drive();
    register_pulse_done = 0;
    fork
      begin
        repeat (offset + 2) @(posedge clk);
        #3.0;
        rst_n = 0;
        if (both) axi_rst_n = 0;
        #0.5;
        rst_n = 1;
        if (both) axi_rst_n = 1;
        register_pulse_done = 1;
      end
    join_none
    axi_transfer(1, address, data, 4'hF, 0, 16'h0, response, unused);
    while (!register_pulse_done) @(negedge clk);
  endtask

  // Register writes cut by a short core reset, alone or with an AXI reset: whatever their response,
  // nothing that they wrote outlasts the reset, and no MBIST run starts. A write taken after the fall
  // ends in SLVERR, one that the core answers more than two cycles after the fall too (offset at most
  // reference - 5), and one answered within two cycles or before the fall (offset at least
  // reference - 3) is answered OKAY. With the AXI reset the master's own transfer ends, unless its
  // response came before the pulse. Road word 500 of sector 3 lies beyond what a cut MBIST run reaches.
  task automatic sweep_register_resets();
    axi_response_t response;
    axi_response_t unused;
    bit [15:0] addresses[$];
    bit [31:0] values[$];
    string names[$];
    int reference;
    int counts[2][3];
    bit [31:0] sentinel;
    addresses = '{EDGE_WIDTH, SECTOR_ENABLE, MBIST_CONTROL};
    values = '{32'h0000_002A, 32'h0000_000F, 32'h0000_0001};
    names = '{"EDGE_WIDTH", "SECTOR_ENABLE", "MBIST_CONTROL"};
`ifdef LEMVIG_REVB
    addresses.push_back(QUALITY_MIN);
    values.push_back(32'h0000_0006);
    names.push_back("QUALITY_MIN");
`endif
    foreach (counts[both, outcome]) counts[both][outcome] = 0;
    sentinel = 32'h5EED_01F4;
    load_road(3, 500, sentinel);

    // undisturbed
    axi_transfer(1, EDGE_WIDTH, 32'h0000_0005, 4'hF, 0, 16'h0, response, unused);
    if (response.resp != OKAY) fail($sformatf("undisturbed EDGE_WIDTH write answered %0d", response.resp));
    reference = int'((response.time_ns - response.handshake_ns) / period_ns);
    $display("register write: response %0d cycles after the handshake edge", reference);

    foreach (addresses[r]) begin
      for (int both = 0; both < 2; both++) begin
        string outcomes;
        string pins;
        outcomes = "";
        if (both) pins = "rst_n and axi_rst_n";
        else pins = "rst_n";
        for (int offset = -1; offset <= reference + 1; offset++) begin
          string where;
          bit [31:0] data;
          bit [1:0] resp;
          where = $sformatf("%s write of %h with a 0.5 ns reset pulse on %s at offset %0d", names[r], values[r], pins, offset);
          if (addresses[r] == EDGE_WIDTH) write_expect(EDGE_WIDTH, 32'h0000_0005, OKAY);
`ifdef LEMVIG_REVB
          if (addresses[r] == QUALITY_MIN) write_expect(QUALITY_MIN, 32'h0000_0003, OKAY);
`endif
          write_with_reset_pulse(addresses[r], values[r], offset, both, response);
          if (!response.done) begin
            counts[both][2]++;
            if (!both) fail($sformatf("%s: no response", where));
            else if (offset >= reference) fail($sformatf("%s: the response before the pulse was lost", where));
          end else if (response.resp == OKAY) begin
            counts[both][0]++;
            if (offset < 0 || (!both && offset <= reference - 5)) fail($sformatf("%s: answered OKAY", where));
          end else begin
            counts[both][1]++;
            if (response.resp != SLVERR || (offset >= reference - 3)) fail($sformatf("%s: answered %0d", where, response.resp));
          end
          outcomes = {outcomes, !response.done ? "-" : (response.resp == OKAY ? "o" : "e")};

          wait_bus_open();
          clear_shadows();
`ifdef LEMVIG_REVB
          quality_changes.delete();
          quality_held = 0;
`endif
          axi_read(addresses[r], data, resp);
          if (resp != OKAY || data != 0) fail($sformatf("%s: %s then reads %h response %0d", where, names[r], data, resp));
          axi_read(STATUS, data, resp);
          if (resp != OKAY || data != 32'h0000_000F) fail($sformatf("%s: STATUS then reads %h response %0d", where, data, resp));
          axi_read(road_address(3, 500), data, resp);
          if (resp != OKAY || data != sentinel) fail($sformatf("%s: road word 500 then reads %h response %0d", where, data, resp));
        end
        $display("0.5 ns reset pulse on %s in a %s write at offsets -1 to %0d: %s (o OKAY, e SLVERR, - ended by the AXI reset)",
                 pins, names[r], reference + 1, outcomes);
      end
    end
    $display("0.5 ns core reset in register writes: %0d OKAY, %0d SLVERR; with the AXI reset: %0d OKAY, %0d SLVERR, %0d ended",
             counts[0][0], counts[0][1], counts[1][0], counts[1][1], counts[1][2]);
    if (counts[0][0] == 0 || counts[0][1] == 0) fail("the register reset sweep missed one outcome");
  endtask
`endif

  task automatic test_core_reset();
    axi_response_t write_response;
    axi_response_t read_response;
    bit read_before_reset;
    bit [31:0] word;
    bit [1:0] resp;
`ifndef LEMVIG_TIMED
    // A timed netlist may swallow a 0.5 ns pulse in its input buffers, and then rightly keeps the write.
    sweep_register_resets();
`endif
    traffic.plan_random_roads(24);
    void'(traffic.add_crossings(900));
    traffic.fill_random(0, 900, 70, 70, 100, 100);
    configure_traffic(10);
    load_planned_tables(4'b0111, 0);
    load_road(3, 10, 32'h1357_9BDF);
    load_road(3, 11, 32'h2468_ACE0);
    change_enables(4'b0111);
    traffic_on = 1;
    wait_crossings(80);

    // a table write and a table read outstanding when the core reset comes
    background_done = 0;
    fork
      begin
        axi_transfer(1, road_address(3, 10), 32'h0BAD_F00D, 4'hF, 1, road_address(3, 11), write_response, read_response);
        background_done = 1;
      end
    join_none
    do axi_to_drive(); while (!(axi_aw_accepted && axi_w_accepted));
    read_before_reset = axi_ar_accepted;
    rst_n = 0;
    wait_cycles(20);
    axi_to_drive();
    rst_n = 1;
    while (!background_done) @(negedge clk);
    if (write_response.resp != SLVERR) fail($sformatf("table write cut by a core reset answered %0d", write_response.resp));
    if (read_before_reset && read_response.resp != SLVERR) fail($sformatf("table read cut by a core reset answered %0d with %h",
                                                                          read_response.resp, read_response.data));
    // A read taken after the fall ends in SLVERR, which the monitor checks.
    if (!read_before_reset && !last_read_in_reset && (read_response.resp != OKAY || read_response.data != 32'h2468_ACE0)) begin
      fail($sformatf("table read waiting over a core reset gave %h response %0d", read_response.data, read_response.resp));
    end
    $display("core reset: read accepted before the reset: %b, after it as the bus closed: %b, at edge %0d, write answered at edge %0d",
             read_before_reset, last_read_in_reset, read_response.edge_number, write_response.edge_number);
    clear_shadows();

    // core reset alone in traffic, and a write in the first cycle after it
    wait_crossings(40);
`ifdef LEMVIG_REVB
    set_quality_min(1);
`endif
    axi_to_drive();
    rst_n = 0;
    wait_cycles(12);
    axi_to_drive();
    rst_n = 1;
    clear_shadows();
    axi_expect_closed = 1;
    set_register(tof_address(0), 32'h0000_9A5C);
    read_expect(tof_address(0), 32'h0000_9A5C);
    read_expect(SECTOR_ENABLE, 32'h0);
    read_expect(EDGE_WIDTH, 32'h0);
    read_expect(REALIGN_COUNT, 32'h0);
`ifdef LEMVIG_REVB
    read_expect(QUALITY_MIN, 32'h0);
`endif
    read_expect(STATUS, 32'h0000_000F);

    // and a read in the first cycle after a third one
    wait_crossings(10);
    axi_to_drive();
    rst_n = 0;
    wait_cycles(6);
    axi_to_drive();
    rst_n = 1;
    clear_shadows();
    axi_expect_closed = 1;
    read_expect(IDENTITY, IDENTITY_VALUE);
    read_expect(tof_address(0), 32'h0);
    axi_read(road_address(3, 10), word, resp);
    if (resp != OKAY || (word != 32'h1357_9BDF && word != 32'h0BAD_F00D)) fail($sformatf("road word after the cut write: %h", word));
    $display("core reset: cut table write %s", word == 32'h0BAD_F00D ? "was done" : "left the word");
    chip.sector[3].road[10] = word;

    // core reset while a table read or write runs in the core
    traffic_on = 0;
    sweep_table_resets();
    traffic_on = 1;

    // traffic resumes
    configure_traffic(10);
    change_enables(4'b1111);
    drain();
    print_latency();
  endtask

  task automatic test_axi_reset();
    axi_response_t write_response;
    axi_response_t read_response;
    bit [31:0] value;
    bit [1:0] resp;
    int written;
    traffic.plan_random_roads(24);
    void'(traffic.add_crossings(1000));
    traffic.fill_random(0, 1000, 70, 70, 100, 100);
    configure_traffic(12);
`ifdef LEMVIG_REVB
    set_quality_min(2);
`endif
    load_planned_tables(4'hF, 0);
    change_enables(4'hF);
    traffic_on = 1;
    wait_crossings(40);
    quiet[3] = 1;
    wait_crossings(20);

    // AXI reset at several points of a TIME_OF_FLIGHT write
    written = 0;
    for (int attempt = 0; attempt < 7; attempt++) begin
      bit [15:0] old_value;
      bit [15:0] new_value;
      old_value = shadow_tof[3];
      new_value = ~old_value;
      background_done = 0;
      fork
        begin
          axi_transfer(1, tof_address(3), {16'hFFFF, new_value}, 4'hF, 0, 16'h0, write_response, read_response,
                     attempt % 3 - 1);
          background_done = 1;
        end
      join_none
      do axi_to_drive(); while (!(axi_aw_accepted || axi_w_accepted));
      repeat (attempt) axi_to_drive();
      axi_rst_n = 0;
      while (!background_done) @(negedge clk);
      repeat (3) axi_to_drive();
      axi_rst_n = 1;
      axi_expect_closed = 1;
      axi_read(tof_address(3), value, resp);
      if (resp != OKAY || (value != {16'h0, old_value} && value != {16'h0, new_value})) begin
        fail($sformatf("TIME_OF_FLIGHT 3 after an AXI reset in its write: %h, response %0d (old %h, new %h)", value, resp,
                       old_value, new_value));
      end
      if (value[15:0] == new_value) written++;
      if (write_response.done && write_response.resp == OKAY && value[15:0] != new_value) fail("a write answered OKAY was lost");
      shadow_tof[3] = value[15:0];
      chip.sector[3].time_of_flight = value[15:0];
    end
    $display("AXI reset: %0d of 7 cut writes were done", written);

    // an AXI reset during a read, then a write in the first cycle after it
    background_done = 0;
    fork
      begin
        axi_transfer(0, 16'h0, 32'h0, 4'h0, 1, STATUS, write_response, read_response);
        background_done = 1;
      end
    join_none
    do axi_to_drive(); while (!axi_ar_accepted);
    axi_rst_n = 0;
    while (!background_done) @(negedge clk);
    repeat (2) axi_to_drive();
    axi_rst_n = 1;
    axi_expect_closed = 1;
    set_register(EDGE_WIDTH, 32'd20);
    read_expect(SECTOR_ENABLE, 32'hF);
    read_expect(EDGE_WIDTH, 32'd20);
`ifdef LEMVIG_REVB
    read_expect(QUALITY_MIN, 32'd2);
`endif
    for (int s = 0; s < SECTORS; s++) read_expect(tof_address(s), 32'(shadow_tof[s]));

    // Both resets in traffic, the AXI reset first and then the core reset first. The clock monitors
    // check that the AXI clock stops after the hold delay and restarts whole when the first is released.
    for (int order = 0; order < 2; order++) begin
      axi_to_drive();
      if (order == 0) axi_rst_n = 0;
      else rst_n = 0;
      wait_cycles(3 + order);
      #1;
      if (order == 0) rst_n = 0;
      else axi_rst_n = 0;
      wait_cycles(18);
      #1;
      if (order == 0) rst_n = 1;
      else axi_rst_n = 1;
      wait_cycles(7);
      axi_to_drive();
      if (order == 0) axi_rst_n = 1;
      else rst_n = 1;
      clear_shadows();
      axi_expect_closed = 1;
      read_expect(SECTOR_ENABLE, 32'h0);
      read_expect(EDGE_WIDTH, 32'h0);
      read_expect(tof_address(3), 32'h0);
      read_expect(STATUS, 32'h0000_000F);
`ifdef LEMVIG_REVB
      read_expect(QUALITY_MIN, 32'h0);
`endif
      configure_traffic(12);
      change_enables(4'hF);
    end
    wait_crossings(8);
    quiet[3] = 0;
    drain();
    print_latency();
  endtask

  task automatic test_realign();
    int positions[$];
    traffic.plan_random_roads(24);
    void'(traffic.add_crossings(600));
    traffic.fill_random(0, 600, 75, 75, 100, 100);
    positions = '{60, 140, 141, 260, 262, 400, 401, 402};
    foreach (positions[i]) traffic.stream[positions[i]].truncated = 1;
    traffic.stream[300].first = 0;
    traffic.stream[301].first = 0;
    configure_traffic(5);
    load_planned_tables(4'hF, 0);
    change_enables(4'hF);
    traffic_on = 1;
    while (traffic.stream.size() > 300) @(negedge clk);
    read_expect(REALIGN_COUNT, 32'(realign_expected));
    drain();
    read_expect(REALIGN_COUNT, 32'(realign_expected));
    if (realign_expected != positions.size()) fail($sformatf("%0d realignments driven, %0d planned", realign_expected,
                                                             positions.size()));
    require(count_blanked[0], "blanked tracks of beat 0");
    require(count_blanked[1], "blanked tracks of beat 1");
    require(count_late_view, "beat-0 tracks with a hit in N+1 before one realignment");
    require(count_cancel_late_view, "cancellations by a candidate found before one realignment");
    require(count_cancel_across_blank, "cancellations by crossing N-2 across a blanked crossing");
    print_latency();
  endtask

  task automatic test_disable();
    bit [31:0] status;
    bit [1:0] resp;
    longint start;
    traffic.plan_random_roads(24);
    traffic.plan_null_roads(2);
    void'(traffic.add_crossings(900));
    traffic.fill_random(0, 900, 75, 75, 100, 100);
    configure_traffic(9);
    load_planned_tables(4'hF, 0);
    change_enables(4'hF);
    traffic_on = 1;
    wait_crossings(60);

    // sector 2 disabled while its lookups run
    quiet[2] = 2;
    wait_crossings(20);
    write_expect(SECTOR_ENABLE, 32'hB, OKAY);
    shadow_enable = 4'hB;
    chip.sector[2].enable = 0;
    start = core_cycle;
    axi_read(STATUS, status, resp);
    if (status[2]) fail($sformatf("sector 2 idle %0d cycles after its disable, with lookups in flight", core_cycle - start));
    wait_idle(4'h4);
    $display("sector 2 idle %0d cycles after its disable", core_cycle - start);
    read_expect(STATUS, 32'h0000_0024);
    wait_crossings(8);
    quiet[2] = 0;
    wait_crossings(100);

    // and enabled again
    change_enables(4'hF);
    read_expect(STATUS, 32'h0000_0020);
    wait_crossings(100);
    change_enables(4'h0);
    wait_idle(4'hF);
    read_expect(STATUS, 32'h0000_002F);
    wait_crossings(20);
    change_enables(4'h5);
    drain();
    print_latency();
  endtask

  task automatic test_registers();
    bit [15:0] unmapped[$];
    axi_random_ready = 1;

    // reset values
    read_expect(IDENTITY, IDENTITY_VALUE);
    read_expect(SECTOR_ENABLE, 32'h0);
    read_expect(STATUS, 32'h0000_000F);
    read_expect(MBIST_CONTROL, 32'h0);
    read_expect(MBIST_RESULT, 32'h0);
    read_expect(EDGE_WIDTH, 32'h0);
    read_expect(REALIGN_COUNT, 32'h0);
    for (int s = 0; s < SECTORS; s++) read_expect(tof_address(s), 32'h0);
`ifdef LEMVIG_REVB
    read_expect(QUALITY_MIN, 32'h0);
`endif

    // read and write, registers written whole whatever wstrb says
`ifdef LEMVIG_REVB
    write_expect(QUALITY_MIN, 32'hFFFF_FFFF, OKAY, 4'hF);
    read_expect(QUALITY_MIN, 32'h0000_0007);
    write_expect(QUALITY_MIN, 32'hA5A5_A5A2, OKAY, 4'h0, 2);
    read_expect(QUALITY_MIN, 32'h0000_0002);
    write_expect(QUALITY_MIN, 32'h5A5A_5A5D, OKAY, 4'h2, -2);
    read_expect(QUALITY_MIN, 32'h0000_0005);
`endif
    write_expect(EDGE_WIDTH, 32'hFFFF_FFFF, OKAY, 4'hF);
    read_expect(EDGE_WIDTH, 32'h0000_003F);
    write_expect(EDGE_WIDTH, 32'hA5A5_A5A5, OKAY, 4'h0, 2);
    read_expect(EDGE_WIDTH, 32'h0000_0025);
    write_expect(EDGE_WIDTH, 32'h5A5A_5A5A, OKAY, 4'h2, -2);
    read_expect(EDGE_WIDTH, 32'h0000_001A);
    for (int s = 0; s < SECTORS; s++) write_expect(tof_address(s), 32'hFFFF_0000 | (32'h1111 * (s + 1)) ^ 32'h0000_8421, OKAY,
                                                   4'(1 << s));
    for (int s = 0; s < SECTORS; s++) read_expect(tof_address(s), 32'(16'h1111 * (s + 1) ^ 16'h8421));
    write_expect(tof_address(2), 32'h0000_FFFF, OKAY, 4'h0, 1);
    read_expect(tof_address(2), 32'h0000_FFFF);
    read_expect(tof_address(1), 32'(16'h2222 ^ 16'h8421));
    write_expect(SECTOR_ENABLE, 32'hFFFF_FFF5, OKAY, 4'h0);
    read_expect(SECTOR_ENABLE, 32'h5);
    read_expect(STATUS, 32'h0000_000A);
    write_expect(SECTOR_ENABLE, 32'hFFFF_FFFA, OKAY, 4'h8);
    read_expect(SECTOR_ENABLE, 32'hA);
    write_expect(SECTOR_ENABLE, 32'h0, OKAY);
    wait_idle(4'hF);

    // read-only and write-only registers
    write_expect(IDENTITY, 32'h0, OKAY);
    read_expect(IDENTITY, IDENTITY_VALUE);
    write_expect(STATUS, 32'hFFFF_FFFF, OKAY);
    read_expect(STATUS, 32'h0000_000F);
    write_expect(MBIST_RESULT, 32'hFFFF_FFFF, OKAY);
    read_expect(MBIST_RESULT, 32'h0);
    write_expect(REALIGN_COUNT, 32'hFFFF_FFFF, OKAY);
    read_expect(REALIGN_COUNT, 32'h0);
    write_expect(MBIST_CONTROL, 32'hFFFF_FFFE, OKAY);
    read_expect(MBIST_CONTROL, 32'h0);
    read_expect(STATUS, 32'h0000_000F);

    // unmapped addresses
`ifdef LEMVIG_REVB
    unmapped = '{16'h0020, 16'h0024, 16'h0080, 16'h00FC, 16'h0104, 16'h013C, 16'h0144, 16'h01C4, 16'h01FC, 16'h0200,
                 16'h0400, 16'h1000, 16'h1FFC, 16'h8000, 16'hC000, 16'hFFFC};
`else
    unmapped = '{16'h001C, 16'h0020, 16'h0080, 16'h00FC, 16'h0104, 16'h013C, 16'h0144, 16'h01C4, 16'h01FC, 16'h0200,
                 16'h0400, 16'h1000, 16'h1FFC, 16'h8000, 16'hC000, 16'hFFFC};
`endif
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, DECERR);
      read_expect(unmapped[i], 32'h0, DECERR);
    end
    read_expect(EDGE_WIDTH, 32'h0000_001A);
    for (int s = 0; s < SECTORS; s++) read_expect(tof_address(s), s == 2 ? 32'h0000_FFFF : 32'(16'h1111 * (s + 1) ^ 16'h8421));
    read_expect(SECTOR_ENABLE, 32'h0);
`ifdef LEMVIG_REVB
    read_expect(QUALITY_MIN, 32'h0000_0005);
`endif

    // table words: every sector, first and last words, byte strobes
    for (int s = 0; s < SECTORS; s++) begin
      write_expect(road_address(s, 0), 32'h1000_0001 * (s + 1), OKAY);
      write_expect(road_address(s, 511), 32'hF0F0_0F0F ^ (32'h0101_0101 * s), OKAY);
      write_expect(pt_address(s, 0), 32'hFFFF_FF10 + s, OKAY);
      write_expect(pt_address(s, 1023), 32'h0000_00E0 + s, OKAY);
    end
    for (int s = 0; s < SECTORS; s++) begin
      read_expect(road_address(s, 0), 32'h1000_0001 * (s + 1));
      read_expect(road_address(s, 511), 32'hF0F0_0F0F ^ (32'h0101_0101 * s));
      read_expect(pt_address(s, 0), 32'h0000_0010 + s);
      read_expect(pt_address(s, 1023), 32'h0000_00E0 + s);
    end
    write_expect(road_address(1, 256), 32'hAABB_CCDD, OKAY, 4'hF);
    write_expect(road_address(1, 256), 32'h1122_3344, OKAY, 4'h5, 1);
    read_expect(road_address(1, 256), 32'hAA22_CC44);
    write_expect(road_address(1, 256), 32'h5566_7788, OKAY, 4'hA, -1);
    read_expect(road_address(1, 256), 32'h5522_7744);
    write_expect(road_address(1, 256), 32'h0000_0000, OKAY, 4'h0);
    read_expect(road_address(1, 256), 32'h5522_7744);
    write_expect(pt_address(2, 512), 32'h0000_005A, OKAY, 4'hF);
    write_expect(pt_address(2, 512), 32'hFFFF_FFA5, OKAY, 4'hE);
    read_expect(pt_address(2, 512), 32'h0000_005A);
    write_expect(pt_address(2, 512), 32'h0000_00C3, OKAY, 4'h1);
    read_expect(pt_address(2, 512), 32'h0000_00C3);
    write_expect(road_address(2, 1), 32'h8000_0000, OKAY);
    read_expect(road_address(2, 1), 32'h8000_0000);
    read_expect(road_address(1, 0), 32'h2000_0002);
    read_expect(pt_address(3, 1023), 32'h0000_00E3);
  endtask

`ifdef LEMVIG_REVB
  // Edge duplicates in which the higher-ranked candidate of each pair has the lower quality, so that it is
  // dropped first and its neighbour is kept from then on. Every track is straight, with the road
  // -2/4 in each station, so it reads pT word 896 (all stations) or 128 (station 1 alone) of its sector.
  //   sector 0 510 (pT 20, q 2) over sector 1 1 (pT 10, q 6): sector 1 kept at QUALITY_MIN 3 to 6
  //   sector 2 2 (pT 28, q 1) over sector 1 509 (pT 4, q 7): sector 1 kept from 2 on
  //   sector 3 3 (pT 30, q 3) over sector 2 508 (pT 15, q 4): sector 2 kept at 4
  task automatic plan_quality_pairs();
    traffic.set_road(0, 510, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(1, 1, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(1, 509, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(2, 2, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(2, 508, make_road(1, -2, 4, -2, 4, -2, 4));
    traffic.set_road(3, 3, make_road(1, -2, 4, -2, 4, -2, 4));
  endtask

  task automatic put_quality_pairs(int n);
    traffic.put_straight_track(n, 0, 0, 510, 7);
    traffic.put_straight_track(n, 1, 0, 1, 7);
    traffic.put_straight_track(n, 1, 1, 509, 1);
    traffic.put_straight_track(n, 2, 0, 2, 7);
    traffic.put_straight_track(n, 2, 1, 508, 1);
    traffic.put_straight_track(n, 3, 0, 3, 7);
  endtask

  task automatic load_quality_pairs();
    load_pt(0, 896, {3'd2, 5'd20});
    load_pt(1, 896, {3'd6, 5'd10});
    load_pt(1, 128, {3'd7, 5'd4});
    load_pt(2, 896, {3'd1, 5'd28});
    load_pt(2, 128, {3'd4, 5'd15});
    load_pt(3, 896, {3'd3, 5'd30});
  endtask

  task automatic test_quality();
    int n;
    int values[$];
    int blocks;

    // read back
    read_expect(QUALITY_MIN, 32'h0);
    for (int value = 7; value >= 0; value--) begin
      set_quality_min(value, value % 3 - 1);
      read_expect(QUALITY_MIN, 32'(value));
    end

    // Blocks of twelve crossings: an empty one, the duplicate pairs, an empty one and nine random ones.
    // Two crossings are cut short, a third and two thirds of the way, so that the frame moves by one cycle
    // against the AXI clock each time and the updates land on both kinds of edge, captures and others.
    blocks = 90;
    traffic.plan_random_roads(24);
    plan_quality_pairs();
    for (int block = 0; block < blocks; block++) begin
      n = traffic.add_crossings(12);
      put_quality_pairs(n + 1);
      traffic.fill_random(n + 3, 9, 70, 70, 100, 100);
    end
    traffic.stream[12 * 22 + 6].truncated = 1;
    traffic.stream[12 * 44 + 6].truncated = 1;
    configure_traffic(6);
    load_planned_tables(4'hF, 0);
    load_quality_pairs();
    change_enables(4'hF);
    traffic_on = 1;

    // every value in turn, then changes in random order, each held for a random number of crossings
    values = '{0, 1, 2, 3, 4, 5, 6, 7};
    repeat (16) values.push_back(drive_random.range(0, 7));
    foreach (values[i]) begin
      set_quality_min(values[i], drive_random.range(-1, 1));
      if (drive_random.chance(50)) read_expect(QUALITY_MIN, 32'(values[i]));
      wait_crossings(drive_random.range(12, 30));
    end

    // An AXI reset alone keeps the value, and the tracks go on being judged against it.
    set_quality_min(5);
    wait_crossings(10);
    axi_to_drive();
    axi_rst_n = 0;
    repeat (3) axi_to_drive();
    axi_rst_n = 1;
    axi_expect_closed = 1;
    read_expect(QUALITY_MIN, 32'd5);
    wait_crossings(30);

    // A core reset clears it, so nothing is dropped once the sectors are enabled again.
    axi_to_drive();
    rst_n = 0;
    wait_cycles(8);
    axi_to_drive();
    rst_n = 1;
    clear_shadows();
    axi_expect_closed = 1;
    read_expect(QUALITY_MIN, 32'h0);
    read_expect(IDENTITY, IDENTITY_VALUE);
    configure_traffic(6);
    change_enables(4'hF);
    wait_crossings(40);
    set_quality_min(7);
    if (traffic.stream.size() < 40) fail($sformatf("the stream ran out %0d crossings early", 40 - traffic.stream.size()));
    drain();

    for (int t = 0; t < 8; t++) begin
      for (int q = 1; q < 8; q++) require(count_quality[t][q], $sformatf("candidates of quality %0d against QUALITY_MIN %0d", q, t));
    end
    require(count_rescued[0], "neighbours kept because the duplicate of the sector to the west was dropped");
    require(count_rescued[1], "neighbours kept because the duplicate of the sector to the east was dropped");
    foreach (quality_boundary[k]) begin
      require(quality_boundary[k], $sformatf("crossings captured %0d edges after a QUALITY_MIN update that it decides", k - 1));
    end
    $display("QUALITY_MIN updates deciding a crossing captured -1, 0, 1 and 2 edges after them: %0d %0d %0d %0d",
             quality_boundary[0], quality_boundary[1], quality_boundary[2], quality_boundary[3]);
    print_latency();
  endtask
`endif

`ifdef LEMVIG_TIMED
  // Every chain is shifted at 25 MHz in test mode: random bits right through it, one capture edge, then
  // the captured state out and random bits through again. Inputs change and scan_out is strobed at the
  // shift mode's 10 ns budget from the mean scan_clk arrival. The chain lengths come from the scan map.
  localparam int CHAINS = 25;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int SCAN_TAIL = 64;

  task automatic test_scan();
    string map_file;
    string line;
    real scan_arrival_ns;
    int handle;
    int chain_length[CHAINS];
    int longest;
    int total;
    int capture;
    bit [CHAINS-1:0] driven[];
    int compared[CHAINS];
    int wrong[CHAINS];
    int unknown[CHAINS];
    int ones[CHAINS];
    int bad_chains;
    chain_length = '{default: 0};
    if (!$value$plusargs("scan_arrival_ns=%f", scan_arrival_ns) || !$value$plusargs("scan_map=%s", map_file)) begin
      fail("test scan needs +scan_arrival_ns and +scan_map");
      return;
    end

    // chain lengths
    handle = $fopen(map_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read the scan map %s", map_file));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      int chain;
      int in_bit;
      int out_bit;
      int flops;
      if (line.substr(0, 4) == "chain") continue;
      if ($sscanf(line, "%d,scan_in[%d],scan_out[%d],%d,", chain, in_bit, out_bit, flops) != 4 || chain < 0 ||
          chain >= CHAINS || in_bit != chain || out_bit != chain) begin
        fail($sformatf("scan map line not understood: %s", line));
        continue;
      end
      chain_length[chain] = flops;
    end
    $fclose(handle);
    longest = 0;
    foreach (chain_length[c]) begin
      if (chain_length[c] < 1 || chain_length[c] > 1000) fail($sformatf("scan map gives chain %0d %0d flops", c, chain_length[c]));
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    if (errors > 0) return;

    // test mode, entered with clk stopped low
    core_side_on = 0;
    scan_running = 1;
    wait_cycles(4);
    core_clock_on = 0;
    #(4.0 * period_ns);
    cluster_valid = '0;
    cluster_first = 0;
    cluster_data = '0;
    test_mode = 1;
    scan_en = 1;
    #(4.0 * period_ns);

    total = 2 * (longest + SCAN_TAIL) + 1;
    capture = longest + SCAN_TAIL + 1;
    driven = new[total + 2];
    foreach (compared[c]) begin
      compared[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
      ones[c] = 0;
    end
    driven[1] = CHAINS'({drive_random.next(), drive_random.next()});
    scan_in = driven[1];
    fork
      forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
    join_none

    // Edge e shifts in driven[e], except the capture edge, and a bit shifted in on edge e leaves a chain
    // of length L after edge e + L - 1.
    for (int e = 1; e <= total; e++) begin
      real rise_ns;
      @(posedge scan_clk);
      rise_ns = $realtime;
      #(scan_arrival_ns + scan_input_ns);
      driven[e + 1] = CHAINS'({drive_random.next(), drive_random.next()});
      scan_in = driven[e + 1];
      scan_en = e + 1 != capture;
      #(rise_ns + SCAN_PERIOD_NS + scan_arrival_ns - 10.0 - $realtime);
      for (int c = 0; c < CHAINS; c++) begin
        int length;
        length = chain_length[c];
        if (e >= capture && e < capture + length) begin
          if (scan_out[c] === 1'b1) ones[c]++;
          else if (scan_out[c] !== 1'b0) unknown[c]++;
        end else if (e >= length) begin
          compared[c]++;
          if (scan_out[c] !== driven[e - length + 1][c]) wrong[c]++;
        end
      end
    end

    bad_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] > 0 || unknown[c] > 0) begin
        bad_chains++;
        fail($sformatf("scan chain %0d (%0d flops): %0d of %0d bits shifted through wrong, %0d captured bits unknown", c,
                       chain_length[c], wrong[c], compared[c], unknown[c]));
      end
      $display("scan chain %0d: %0d flops, %0d bits shifted through, %0d wrong, captured %0d ones, %0d unknown", c,
               chain_length[c], compared[c], wrong[c], ones[c], unknown[c]);
    end
    $display("scan: %0d chains shifted and captured at %0.0f MHz, %0d failed", CHAINS, 1000.0 / SCAN_PERIOD_NS, bad_chains);
  endtask
`endif

  //-------------------------------------------------------------------------------------------------

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", test_seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    chip = new();
    traffic = new(64'(test_seed) * 64'h1_0001 + 64'(test_name.len()));
    drive_random = new(64'(test_seed) + 64'h77);
    axi_random = new(64'(test_seed) + 64'h99);
    foreach (evidence[s, j]) evidence[s][j] = 0;
    foreach (time_limit_seen[sign, lane]) time_limit_seen[sign][lane] = 0;
    if (model_selftest() != 0) fail("model self-test");
    limit_ns = 4.0e6;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    start_up();
`ifdef LEMVIG_TIMED
    if (test_name != "registers" && test_name != "scan") run_mbist();
`else
    if (test_name != "registers") run_mbist();
`endif
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "edges": test_edges();
      "cancel": test_cancel();
      "mbist": test_mbist();
      "ownership": test_ownership();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "realign": test_realign();
      "disable": test_disable();
      "registers": test_registers();
`ifdef LEMVIG_REVB
      "quality": test_quality();
`endif
`ifdef LEMVIG_TIMED
      "scan": test_scan();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (mbist_cycles >= 0 && test_name != "mbist") $display("FIGURE mbist_cycles %0d", mbist_cycles);
`ifdef LEMVIG_BUS_FIGURES
    if (bus_write_cycles >= 0) $display("FIGURE bus_write_cycles %0d", bus_write_cycles);
    if (bus_read_cycles >= 0) $display("FIGURE bus_read_cycles %0d", bus_read_cycles);
`endif
`ifdef LEMVIG_TIMED
    if (scan_out_unknown_samples > 0) begin
      $display("NOTE scan_out unknown in func mode at %0d muon samples", scan_out_unknown_samples);
    end
`endif
    if (core_falls > 1) begin
      $display("core resets after the start-up: %0d; a ready was high at rising edge 1, 2 and 3 of axi_clk_out after the fall in %0d, %0d and %0d of them",
               core_falls - 1, ready_high_falls[1], ready_high_falls[2], ready_high_falls[3]);
      $display("accesses taken after a core reset fell, before the bus closed: %0d writes, %0d reads", writes_taken_in_reset,
               reads_taken_in_reset);
    end
    print_counts();
    $display("test %s: %0d crossings matched, %0d muons, %0d realignments, %0d errors", test_name, checked_crossings,
             checked_muons, realign_events, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
