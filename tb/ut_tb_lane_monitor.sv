// ============================================================================
// ut_tb_lane_monitor.sv : track lane checker and ready source
// ============================================================================
module ut_tb_lane_monitor #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        sample,
  input  logic [31:0] cycle,
  input  int          ready_pct,
  input  int          burst,
  input  logic        hold,
  input  logic        check_en,
  input  logic        stable_en,
  input  logic        valid,
  input  logic        eor,
  input  logic [63:0] data,
  output logic        ready,
  output int          got,
  output int          region
);

  localparam int DEPTH       = 131072;
  localparam int MAX_REGIONS = 256;

  // Expected words
  logic [67:0] words [DEPTH];
  int          count;
  int          regions;
  int          region_end [MAX_REGIONS];

  // End-of-region cycles and the largest count taken, for the dense-region figures
  logic [31:0] eor_cycle [MAX_REGIONS];
  logic [31:0] max_count;

  logic        pending;
  logic        pending_eor;
  logic [63:0] pending_data;
  logic        next_ready;
  int          run_left;
  logic [31:0] rng;

  function automatic logic [31:0] next_rand(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  initial begin
    ready        = 1'b0;
    next_ready   = 1'b0;
    run_left     = 0;
    got          = 0;
    region       = 0;
    count        = 0;
    regions      = 0;
    pending      = 1'b0;
    pending_eor  = 1'b0;
    pending_data = '0;
    max_count    = '0;
    rng          = 32'h7654_3211 + 32'h0303_0303 * LANE;
  end

  task automatic fail(input string msg);
    $display("BENCH FAIL: lane %0d: %s", LANE, msg);
    $finish;
    forever begin
      @(posedge clk);
    end
  endtask

  function automatic string describe(input logic word_eor, input logic [63:0] word);
    if (word_eor) begin
      return $sformatf("eor=1 data=%016h (count %0d, tag %0d)", word, word[47:16], word[3:0]);
    end
    return $sformatf("eor=0 data=%016h (X %0d, TX %0d, Y %0d, chi2 %0d, tag %0d)", word,
                     $signed(word[63:48]), $signed(word[47:32]), $signed(word[31:16]), word[15:4],
                     word[3:0]);
  endfunction

  // Case loading
  task automatic load(input string path, input int expected, input int region_count);
    if (expected < 1 || expected > DEPTH) begin
      fail($sformatf("%s: %0d words, outside 1 to %0d", path, expected, DEPTH));
    end

    // Lines left at all ones show a missing or short file
    for (int i = 0; i < DEPTH; i++) begin
      words[i] = '1;
    end
    $readmemh(path, words);
    count   = expected;
    regions = 0;
    for (int i = 0; i < expected; i++) begin
      if (words[i][67:65] != 3'b000) begin
        fail($sformatf("%s line %0d: missing or bad word %017h", path, i, words[i]));
      end
      if (words[i][64]) begin
        if (regions < MAX_REGIONS) begin
          region_end[regions] = i;
        end
        regions++;
      end
    end
    if (regions != region_count) begin
      fail($sformatf("%s: %0d end-of-region words, meta gives %0d regions", path, regions,
                     region_count));
    end
  endtask

  task automatic restart(input logic [31:0] seed);
    got       = 0;
    region    = 0;
    pending   = 1'b0;
    max_count = '0;
    rng       = next_rand(seed ^ (32'h85EB_CA6B * (LANE + 1)) | 32'h1);
  endtask

  // Words expected through the end-of-region word of region r
  function automatic int through(input int r);
    if (r < 0) begin
      return 0;
    end
    if (r >= regions) begin
      return count;
    end
    return region_end[r] + 1;
  endfunction

  // Order, contents and hold checks just before the edge, ready driven after it
  always @(posedge sample) begin
    if (check_en) begin
      if (stable_en && pending && !(valid && eor == pending_eor && data == pending_data)) begin
        fail($sformatf("cycle %0d: word %0d dropped or changed while not ready, held %s, now valid=%0d %s",
                       cycle, got, describe(pending_eor, pending_data), valid, describe(eor, data)));
      end
      if (valid && ready) begin
        if (got >= count) begin
          fail($sformatf("cycle %0d: extra word %0d after the %0d expected, got %s", cycle, got, count,
                         describe(eor, data)));
        end
        else if ({eor, data} != words[got][64:0]) begin
          fail($sformatf("cycle %0d: region %0d word %0d (index %0d in region): expected %s, got %s",
                         cycle, region, got, got - through(region - 1),
                         describe(words[got][64], words[got][63:0]), describe(eor, data)));
        end
        if (eor) begin
          if (region < MAX_REGIONS) begin
            eor_cycle[region] = cycle;
          end
          if (data[47:16] > max_count) begin
            max_count = data[47:16];
          end
          region++;
        end
        got++;
      end
    end
    pending      = valid && !ready;
    pending_eor  = eor;
    pending_data = data;

    // Ready per cycle, or in runs of 1 to burst cycles
    rng = next_rand(rng);
    if (burst <= 0) begin
      next_ready = (rng % 100) < ready_pct;
    end
    else begin
      if (run_left <= 0) begin
        next_ready = (rng % 100) < ready_pct;
        rng        = next_rand(rng);
        run_left   = 1 + int'(rng % 32'(burst));
      end
      run_left--;
    end
  end

  always @(negedge clk) begin
    ready <= next_ready && !hold;
  end

endmodule
