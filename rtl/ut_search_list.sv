// ============================================================================
// ut_search_list.sv : lower-bound search and block reads on one list
// ============================================================================
module ut_search_list
  import ut_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Ring control
  input  logic                        active_valid,
  input  logic [3:0]                  active_step,
  input  logic [$clog2(ENTRIES)-1:0]  active_entry,
  input  logic                        wait_valid,
  input  logic [3:0]                  wait_step,
  input  logic [LIST_W-1:0]           wait_length,
  input  logic                        dispatch,
  input  logic [POS_W-1:0]            head_lower,
  input  logic [POS_W-1:0]            head_upper,
  input  logic                        resume,
  input  logic [$clog2(ENTRIES)-1:0]  resume_entry,
  input  logic                        resume_restart,
  input  logic                        resume_collect,

  // Bank read
  input  logic                        read_buf,
  input  logic [POS_W-1:0]            rdata0,
  input  logic [POS_W-1:0]            rdata1,
  output logic [7:0]                  read_addr,

  // Block state of the active slot
  output logic                        collect_o,
  output logic [2:0]                  total_o,

  // Window hit of the active slot, registered
  output logic                        hit_o,
  output logic [POS_W-1:0]            hit_pos_o,
  output logic [1:0]                  hit_index_o,
  output logic [2:0]                  hit_total_o,
  output logic                        hit_count_we_o
);

  localparam int SLOT_W  = LIST_W;
  localparam int ENTRY_W = $clog2(ENTRIES);

  localparam logic [SLOT_W-1:0] FIRST_PROBE = SLOT_W'((MAX_HITS / 2) - 1);

  logic [POS_W-1:0]   data_q;

  logic [POS_W-1:0]   act_lower_q;
  logic [POS_W-1:0]   act_upper_q;
  logic [SLOT_W-1:0]  act_next_ge_q;
  logic [SLOT_W-1:0]  act_next_lt_q;
  logic               act_past_q;
  logic [2:0]         act_count_q;
  logic [SLOT_W-1:0]  act_slot_q;
  logic [SLOT_W-1:0]  act_start_q;
  logic               act_collect_q;
  logic               act_any_ge_q;
  logic               act_held_in_q;
  logic [POS_W-1:0]   act_held_pos_q;

  logic [POS_W-1:0]   wait_lower_q;
  logic [POS_W-1:0]   wait_upper_q;
  logic [SLOT_W-1:0]  wait_slot_q;
  logic [2:0]         wait_count_q;
  logic [SLOT_W-1:0]  wait_start_q;
  logic               wait_collect_q;
  logic               wait_any_ge_q;
  logic               wait_held_in_q;
  logic [POS_W-1:0]   wait_held_pos_q;

  logic [ENTRIES-1:0][POS_W-1:0]   park_lower_q;
  logic [ENTRIES-1:0][POS_W-1:0]   park_upper_q;
  logic [ENTRIES-1:0][SLOT_W-1:0]  park_slot_q;
  logic [ENTRIES-1:0][SLOT_W-1:0]  park_start_q;

  logic               hit_q;
  logic [POS_W-1:0]   hit_pos_q;
  logic [1:0]         hit_index_q;
  logic [2:0]         hit_total_q;
  logic               hit_count_we_q;

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_ff @(posedge clk) begin
    data_q <= read_buf ? rdata1 : rdata0;
  end

  // ==========================================================================
  // Active slot: compare and next address
  // ==========================================================================
  // The engine's two search contexts take turns in the active slot, which
  // owns the banks for the cycle, and the waiting slot, whose read is in
  // flight. Critical path: data_q, 16-bit compare, address mux, bank
  // address pins. Outside the probes both candidates are equal, so the
  // compare result steers the mux harmlessly there.
  logic              above_lower;
  logic              below_upper;
  logic              ge;
  logic [SLOT_W-1:0] next_slot;
  logic              probe_step;
  logic              last_probe;
  logic              block_step;
  logic              held_in;
  logic [POS_W-1:0]  held_pos;
  logic              hit;
  logic [POS_W-1:0]  hit_pos;
  logic [2:0]        hit_total;

  assign above_lower = $signed(data_q) >= $signed(act_lower_q);
  assign below_upper = $signed(data_q) <= $signed(act_upper_q);
  assign ge          = act_past_q | above_lower;
  assign next_slot   = ge ? act_next_ge_q : act_next_lt_q;
  assign read_addr   = next_slot[7:0];

  assign probe_step  = active_valid & (active_step <= STEP_LAST_PROBE);
  assign last_probe  = active_valid & (active_step == STEP_LAST_PROBE);
  assign block_step  = active_valid & (active_step > STEP_LAST_PROBE) & (active_step != STEP_PASS_READ);

  // The last probe that compared greater-or-equal holds slot r, which is
  // the first slot of block 0, so it needs no read of its own
  assign held_in  = ge ? ~act_past_q & below_upper : act_held_in_q;
  assign held_pos = ge ? data_q : act_held_pos_q;

  assign hit       = last_probe ? held_in
                   : block_step & act_collect_q & ~act_past_q & above_lower & below_upper;
  assign hit_pos   = last_probe ? held_pos : data_q;
  assign hit_total = act_count_q + 3'(hit);

  assign collect_o = act_collect_q;
  assign total_o   = hit_total;

  always_ff @(posedge clk) begin
    if (dispatch) begin
      wait_lower_q    <= head_lower;
      wait_upper_q    <= head_upper;
      wait_slot_q     <= FIRST_PROBE;
      wait_count_q    <= '0;
      wait_collect_q  <= 1'b1;
      wait_any_ge_q   <= 1'b0;
      wait_held_in_q  <= 1'b0;
    end else if (resume) begin
      wait_lower_q    <= park_lower_q[resume_entry];
      wait_upper_q    <= park_upper_q[resume_entry];
      wait_slot_q     <= resume_restart ? park_start_q[resume_entry] : park_slot_q[resume_entry];
      wait_count_q    <= '0;
      wait_collect_q  <= resume_collect;
      wait_any_ge_q   <= 1'b0;
      wait_held_in_q  <= 1'b0;
    end else begin
      wait_lower_q    <= act_lower_q;
      wait_upper_q    <= act_upper_q;
      wait_slot_q     <= next_slot;
      wait_count_q    <= hit_total;
      wait_collect_q  <= act_collect_q;
      wait_any_ge_q   <= act_any_ge_q | (probe_step & ge);
      wait_held_in_q  <= (probe_step & ge) ? ~act_past_q & below_upper : act_held_in_q;
    end
  end

  always_ff @(posedge clk) begin
    wait_held_pos_q <= (probe_step & ge) ? data_q : act_held_pos_q;
    wait_start_q    <= resume ? park_start_q[resume_entry] : act_start_q;
  end

  // Hits leave through a register, off the address path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q          <= 1'b0;
      hit_count_we_q <= 1'b0;
    end else begin
      hit_q          <= hit;
      hit_count_we_q <= (last_probe | block_step) & act_collect_q;
    end
  end

  always_ff @(posedge clk) begin
    hit_pos_q   <= hit_pos;
    hit_index_q <= act_count_q[1:0];
    hit_total_q <= hit_total;
  end

  assign hit_o          = hit_q;
  assign hit_pos_o      = hit_pos_q;
  assign hit_index_o    = hit_index_q;
  assign hit_total_o    = hit_total_q;
  assign hit_count_we_o = hit_count_we_q;

  // ==========================================================================
  // Parked blocks
  // ==========================================================================
  // Every block pair's end saves where the list goes on, in the parking
  // place of the doublet's result entry. The engine marks it valid only
  // when a further block pair follows.
  logic pass_end;

  assign pass_end = active_valid & ((active_step == STEP_FIRST_END) | (active_step == STEP_PASS_END));

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (pass_end && active_entry == ENTRY_W'(e)) begin
        park_lower_q[e] <= act_lower_q;
        park_upper_q[e] <= act_upper_q;
        park_slot_q[e]  <= act_collect_q ? act_slot_q + SLOT_W'(1) : act_slot_q;
        park_start_q[e] <= act_start_q;
      end
    end
  end

  // ==========================================================================
  // Waiting slot: candidates for the next step
  // ==========================================================================
  // Probe s reads slot p = r + 2h - 1, with base r and h = 2^(6-s). The
  // next probe is then r + h - 1 = p - h if p compares greater-or-equal,
  // and p + h otherwise, so the base need not be kept. After the last probe
  // (p = r) the first read is r + 1 when a probe compared greater-or-equal,
  // since that probe holds slot r, and slot 255 otherwise. Block slots then
  // follow one by one, a list that sits out a block pair keeps its slot,
  // and a free context points at the first probe.
  logic [SLOT_W-1:0] half;
  logic [SLOT_W-1:0] next_ge;
  logic [SLOT_W-1:0] next_lt;
  logic [SLOT_W-1:0] step_on;

  assign step_on = wait_collect_q ? wait_slot_q + SLOT_W'(1) : wait_slot_q;

  always_comb begin
    half    = SLOT_W'(MAX_HITS / 4) >> wait_step;
    next_ge = FIRST_PROBE;
    next_lt = FIRST_PROBE;
    if (wait_valid) begin
      if (wait_step < STEP_LAST_PROBE) begin
        next_ge = wait_slot_q - half;
        next_lt = wait_slot_q + half;
      end else if (wait_step == STEP_LAST_PROBE) begin
        next_ge = wait_slot_q + SLOT_W'(1);
        next_lt = wait_any_ge_q ? wait_slot_q + SLOT_W'(2) : wait_slot_q + SLOT_W'(1);
      end else if (wait_step == STEP_PASS_READ) begin
        next_ge = wait_slot_q;
        next_lt = wait_slot_q;
      end else if (wait_step != STEP_FIRST_END && wait_step != STEP_PASS_END) begin
        next_ge = step_on;
        next_lt = step_on;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_next_ge_q <= FIRST_PROBE;
      act_next_lt_q <= FIRST_PROBE;
    end else begin
      act_next_ge_q <= next_ge;
      act_next_lt_q <= next_lt;
    end
  end

  // A slot at or past the list length compares greater-or-equal and is
  // never a hit. Block 0 starts at r, one below the first read when a
  // probe holds slot r.
  always_ff @(posedge clk) begin
    act_lower_q    <= wait_lower_q;
    act_upper_q    <= wait_upper_q;
    act_past_q     <= wait_slot_q >= wait_length;
    act_count_q    <= wait_count_q;
    act_slot_q     <= wait_slot_q;
    act_collect_q  <= wait_collect_q;
    act_any_ge_q   <= wait_any_ge_q;
    act_held_in_q  <= wait_held_in_q;
    act_held_pos_q <= wait_held_pos_q;
    act_start_q    <= (wait_step == 4'(STEP_LAST_PROBE + 1)) ? wait_slot_q - SLOT_W'(wait_any_ge_q)
                                                             : wait_start_q;
  end

endmodule
