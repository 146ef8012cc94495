// ============================================================================
// ut_track_finder_tb.sv : self-checking testbench of the slice
// ============================================================================
`timescale 1ns / 1ps

module ut_track_finder_tb;

  // ==========================================================================
  // Register map and limits
  // ==========================================================================
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] SLOPE_WINDOW  = 12'h008;
  localparam logic [11:0] STEREO_WINDOW = 12'h00C;
  localparam logic [11:0] CHI2_CUT      = 12'h010;
  localparam logic [11:0] INFO          = 12'h014;
  localparam logic [11:0] KICK          = 12'h100;

  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_FF00;
  localparam logic [31:0] STATUS_IDLE     = 32'h0000_FF01;

  // Lane count from the package that sizes the top's track ports, monitors as the case format allows
  localparam int LANES_PER_ENGINE = ut_pkg::LANES_PER_ENGINE;
  localparam int NUM_LANES        = 2 * LANES_PER_ENGINE;
  localparam int MAX_LANES        = 4;

  localparam logic [31:0] INFO_VALUE = 32'(16 * LANES_PER_ENGINE + NUM_LANES);

  localparam int APB_PERIOD_NS  = 10;
  localparam int APB_TIMEOUT    = 64;
  localparam int IDLE_POLLS     = 1000;
  localparam int WATCHDOG       = 25000;
  localparam int CYCLE_LIMIT    = 1000000;
  localparam int DRAIN          = 400;
  localparam int RESET_LATENCY  = 3;
  localparam int REGION_BUDGET  = 1536;
  localparam int NO_STOP        = 1 << 20;
  localparam int RATE_SLACK     = 16;
  localparam int RACE_DELAYS    = 24;
  localparam int MAX_PROFILES   = 16;
  localparam int FLIGHT_WORDS   = 200;
  localparam int FLIGHT_HOLD    = 6000;
  localparam int OPEN_WAIT      = 400;
  localparam int LANE_FILL      = 400;

  // Edge after core_rst_n falls at which the core logic resets. No port may transfer from it on.
  localparam int RESET_EDGE     = 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The bench samples the design on a strobe just ahead of each rising edge and drives on the
  // falling edge, so no result depends on the order of events at the edge.
  logic core_clk;
  logic core_sample;
  logic apb_clk;
  logic apb_sample;
  real  period_ns;
  int   core_high_ps;
  int   core_low_ps;
  int   strobe_ps;

  initial begin
    core_clk    = 1'b0;
    core_sample = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.891265;
    end
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    strobe_ps    = (core_low_ps >= 200) ? 50 : core_low_ps / 4;
    forever begin
      #((core_low_ps - strobe_ps) * 1ps);
      core_sample = 1'b1;
      #(strobe_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk    = 1'b0;
      core_sample = 1'b0;
    end
  end

  initial begin
    apb_clk    = 1'b0;
    apb_sample = 1'b0;
    #1.3ns;
    forever begin
      #(APB_PERIOD_NS * 0.5ns - 1ns);
      apb_sample = 1'b1;
      #1ns;
      apb_clk = 1'b1;
      #(APB_PERIOD_NS * 0.5ns);
      apb_clk    = 1'b0;
      apb_sample = 1'b0;
    end
  end

  logic [31:0] cycle;

  initial begin
    cycle = '0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 32'd1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n;
  logic         apb_rst_n;
  logic [3:0]   hit_valid;
  logic [3:0]   hit_ready;
  logic [3:0]   hit_eor;
  logic [31:0]  hit_data [4];
  logic [NUM_LANES-1:0]    track_valid;
  logic [NUM_LANES-1:0]    track_ready;
  logic [NUM_LANES-1:0]    track_eor;
  logic [64*NUM_LANES-1:0] track_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  ut_track_finder dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .hit0_valid  (hit_valid[0]),
    .hit0_ready  (hit_ready[0]),
    .hit0_data   (hit_data[0]),
    .hit0_eor    (hit_eor[0]),
    .hit1_valid  (hit_valid[1]),
    .hit1_ready  (hit_ready[1]),
    .hit1_data   (hit_data[1]),
    .hit1_eor    (hit_eor[1]),
    .hit2_valid  (hit_valid[2]),
    .hit2_ready  (hit_ready[2]),
    .hit2_data   (hit_data[2]),
    .hit2_eor    (hit_eor[2]),
    .hit3_valid  (hit_valid[3]),
    .hit3_ready  (hit_ready[3]),
    .hit3_data   (hit_data[3]),
    .hit3_eor    (hit_eor[3]),
    .track_valid (track_valid),
    .track_ready (track_ready),
    .track_eor   (track_eor),
    .track_data  (track_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Stream drivers and lane monitors
  // ==========================================================================
  logic layer_go    [4];
  int   layer_gap   [4];
  int   layer_stop  [4];
  int   taken       [4];
  int   layer_region[4];
  int   started     [4];

  int   lane_ready_pct [4];
  int   lane_burst     [4];
  logic lane_hold      [4];
  logic lane_check     [4];
  logic lane_stable    [4];
  int   got            [4];
  int   lane_region    [4];

  // Monitors past the design's lanes see no words
  logic [MAX_LANES-1:0]    lane_valid;
  logic [MAX_LANES-1:0]    lane_ready;
  logic [MAX_LANES-1:0]    lane_eor;
  logic [64*MAX_LANES-1:0] lane_data;

  assign lane_valid  = MAX_LANES'(track_valid);
  assign lane_eor    = MAX_LANES'(track_eor);
  assign lane_data   = (64 * MAX_LANES)'(track_data);
  assign track_ready = lane_ready[NUM_LANES-1:0];

  initial begin
    for (int i = 0; i < 4; i++) begin
      layer_go[i]       = 1'b0;
      layer_gap[i]      = 0;
      layer_stop[i]     = NO_STOP;
      lane_ready_pct[i] = 100;
      lane_burst[i]     = 0;
      lane_hold[i]      = 1'b0;
      lane_check[i]     = 1'b0;
      lane_stable[i]    = 1'b0;
    end
  end

  ut_tb_stream_driver #(.LAYER(0)) u_layer0 (
    .clk         (core_clk),
    .sample      (core_sample),
    .cycle       (cycle),
    .go          (layer_go[0]),
    .gap_pct     (layer_gap[0]),
    .stop_region (layer_stop[0]),
    .ready       (hit_ready[0]),
    .valid       (hit_valid[0]),
    .data        (hit_data[0]),
    .eor         (hit_eor[0]),
    .taken       (taken[0]),
    .region      (layer_region[0]),
    .started     (started[0])
  );

  ut_tb_stream_driver #(.LAYER(1)) u_layer1 (
    .clk         (core_clk),
    .sample      (core_sample),
    .cycle       (cycle),
    .go          (layer_go[1]),
    .gap_pct     (layer_gap[1]),
    .stop_region (layer_stop[1]),
    .ready       (hit_ready[1]),
    .valid       (hit_valid[1]),
    .data        (hit_data[1]),
    .eor         (hit_eor[1]),
    .taken       (taken[1]),
    .region      (layer_region[1]),
    .started     (started[1])
  );

  ut_tb_stream_driver #(.LAYER(2)) u_layer2 (
    .clk         (core_clk),
    .sample      (core_sample),
    .cycle       (cycle),
    .go          (layer_go[2]),
    .gap_pct     (layer_gap[2]),
    .stop_region (layer_stop[2]),
    .ready       (hit_ready[2]),
    .valid       (hit_valid[2]),
    .data        (hit_data[2]),
    .eor         (hit_eor[2]),
    .taken       (taken[2]),
    .region      (layer_region[2]),
    .started     (started[2])
  );

  ut_tb_stream_driver #(.LAYER(3)) u_layer3 (
    .clk         (core_clk),
    .sample      (core_sample),
    .cycle       (cycle),
    .go          (layer_go[3]),
    .gap_pct     (layer_gap[3]),
    .stop_region (layer_stop[3]),
    .ready       (hit_ready[3]),
    .valid       (hit_valid[3]),
    .data        (hit_data[3]),
    .eor         (hit_eor[3]),
    .taken       (taken[3]),
    .region      (layer_region[3]),
    .started     (started[3])
  );

  ut_tb_lane_monitor #(.LANE(0)) u_lane0 (
    .clk       (core_clk),
    .sample    (core_sample),
    .cycle     (cycle),
    .ready_pct (lane_ready_pct[0]),
    .burst     (lane_burst[0]),
    .hold      (lane_hold[0]),
    .check_en  (lane_check[0]),
    .stable_en (lane_stable[0]),
    .valid     (lane_valid[0]),
    .eor       (lane_eor[0]),
    .data      (lane_data[0 +: 64]),
    .ready     (lane_ready[0]),
    .got       (got[0]),
    .region    (lane_region[0])
  );

  ut_tb_lane_monitor #(.LANE(1)) u_lane1 (
    .clk       (core_clk),
    .sample    (core_sample),
    .cycle     (cycle),
    .ready_pct (lane_ready_pct[1]),
    .burst     (lane_burst[1]),
    .hold      (lane_hold[1]),
    .check_en  (lane_check[1]),
    .stable_en (lane_stable[1]),
    .valid     (lane_valid[1]),
    .eor       (lane_eor[1]),
    .data      (lane_data[64 +: 64]),
    .ready     (lane_ready[1]),
    .got       (got[1]),
    .region    (lane_region[1])
  );

  ut_tb_lane_monitor #(.LANE(2)) u_lane2 (
    .clk       (core_clk),
    .sample    (core_sample),
    .cycle     (cycle),
    .ready_pct (lane_ready_pct[2]),
    .burst     (lane_burst[2]),
    .hold      (lane_hold[2]),
    .check_en  (lane_check[2]),
    .stable_en (lane_stable[2]),
    .valid     (lane_valid[2]),
    .eor       (lane_eor[2]),
    .data      (lane_data[128 +: 64]),
    .ready     (lane_ready[2]),
    .got       (got[2]),
    .region    (lane_region[2])
  );

  ut_tb_lane_monitor #(.LANE(3)) u_lane3 (
    .clk       (core_clk),
    .sample    (core_sample),
    .cycle     (cycle),
    .ready_pct (lane_ready_pct[3]),
    .burst     (lane_burst[3]),
    .hold      (lane_hold[3]),
    .check_en  (lane_check[3]),
    .stable_en (lane_stable[3]),
    .valid     (lane_valid[3]),
    .eor       (lane_eor[3]),
    .data      (lane_data[192 +: 64]),
    .ready     (lane_ready[3]),
    .got       (got[3]),
    .region    (lane_region[3])
  );

  // Instance access by index
  task automatic layer_load(input int l, input string path, input int transfers, input int regions);
    case (l)
      0:       u_layer0.load(path, transfers, regions);
      1:       u_layer1.load(path, transfers, regions);
      2:       u_layer2.load(path, transfers, regions);
      default: u_layer3.load(path, transfers, regions);
    endcase
  endtask

  task automatic layer_restart(input int l, input logic [31:0] seed);
    case (l)
      0:       u_layer0.restart(seed);
      1:       u_layer1.restart(seed);
      2:       u_layer2.restart(seed);
      default: u_layer3.restart(seed);
    endcase
  endtask

  function automatic int layer_through(input int l, input int r);
    case (l)
      0:       return u_layer0.through(r);
      1:       return u_layer1.through(r);
      2:       return u_layer2.through(r);
      default: return u_layer3.through(r);
    endcase
  endfunction

  function automatic int layer_count(input int l);
    case (l)
      0:       return u_layer0.count;
      1:       return u_layer1.count;
      2:       return u_layer2.count;
      default: return u_layer3.count;
    endcase
  endfunction

  function automatic int layer_max_hits(input int l);
    case (l)
      0:       return u_layer0.max_hits;
      1:       return u_layer1.max_hits;
      2:       return u_layer2.max_hits;
      default: return u_layer3.max_hits;
    endcase
  endfunction

  function automatic logic [31:0] layer_first_cycle(input int l, input int r);
    case (l)
      0:       return u_layer0.first_cycle[r];
      1:       return u_layer1.first_cycle[r];
      2:       return u_layer2.first_cycle[r];
      default: return u_layer3.first_cycle[r];
    endcase
  endfunction

  function automatic logic [31:0] layer_eor_cycle(input int l, input int r);
    case (l)
      0:       return u_layer0.eor_cycle[r];
      1:       return u_layer1.eor_cycle[r];
      2:       return u_layer2.eor_cycle[r];
      default: return u_layer3.eor_cycle[r];
    endcase
  endfunction

  task automatic lane_load(input int k, input string path, input int words, input int regions);
    case (k)
      0:       u_lane0.load(path, words, regions);
      1:       u_lane1.load(path, words, regions);
      2:       u_lane2.load(path, words, regions);
      default: u_lane3.load(path, words, regions);
    endcase
  endtask

  task automatic lane_restart(input int k, input logic [31:0] seed);
    case (k)
      0:       u_lane0.restart(seed);
      1:       u_lane1.restart(seed);
      2:       u_lane2.restart(seed);
      default: u_lane3.restart(seed);
    endcase
  endtask

  function automatic int lane_through(input int k, input int r);
    case (k)
      0:       return u_lane0.through(r);
      1:       return u_lane1.through(r);
      2:       return u_lane2.through(r);
      default: return u_lane3.through(r);
    endcase
  endfunction

  function automatic int lane_count(input int k);
    case (k)
      0:       return u_lane0.count;
      1:       return u_lane1.count;
      2:       return u_lane2.count;
      default: return u_lane3.count;
    endcase
  endfunction

  function automatic logic [31:0] lane_eor_cycle(input int k, input int r);
    case (k)
      0:       return u_lane0.eor_cycle[r];
      1:       return u_lane1.eor_cycle[r];
      2:       return u_lane2.eor_cycle[r];
      default: return u_lane3.eor_cycle[r];
    endcase
  endfunction

  function automatic logic [31:0] lane_max_count(input int k);
    case (k)
      0:       return u_lane0.max_count;
      1:       return u_lane1.max_count;
      2:       return u_lane2.max_count;
      default: return u_lane3.max_count;
    endcase
  endfunction

  // ==========================================================================
  // Failure, watchdog and quiet check
  // ==========================================================================
  string test_name;
  int    seed;
  int    apb_done;
  logic  apb_abort;
  logic  quiet;
  int    progress;
  int    last_progress;
  int    stalled;
  logic  reset_guard;
  int    reset_edges;
  logic [3:0]           hits_open;
  logic [NUM_LANES-1:0] lanes_open;

  // Stops the calling process too, since $finish takes effect at the end of the time step
  task automatic bench_fail(input string msg);
    $display("BENCH FAIL: %s: %s", test_name, msg);
    $finish;
    forever begin
      @(posedge core_clk);
    end
  endtask

  initial begin
    apb_done      = 0;
    apb_abort     = 1'b0;
    quiet         = 1'b0;
    last_progress = 0;
    stalled       = 0;
    reset_guard   = 1'b0;
    reset_edges   = 0;
  end

  function automatic string progress_report();
    string text;
    text = "layers took";
    for (int l = 0; l < 4; l++) begin
      text = {text, $sformatf(" %0d/%0d", taken[l], layer_count(l))};
    end
    text = {text, ", lanes gave"};
    for (int k = 0; k < NUM_LANES; k++) begin
      text = {text, $sformatf(" %0d/%0d", got[k], lane_count(k))};
    end
    return text;
  endfunction

  always @(posedge core_clk) begin
    progress = apb_done;
    for (int i = 0; i < 4; i++) begin
      progress = progress + taken[i] + got[i];
    end
    if (progress != last_progress) begin
      last_progress = progress;
      stalled       = 0;
    end
    else begin
      stalled++;
      if (stalled > WATCHDOG) begin
        bench_fail($sformatf("watchdog: nothing moved for %0d core cycles, %s", WATCHDOG, progress_report()));
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      bench_fail($sformatf("watchdog: run longer than %0d core cycles", CYCLE_LIMIT));
    end
  end

  // Ports held quiet through a core reset, until the next enable
  always @(posedge core_sample) begin
    if (quiet && (hit_ready != '0 || track_valid != '0)) begin
      bench_fail($sformatf("cycle %0d: hit ready %b, track valid %b during or after the core reset",
                           cycle, hit_ready, track_valid));
    end
  end

  // Handshakes at each edge after a core reset falls
  always @(posedge core_sample) begin
    if (reset_guard) begin
      reset_edges++;
      if (reset_edges < RESET_EDGE) begin
        $display("edge %0d after the core reset: hits took %b, lanes gave %b", reset_edges,
                 hit_valid & hit_ready, track_valid & track_ready);
      end
      else if ((hit_valid & hit_ready) != '0 || (track_valid & track_ready) != '0) begin
        bench_fail($sformatf("cycle %0d: transfer at edge %0d after the core reset, hits took %b, lanes gave %b",
                             cycle, reset_edges, hit_valid & hit_ready, track_valid & track_ready));
      end
    end
    hits_open  = hit_valid & hit_ready;
    lanes_open = track_valid & track_ready;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output logic completed);
    int waited;
    completed = 1'b0;
    rdata     = '0;
    err       = 1'b0;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_sample);
      if (apb_abort) begin
        break;
      end
      if (apb_pready) begin
        completed = 1'b1;
        rdata     = apb_prdata;
        err       = apb_pslverr;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        bench_fail($sformatf("APB %s of 0x%03h: no pready in %0d cycles", write ? "write" : "read", addr,
                             APB_TIMEOUT));
      end
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_done++;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic exp_err);
    logic [31:0] rdata;
    logic        err;
    logic        completed;
    apb_access(1'b1, addr, wdata, rdata, err, completed);
    if (!completed || err != exp_err) begin
      bench_fail($sformatf("APB write 0x%08h to 0x%03h: pslverr %0d, expected %0d", wdata, addr, err,
                           exp_err));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected, input logic exp_err);
    logic [31:0] rdata;
    logic        err;
    logic        completed;
    apb_access(1'b0, addr, '0, rdata, err, completed);
    if (!completed || err != exp_err || rdata != expected) begin
      bench_fail($sformatf("APB read of 0x%03h: 0x%08h with pslverr %0d, expected 0x%08h with pslverr %0d",
                           addr, rdata, err, expected, exp_err));
    end
  endtask

  task automatic apb_read_value(input logic [11:0] addr, output logic [31:0] rdata);
    logic err;
    logic completed;
    apb_access(1'b0, addr, '0, rdata, err, completed);
    if (!completed || err) begin
      bench_fail($sformatf("APB read of 0x%03h: pslverr %0d", addr, err));
    end
  endtask

  logic [7:0] latched_s;

  initial begin
    latched_s = 8'hFF;
  end

  task automatic wait_idle(output int stop);
    logic [31:0] status;
    for (int i = 0; i < IDLE_POLLS; i++) begin
      apb_read_value(STATUS, status);
      if (status[0]) begin
        stop      = int'(status[15:8]);
        latched_s = status[15:8];
        return;
      end
    end
    bench_fail($sformatf("STATUS.IDLE not set after %0d reads", IDLE_POLLS));
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================
  logic [31:0] meta [16];
  logic [31:0] configs [3][67];
  logic [31:0] profiles [6 * MAX_PROFILES];
  int          regions;
  int          config2_region;
  int          flight_region;
  int          profile_count;
  logic        overflow_expected;

  // Lines left at all ones show a missing or short file
  task automatic load_config(input string path, input int slot);
    logic [31:0] values [67];
    for (int i = 0; i < 67; i++) begin
      values[i] = '1;
    end
    $readmemh(path, values);
    for (int i = 0; i < 67; i++) begin
      if (values[i] > 32'hFFFF) begin
        bench_fail($sformatf("%s line %0d: missing or bad value %08h", path, i, values[i]));
      end
      configs[slot][i] = values[i];
    end
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) begin
      meta[i] = '1;
    end
    $readmemh({dir, "meta.hex"}, meta);
    for (int i = 12; i < 16; i++) begin
      if (meta[i] != 0) begin
        bench_fail($sformatf("%smeta.hex line %0d: missing or not 0", dir, i));
      end
    end
    regions = int'(meta[8]);
    if (regions < 1 || regions > 200) begin
      bench_fail($sformatf("%smeta.hex: %0d regions", dir, regions));
    end
    for (int l = 0; l < 4; l++) begin
      layer_load(l, $sformatf("%shits_%0d.hex", dir, l), int'(meta[l]), regions);
    end
    for (int k = 0; k < MAX_LANES; k++) begin
      if (k < NUM_LANES) begin
        lane_load(k, $sformatf("%slane_%0d.hex", dir, k), int'(meta[4 + k]), regions);
      end
      else if (meta[4 + k] != 0) begin
        bench_fail($sformatf("%smeta.hex: %0d words for lane %0d, which the design does not have", dir,
                             meta[4 + k], k));
      end
    end
    load_config({dir, "config.hex"}, 0);
    config2_region = -1;
    if (meta[9] != 32'hFFFF_FFFF) begin
      config2_region = int'(meta[9]);
      if (config2_region < 1 || config2_region >= regions) begin
        bench_fail($sformatf("%smeta.hex: second configuration from region %0d", dir, config2_region));
      end
      load_config({dir, "config2.hex"}, 1);
    end
    flight_region = -1;
    if (meta[10] != 32'hFFFF_FFFF) begin
      flight_region = int'(meta[10]);
      if (flight_region >= regions) begin
        bench_fail($sformatf("%smeta.hex: dense doublets in region %0d of %0d", dir, flight_region, regions));
      end
    end
    profile_count = int'(meta[11]);
    if (profile_count > MAX_PROFILES) begin
      bench_fail($sformatf("%smeta.hex: %0d timed regions, at most %0d", dir, profile_count, MAX_PROFILES));
    end
    if (profile_count > 0) begin
      for (int i = 0; i < 6 * MAX_PROFILES; i++) begin
        profiles[i] = '1;
      end
      $readmemh({dir, "profiles.hex"}, profiles);
      for (int p = 0; p < profile_count; p++) begin
        if (profiles[6 * p] == '1 || profiles[6 * p + 5] == '1 || int'(profiles[6 * p]) < 1
            || int'(profiles[6 * p]) >= regions) begin
          bench_fail($sformatf("%sprofiles.hex: missing or bad timed region %0d", dir, p));
        end
      end
    end
    overflow_expected = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (layer_max_hits(l) > 256) begin
        overflow_expected = 1'b1;
      end
    end
    $display("case %s: %0d regions, %s", name, regions, progress_report());
  endtask

  task automatic write_config(input int slot);
    apb_write(SLOPE_WINDOW, configs[slot][0], 1'b0);
    apb_write(STEREO_WINDOW, configs[slot][1], 1'b0);
    apb_write(CHI2_CUT, configs[slot][2], 1'b0);
    for (int i = 0; i < 64; i++) begin
      apb_write(KICK + 12'(4 * i), configs[slot][3 + i], 1'b0);
    end
  endtask

  task automatic check_windows(input int slot);
    apb_read(SLOPE_WINDOW, configs[slot][0] & 32'hFFF, 1'b0);
    apb_read(STEREO_WINDOW, configs[slot][1] & 32'hFFF, 1'b0);
    apb_read(CHI2_CUT, configs[slot][2] & 32'hFFF, 1'b0);
  endtask

  task automatic check_kicks(input int slot);
    for (int i = 0; i < 64; i++) begin
      apb_read(KICK + 12'(4 * i), configs[slot][3 + i] & 32'hFFFF, 1'b0);
    end
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================
  function automatic int max_started();
    int highest;
    highest = -1;
    for (int l = 0; l < 4; l++) begin
      if (started[l] > highest) begin
        highest = started[l];
      end
    end
    return highest;
  endfunction

  function automatic int min_started();
    int lowest;
    lowest = NO_STOP;
    for (int l = 0; l < 4; l++) begin
      if (started[l] < lowest) begin
        lowest = started[l];
      end
    end
    return lowest;
  endfunction

  task automatic restart_all();
    for (int l = 0; l < 4; l++) begin
      layer_restart(l, 32'(seed) * 32'd7919 + 32'(l));
    end
    for (int k = 0; k < 4; k++) begin
      lane_restart(k, 32'(seed) * 32'd104729 + 32'(k));
    end
  endtask

  task automatic set_random_rates(input int gap_max, input int ready_min, input int burst);
    logic [31:0] x;
    x = 32'(seed) * 32'h2545_F491 + 32'h9E37_79B9;
    for (int l = 0; l < 4; l++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      layer_gap[l] = (gap_max > 0) ? int'(x % 32'(gap_max + 1)) : 0;
    end
    for (int k = 0; k < 4; k++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      lane_ready_pct[k] = (ready_min < 100) ? ready_min + int'(x % 32'(101 - ready_min)) : 100;
      lane_burst[k]     = burst;
    end
    $display("stream gaps %0d %0d %0d %0d %%, lane ready %0d %0d %0d %0d %% in runs of up to %0d cycles",
             layer_gap[0], layer_gap[1], layer_gap[2], layer_gap[3], lane_ready_pct[0], lane_ready_pct[1],
             lane_ready_pct[2], lane_ready_pct[3], (burst > 0) ? burst : 1);
  endtask

  task automatic reset_start();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    repeat (12) @(posedge apb_clk);
    #3.1ns;
    core_rst_n = 1'b1;
    #1.7ns;
    apb_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      lane_check[k]  = 1'b1;
      lane_stable[k] = 1'b1;
    end
  endtask

  task automatic check_idle_after_reset();
    int stop;
    wait_idle(stop);
    apb_read(STATUS, STATUS_IDLE, 1'b0);
    apb_read(INFO, INFO_VALUE, 1'b0);
  endtask

  task automatic set_stop(input int r);
    for (int l = 0; l < 4; l++) begin
      layer_stop[l] = r;
    end
  endtask

  task automatic set_go(input logic value);
    for (int l = 0; l < 4; l++) begin
      layer_go[l] = value;
    end
  endtask

  task automatic wait_layers_through(input int r);
    logic done;
    done = 1'b0;
    while (!done) begin
      @(posedge core_clk);
      done = 1'b1;
      for (int l = 0; l < 4; l++) begin
        if (taken[l] < layer_through(l, r)) begin
          done = 1'b0;
        end
      end
    end
  endtask

  task automatic wait_complete();
    logic done;
    done = 1'b0;
    while (!done) begin
      @(posedge core_clk);
      done = 1'b1;
      for (int l = 0; l < 4; l++) begin
        if (taken[l] < layer_count(l)) begin
          done = 1'b0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (got[k] < lane_count(k)) begin
          done = 1'b0;
        end
      end
    end
  endtask

  // Returns once the lane with the most words of the dense region has given FLIGHT_WORDS of them. The
  // region holds one dense doublet for each engine, and a lane runs at most its 16 credits behind its
  // engine, so that doublet is still being issued.
  task automatic wait_flight(output int lane);
    int words;
    int best;
    int first;
    if (flight_region < 0) begin
      bench_fail("the case has no region of dense doublets");
    end
    lane = 0;
    best = -1;
    for (int k = 0; k < NUM_LANES; k++) begin
      words = lane_through(k, flight_region) - lane_through(k, flight_region - 1);
      if (words > best) begin
        best = words;
        lane = k;
      end
    end
    if (best < 2 * FLIGHT_WORDS) begin
      bench_fail($sformatf("region %0d has %0d words on lane %0d, too few to catch in flight", flight_region,
                           best, lane));
    end
    first = lane_through(lane, flight_region - 1);
    while (got[lane] < first + FLIGHT_WORDS) begin
      @(posedge core_clk);
    end
    if (got[lane] > first + FLIGHT_WORDS) begin
      bench_fail($sformatf("lane %0d had given %0d words of region %0d before the wait", lane, got[lane] - first,
                           flight_region));
    end
    $display("dense region %0d in flight at cycle %0d: lane %0d gave %0d of its %0d words, %s", flight_region,
             cycle, lane, got[lane] - first, best, progress_report());
  endtask

  // Region time: cycles between the last end-of-region words of regions r - 1 and r over the lanes
  task automatic report_profiles();
    int          r;
    logic [31:0] previous;
    logic [31:0] latest;
    for (int p = 0; p < profile_count; p++) begin
      r        = int'(profiles[6 * p]);
      previous = '0;
      latest   = '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        if (lane_eor_cycle(k, r - 1) > previous) begin
          previous = lane_eor_cycle(k, r - 1);
        end
        if (lane_eor_cycle(k, r) > latest) begin
          latest = lane_eor_cycle(k, r);
        end
      end
      $display("DENSE_CYCLES region %0d nu %0d nv %0d doublets %0d block_pairs %0d pairings %0d cycles %0d", r,
               profiles[6 * p + 1], profiles[6 * p + 2], profiles[6 * p + 3], profiles[6 * p + 4],
               profiles[6 * p + 5], latest - previous);
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      $display("lane %0d: largest end-of-region count %0d", k, lane_max_count(k));
    end
  endtask

  // Every layer and lane stopped right after region r
  task automatic check_stopped(input int r, input string when);
    for (int l = 0; l < 4; l++) begin
      if (taken[l] != layer_through(l, r)) begin
        bench_fail($sformatf("%s: layer %0d took %0d transfers, expected %0d (through region %0d)", when, l,
                             taken[l], layer_through(l, r), r));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (got[k] != lane_through(k, r)) begin
        bench_fail($sformatf("%s: lane %0d gave %0d words, expected %0d (through region %0d)", when, k,
                             got[k], lane_through(k, r), r));
      end
    end
  endtask

  // STATUS while running, once a layer has passed the latched stop region
  task automatic check_running();
    logic [31:0] status;
    int          next;
    logic        pending;
    next    = (latched_s == 8'hFF) ? 0 : int'(latched_s) + 1;
    pending = 1'b1;
    while (max_started() < next && pending) begin
      @(posedge core_clk);
      pending = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (taken[l] < layer_count(l)) begin
          pending = 1'b1;
        end
      end
    end
    apb_read_value(STATUS, status);
    if (status[1:0] != 2'b10 || status[15:8] != latched_s) begin
      bench_fail($sformatf("STATUS 0x%08h while running, expected RUN = 1, IDLE = 0 and S = 0x%02h", status,
                           latched_s));
    end
  endtask

  task automatic start_case();
    write_config(0);
    set_stop((config2_region >= 0) ? config2_region - 1 : NO_STOP);
    apb_write(CTRL, 32'h1, 1'b0);
    set_go(1'b1);
    check_running();
  endtask

  task automatic complete_case();
    int stop;
    if (config2_region >= 0) begin
      wait_layers_through(config2_region - 1);
      apb_write(CTRL, 32'h0, 1'b0);
      wait_idle(stop);
      if (stop != config2_region - 1) begin
        bench_fail($sformatf("stop region %0d before the second configuration, expected %0d", stop,
                             config2_region - 1));
      end
      check_stopped(stop, "before the second configuration");
      write_config(1);
      check_windows(1);
      set_stop(NO_STOP);
      apb_write(CTRL, 32'h1, 1'b0);
      check_running();
    end
    wait_complete();
  endtask

  task automatic finish_run(input int figure);
    int          stop;
    logic [31:0] status;
    for (int k = 0; k < 4; k++) begin
      lane_hold[k]      = 1'b0;
      lane_ready_pct[k] = 100;
      lane_burst[k]     = 0;
    end
    repeat (DRAIN) @(posedge core_clk);
    apb_write(CTRL, 32'h0, 1'b0);
    wait_idle(stop);
    if (stop != ((regions - 1) & 255)) begin
      bench_fail($sformatf("stop region %0d after the last region, expected %0d", stop, regions - 1));
    end
    apb_read_value(STATUS, status);
    if (status[2] != overflow_expected) begin
      bench_fail($sformatf("STATUS 0x%08h: OVERFLOW %0d, expected %0d", status, status[2],
                           overflow_expected));
    end
    check_stopped(regions - 1, "end of run");
    if (figure > REGION_BUDGET) begin
      bench_fail($sformatf("region interval %0d cycles, budget %0d", figure, REGION_BUDGET));
    end
    $display("%s: %0d regions in %0d core cycles, %s", test_name, regions, cycle, progress_report());
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_workload();
    int          figure;
    logic [31:0] accepted [256];
    load_case("workload");
    if (regions < 5) begin
      bench_fail($sformatf("workload has %0d regions, at least 5 needed", regions));
    end
    check_idle_after_reset();
    start_case();
    wait_complete();
    for (int r = 0; r < regions; r++) begin
      accepted[r] = 0;
      for (int l = 0; l < 4; l++) begin
        if (layer_eor_cycle(l, r) > accepted[r]) begin
          accepted[r] = layer_eor_cycle(l, r);
        end
      end
    end
    figure = int'((accepted[regions - 1] - accepted[3] + 32'((regions - 4) / 2)) / 32'(regions - 4));
    $display("region acceptance intervals from region 3: %0d cycles over %0d regions",
             accepted[regions - 1] - accepted[3], regions - 4);
    $display("FIGURE region_cycles %0d", figure);
    finish_run(figure);
  endtask

  // Layers 0 to 2 stream each region at one transfer per cycle: first-x hits are loaded one per
  // cycle below the region's only last-x hit, and the u and v lists are written as they arrive.
  // Layer 3 is left out because its hit waits for those loads.
  task automatic test_rate();
    int span;
    int words;
    int worst;
    load_case("rate");
    check_idle_after_reset();
    start_case();
    wait_complete();
    worst = 0;
    for (int r = 0; r < regions; r++) begin
      for (int l = 0; l < 3; l++) begin
        words = layer_through(l, r) - layer_through(l, r - 1);
        span  = int'(layer_eor_cycle(l, r) - layer_first_cycle(l, r)) + 1;
        $display("region %0d layer %0d: %0d transfers in %0d cycles", r, l, words, span);
        if (span - words > worst) begin
          worst = span - words;
        end
        if (span > words + RATE_SLACK) begin
          bench_fail($sformatf("region %0d layer %0d: %0d transfers took %0d cycles, at most %0d expected", r, l,
                               words, span, words + RATE_SLACK));
        end
      end
    end
    $display("streams took at most %0d cycles more than their transfers", worst);
    finish_run(0);
  endtask

  task automatic test_stream(input string name, input int gap_max, input int ready_min, input int burst);
    load_case(name);
    set_random_rates(gap_max, ready_min, burst);
    check_idle_after_reset();
    start_case();
    complete_case();
    finish_run(0);
  endtask

  task automatic test_lane_stall();
    int lane;
    int waiting;
    int given;
    load_case("random");
    lane = seed % NUM_LANES;
    lane_hold[lane] = 1'b1;
    check_idle_after_reset();
    start_case();
    waiting = 0;
    repeat (10000) begin
      @(posedge core_clk);
      if (track_valid[lane]) begin
        waiting++;
      end
    end
    $display("lane %0d held not ready for 10000 cycles, valid in %0d of them, %s", lane, waiting,
             progress_report());
    if (got[lane] != 0) begin
      bench_fail($sformatf("lane %0d gave %0d words while not ready", lane, got[lane]));
    end
    lane_hold[lane] = 1'b0;

    // Shorter stall of a lane of the other engine, mid-case
    while (max_started() < 2) begin
      @(posedge core_clk);
    end
    lane  = (lane + LANES_PER_ENGINE) % NUM_LANES;
    given = got[lane];
    lane_hold[lane] = 1'b1;
    repeat (2000) @(posedge core_clk);
    $display("lane %0d held not ready for 2000 cycles from region %0d, %s", lane, max_started(),
             progress_report());
    if (got[lane] != given) begin
      bench_fail($sformatf("lane %0d gave %0d words while not ready", lane, got[lane] - given));
    end
    lane_hold[lane] = 1'b0;

    // Long stall inside a dense doublet
    wait_flight(lane);
    given = got[lane];
    lane_hold[lane] = 1'b1;
    repeat (FLIGHT_HOLD) @(posedge core_clk);
    $display("lane %0d held not ready for %0d cycles inside region %0d, %s", lane, FLIGHT_HOLD, flight_region,
             progress_report());
    if (got[lane] != given) begin
      bench_fail($sformatf("lane %0d gave %0d words while not ready", lane, got[lane] - given));
    end
    lane_hold[lane] = 1'b0;
    complete_case();
    finish_run(0);
  endtask

  task automatic test_apb();
    int          stop;
    logic [31:0] status;
    logic [31:0] patterns [4];
    logic [11:0] windows [3];
    logic [11:0] invalid [12];
    logic [31:0] kick_values [64];

    load_case("reset_a");

    // Reset values
    check_idle_after_reset();
    apb_read(CTRL, 32'h0, 1'b0);
    apb_read(STATUS, STATUS_IDLE, 1'b0);
    apb_read(SLOPE_WINDOW, 32'h400, 1'b0);
    apb_read(STEREO_WINDOW, 32'h040, 1'b0);
    apb_read(CHI2_CUT, 32'h100, 1'b0);
    apb_read(INFO, INFO_VALUE, 1'b0);

    // Window registers while idle
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    windows  = '{SLOPE_WINDOW, STEREO_WINDOW, CHI2_CUT};
    foreach (windows[w]) begin
      foreach (patterns[p]) begin
        apb_write(windows[w], patterns[p], 1'b0);
        apb_read(windows[w], patterns[p] & 32'hFFF, 1'b0);
      end
    end
    apb_write(SLOPE_WINDOW, 32'h123, 1'b0);
    apb_write(STEREO_WINDOW, 32'h456, 1'b0);
    apb_write(CHI2_CUT, 32'h789, 1'b0);
    apb_read(SLOPE_WINDOW, 32'h123, 1'b0);
    apb_read(STEREO_WINDOW, 32'h456, 1'b0);
    apb_read(CHI2_CUT, 32'h789, 1'b0);

    // Enable bit
    apb_write(CTRL, 32'hFFFF_FFFE, 1'b0);
    apb_read(CTRL, 32'h0, 1'b0);
    apb_write(CTRL, 32'hFFFF_FFFF, 1'b0);
    apb_read(CTRL, 32'h1, 1'b0);
    apb_read_value(STATUS, status);
    if (status[1:0] != 2'b10) begin
      bench_fail($sformatf("STATUS 0x%08h while enabled, expected RUN = 1 and IDLE = 0", status));
    end
    apb_write(CTRL, 32'h0, 1'b0);
    apb_read(CTRL, 32'h0, 1'b0);
    wait_idle(stop);
    apb_read_value(STATUS, status);
    if (status[15:8] != 8'hFF || status[2] || !status[0]) begin
      bench_fail($sformatf("STATUS 0x%08h after an enable without traffic, expected S = 0xFF, IDLE = 1",
                           status));
    end

    // Kick table
    for (int i = 0; i < 64; i++) begin
      kick_values[i] = 32'((i * 32'h9E37 + 32'h1234) & 32'hFFFF);
      apb_write(KICK + 12'(4 * i), 32'hC3A5_0000 | kick_values[i], 1'b0);
    end
    for (int i = 0; i < 64; i++) begin
      apb_read(KICK + 12'(4 * i), kick_values[i], 1'b0);
    end

    // Read-only registers and offsets outside the map
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(INFO, 32'h0000_0000, 1'b1);
    invalid = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h200, 12'h208, 12'h30C, 12'h410, 12'h808, 12'hFFC,
                12'h00A, 12'h102};
    foreach (invalid[i]) begin
      apb_read(invalid[i], 32'h0, 1'b1);
      apb_write(invalid[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_read(CTRL, 32'h0, 1'b0);
    apb_read(STATUS, status, 1'b0);
    apb_read(SLOPE_WINDOW, 32'h123, 1'b0);
    apb_read(STEREO_WINDOW, 32'h456, 1'b0);
    apb_read(CHI2_CUT, 32'h789, 1'b0);
    apb_read(INFO, INFO_VALUE, 1'b0);
    for (int i = 0; i < 64; i++) begin
      apb_read(KICK + 12'(4 * i), kick_values[i], 1'b0);
    end

    // Configuration in use, with writes refused while busy
    write_config(0);
    check_windows(0);
    check_kicks(0);
    set_random_rates(30, 70, 0);
    set_stop(1);
    apb_write(CTRL, 32'h1, 1'b0);
    set_go(1'b1);
    check_running();
    apb_write(SLOPE_WINDOW, ~configs[0][0], 1'b1);
    apb_write(STEREO_WINDOW, ~configs[0][1], 1'b1);
    apb_write(CHI2_CUT, ~configs[0][2], 1'b1);
    apb_write(KICK, ~configs[0][3], 1'b1);
    apb_write(KICK + 12'h0FC, ~configs[0][66], 1'b1);
    apb_write(CTRL, 32'h1, 1'b0);
    check_windows(0);
    apb_read(KICK, configs[0][3] & 32'hFFFF, 1'b0);
    apb_read(KICK + 12'h0FC, configs[0][66] & 32'hFFFF, 1'b0);
    apb_read(CTRL, 32'h1, 1'b0);
    wait_layers_through(1);
    apb_write(CTRL, 32'h0, 1'b0);
    wait_idle(stop);
    if (stop != 1) begin
      bench_fail($sformatf("stop region %0d, expected 1", stop));
    end
    check_stopped(1, "after region 1");
    check_windows(0);
    check_kicks(0);
    set_stop(NO_STOP);
    apb_write(CTRL, 32'h1, 1'b0);
    check_running();
    wait_complete();
    finish_run(0);
  endtask

  // Guarded writes with a core reset at every offset around their crossing: a refused write must
  // leave the register alone, an accepted one must land
  task automatic race_guarded_writes();
    int          stop;
    int          accepted;
    int          refused;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] readback;
    logic [31:0] rdata;
    logic        err;
    logic        completed;

    accepted = 0;
    refused  = 0;
    apb_read_value(CHI2_CUT, previous);
    for (int delay = 0; delay < RACE_DELAYS; delay++) begin
      value = 32'h0000_0800 | 32'(delay);
      fork
        begin
          apb_access(1'b1, CHI2_CUT, value, rdata, err, completed);
        end
        begin
          @(posedge apb_penable);
          @(posedge apb_clk);
          repeat (delay) @(posedge core_clk);
          #(period_ns * 0.3ns);
          core_rst_n = 1'b0;
        end
      join
      repeat (4) @(posedge apb_clk);
      core_rst_n = 1'b1;
      wait_idle(stop);
      apb_read_value(CHI2_CUT, readback);
      if (!completed || readback != (err ? previous : value)) begin
        bench_fail($sformatf("CHI2_CUT write of 0x%03h, reset %0d cycles in: pslverr %0d, reads 0x%03h, was 0x%03h",
                             value, delay, err, readback, previous));
      end
      if (err) begin
        refused++;
      end
      else begin
        accepted++;
      end
      previous = readback;
    end
    $display("guarded writes racing a core reset: %0d accepted, %0d refused", accepted, refused);
    if (accepted == 0 || refused == 0) begin
      bench_fail("the core resets did not straddle the guarded writes");
    end
  endtask

  // Core reset alone in full-rate traffic, falling just after an edge at which every hit stream and
  // every lane transferred
  task automatic reset_open_ports();
    int waited;

    for (int i = 0; i < 4; i++) begin
      layer_gap[i]      = 0;
      lane_ready_pct[i] = 100;
      lane_burst[i]     = 0;
    end
    quiet = 1'b0;

    // Full-rate traffic seldom has the four hit readys high together, because layers 1 and 2 run
    // ahead and wait for a free buffer. The layers are stopped after region 0 instead, and the lanes
    // are held meanwhile to queue enough words to give at the edges after the fall.
    set_stop(0);
    apb_write(CTRL, 32'h1, 1'b0);
    wait_layers_through(0);
    for (int k = 0; k < 4; k++) begin
      lane_hold[k] = 1'b1;
    end
    repeat (LANE_FILL) @(posedge core_clk);
    waited = 0;
    do begin
      @(posedge core_sample);
      waited++;
      if (waited > OPEN_WAIT) begin
        bench_fail($sformatf("hit ready %b, track valid %b %0d cycles after the layers stopped", hit_ready,
                             track_valid, OPEN_WAIT));
      end
    end while (hit_ready != '1 || track_valid != '1);

    // The streams offer from the next edge but one and the lanes turn ready with them
    @(posedge core_clk);
    set_stop(NO_STOP);
    @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      lane_hold[k] = 1'b0;
    end

    // Fall between two edges
    @(posedge core_clk);
    #(period_ns * 0.3ns);
    core_rst_n  = 1'b0;
    reset_edges = 0;
    reset_guard = 1'b1;
    for (int k = 0; k < 4; k++) begin
      lane_stable[k] = 1'b0;
    end
    $display("core reset with every port open at cycle %0d: %s", cycle, progress_report());
    if (hits_open != '1 || lanes_open != '1) begin
      bench_fail($sformatf("ports closed in the cycle before the core reset: hits took %b, lanes gave %b",
                           hits_open, lanes_open));
    end
    repeat (RESET_LATENCY) @(posedge core_clk);
    quiet = 1'b1;

    // Held with the sources offering, then the case restarted
    apb_write(CTRL, 32'h0, 1'b0);
    apb_read(STATUS, STATUS_IN_RESET, 1'b0);
    set_go(1'b0);
    @(posedge core_clk);
    restart_all();
    set_go(1'b1);
    @(posedge core_clk);
    #(period_ns * 0.3ns);
    core_rst_n = 1'b1;
    for (int k = 0; k < 4; k++) begin
      lane_stable[k] = 1'b1;
    end

    // Configuration kept
    check_idle_after_reset();
    check_windows(0);
    reset_guard = 1'b0;
    set_random_rates(40, 60, 20);
  endtask

  task automatic test_core_reset();
    int stop;
    int lane;

    load_case("reset_a");
    configs[2] = configs[0];
    set_random_rates(40, 60, 20);
    check_idle_after_reset();
    race_guarded_writes();
    start_case();
    wait_flight(lane);

    // Core reset while a read is in flight
    fork
      begin
        apb_read(SLOPE_WINDOW, configs[2][0] & 32'hFFF, 1'b0);
        $display("read in flight completed at cycle %0d", cycle);
      end
      begin
        @(posedge apb_penable);
        @(posedge apb_clk);
        @(posedge core_clk);
        #(period_ns * 0.3ns);
        core_rst_n = 1'b0;
        for (int k = 0; k < 4; k++) begin
          lane_stable[k] = 1'b0;
        end
        $display("core reset at cycle %0d: %s", cycle, progress_report());
        repeat (RESET_LATENCY) @(posedge core_clk);
        quiet = 1'b1;
      end
    join

    // Next case, offered while the core is held
    set_go(1'b0);
    @(posedge core_clk);
    load_case("reset_b");
    restart_all();
    set_stop(NO_STOP);
    set_go(1'b1);

    apb_write(CTRL, 32'h0, 1'b0);
    apb_read(STATUS, STATUS_IN_RESET, 1'b0);
    apb_read(CHI2_CUT, configs[2][2] & 32'hFFF, 1'b0);
    apb_read(KICK + 12'h04C, configs[2][22] & 32'hFFFF, 1'b0);
    repeat (4) @(posedge apb_clk);

    // Release just before an APB setup
    @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.5ns - 0.5ns);
    core_rst_n = 1'b1;
    apb_read(STEREO_WINDOW, configs[2][1] & 32'hFFF, 1'b0);
    for (int k = 0; k < 4; k++) begin
      lane_stable[k] = 1'b1;
    end

    wait_idle(stop);
    apb_read(STATUS, STATUS_IDLE, 1'b0);
    apb_read(CTRL, 32'h0, 1'b0);
    write_config(0);
    repeat (20) @(posedge core_clk);
    if (taken[0] + taken[1] + taken[2] + taken[3] != 0) begin
      bench_fail("hits taken before the enable");
    end
    reset_open_ports();
    quiet = 1'b0;
    apb_write(CTRL, 32'h1, 1'b0);
    check_running();
    wait_complete();
    finish_run(0);
  endtask

  task automatic test_apb_reset();
    int          stop;
    int          low;
    int          high;
    int          lane;
    logic [31:0] rdata;
    logic        err;
    logic        completed;

    load_case("random");
    set_random_rates(40, 70, 20);
    check_idle_after_reset();
    start_case();
    wait_flight(lane);

    // APB reset in the access phase of a read
    low  = 0;
    high = 0;
    fork
      begin
        apb_access(1'b0, INFO, '0, rdata, err, completed);
      end
      begin
        @(posedge apb_penable);
        @(posedge apb_clk);
        #2.3ns;
        low       = max_started();
        apb_rst_n = 1'b0;
        apb_abort = 1'b1;
        repeat (10) @(posedge core_clk);
        high = max_started();
      end
    join
    if (completed) begin
      bench_fail("the read completed before the APB reset, so the reset did not hit a transfer");
    end
    $display("APB reset at cycle %0d: regions started %0d to %0d", cycle, low, high);
    repeat (8) @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.5ns - 0.5ns);
    apb_rst_n = 1'b1;
    apb_abort = 1'b0;
    apb_read(CTRL, 32'h0, 1'b0);

    wait_idle(stop);
    $display("stop region %0d", stop);
    if (stop < low || stop > high) begin
      bench_fail($sformatf("stop region %0d, started regions were %0d to %0d around the reset", stop, low,
                           high));
    end
    check_stopped(stop, "after the APB reset");
    apb_read(CTRL, 32'h0, 1'b0);
    apb_read(SLOPE_WINDOW, 32'h400, 1'b0);
    apb_read(STEREO_WINDOW, 32'h040, 1'b0);
    apb_read(CHI2_CUT, 32'h100, 1'b0);
    check_kicks(0);
    repeat (100) @(posedge core_clk);
    check_stopped(stop, "idle after the APB reset");

    apb_write(SLOPE_WINDOW, configs[0][0], 1'b0);
    apb_write(STEREO_WINDOW, configs[0][1], 1'b0);
    apb_write(CHI2_CUT, configs[0][2], 1'b0);
    check_windows(0);
    apb_write(CTRL, 32'h1, 1'b0);
    check_running();
    wait_complete();
    finish_run(0);
  endtask

  task automatic test_disable();
    int stop;
    int low;
    int high;
    int waited;
    int lane;

    load_case("random");
    layer_gap      = '{0, 45, 75, 20};
    lane_ready_pct = '{80, 90, 70, 85};
    lane_burst     = '{20, 0, 20, 0};
    check_idle_after_reset();
    start_case();

    // Streams apart, inside the case, with a dense doublet in flight
    wait_flight(lane);
    waited = 0;
    while (!(max_started() != min_started() && max_started() >= 1 && max_started() <= regions - 2)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200000) begin
        bench_fail("the streams never reached different regions");
      end
    end
    if (got[lane] >= lane_through(lane, flight_region) - FLIGHT_WORDS) begin
      bench_fail($sformatf("region %0d was nearly done on lane %0d before the streams came apart", flight_region,
                           lane));
    end
    $display("disable at cycle %0d: layers in regions %0d %0d %0d %0d (started), took %0d %0d %0d %0d", cycle,
             started[0], started[1], started[2], started[3], taken[0], taken[1], taken[2], taken[3]);
    low = max_started();
    apb_write(CTRL, 32'h0, 1'b0);
    high = max_started();
    wait_idle(stop);
    $display("stop region %0d, started regions %0d to %0d during the write", stop, low, high);
    if (stop < low || stop > high) begin
      bench_fail($sformatf("stop region %0d, started regions were %0d to %0d during the write", stop, low,
                           high));
    end
    check_stopped(stop, "after the disable");
    repeat (200) @(posedge core_clk);
    check_stopped(stop, "idle after the disable");
    for (int l = 0; l < 4; l++) begin
      if (taken[l] < layer_count(l) && !hit_valid[l]) begin
        bench_fail($sformatf("layer %0d driver not offering after the stop", l));
      end
    end
    apb_write(CTRL, 32'h1, 1'b0);
    check_running();
    wait_complete();
    finish_run(0);
  endtask

  // Windows of up to 256 hits, lists that end inside a window, stale bank slots and timed regions
  task automatic test_dense();
    load_case("dense");
    check_idle_after_reset();
    start_case();
    complete_case();
    report_profiles();
    finish_run(0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  function automatic int default_seed(input string name);
    case (name)
      "small":      return 3;
      "limits":     return 4;
      "apb":        return 5;
      "core_reset": return 6;
      "apb_reset":  return 7;
      "disable":    return 8;
      "reconfig":   return 9;
      "dense":      return 10;
      default:      return 1;
    endcase
  endfunction

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = default_seed(test_name);
    end
    reset_start();
    restart_all();
    $display("test %s, seed %0d, core_clk %0.6f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "random":     test_stream("random", 60, 40, 40);
      "lane_stall": test_lane_stall();
      "small":      test_stream("small", 50, 85, 0);
      "limits":     test_stream("limits", 40, 50, 30);
      "reconfig":   test_stream("reconfig", 30, 70, 20);
      "rate":       test_rate();
      "apb":        test_apb();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "disable":    test_disable();
      "dense":      test_dense();
      default:      bench_fail("unknown test");
    endcase
  end

endmodule
