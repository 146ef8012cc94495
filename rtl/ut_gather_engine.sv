// ============================================================================
// ut_gather_engine.sv : stereo search, window reads and quadruplet issue
// ============================================================================
module ut_gather_engine
  import ut_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Bank write ports from the bank writer
  input  logic                                wr_u_en,
  input  logic                                wr_u_buf,
  input  logic [7:0]                          wr_u_addr,
  input  logic [HIT_W-1:0]                    wr_u_data,
  input  logic                                wr_v_en,
  input  logic                                wr_v_buf,
  input  logic [7:0]                          wr_v_addr,
  input  logic [HIT_W-1:0]                    wr_v_data,

  // Buffer state
  input  logic [1:0]                          list_ready,
  input  logic [2*LIST_W-1:0]                 u_len,
  input  logic [2*LIST_W-1:0]                 v_len,
  output logic                                done_o,

  // Doublets and shares from the queue
  input  logic                                dbl_valid,
  output logic                                dbl_ready,
  input  logic [DOUBLET_W-1:0]                dbl_data,
  input  logic                                share_valid,
  output logic                                share_ready,
  input  logic [SHARE_W-1:0]                  share,

  // Kick table and configuration
  output logic [BIN_W-1:0]                    kick_bin,
  input  logic [POS_W-1:0]                    kick_ty,
  input  logic [WINDOW_W-1:0]                 stereo_window,

  // Lanes
  output logic [LANES_PER_ENGINE-1:0]         quad_valid,
  output logic [LANES_PER_ENGINE-1:0]         quad_eor,
  output logic [LANES_PER_ENGINE*QUAD_W-1:0]  quad_data,
  input  logic [LANES_PER_ENGINE-1:0]         credit_i,

  output logic                                idle_o
);

  // Pointers wrap, so the depth is a power of two
  localparam int RESULT_DEPTH = 4;
  localparam int ENTRY_W      = $clog2(RESULT_DEPTH);
  localparam int LANE_W       = (LANES_PER_ENGINE > 1) ? $clog2(LANES_PER_ENGINE) : 1;
  localparam int CREDIT_W     = $clog2(LANE_CREDITS + 1);

  // ==========================================================================
  // Intake
  // ==========================================================================
  logic                 head_valid;
  logic                 head_doublet;
  logic [TAG_W-1:0]     head_tag;
  logic [POS_W-1:0]     head_x0;
  logic [POS_W-1:0]     head_x3;
  logic [POS_W-1:0]     head_ty;
  logic [POS_W-1:0]     head_u_lower;
  logic [POS_W-1:0]     head_u_upper;
  logic [POS_W-1:0]     head_v_lower;
  logic [POS_W-1:0]     head_v_upper;
  logic                 dispatch;
  logic                 marker_take;
  logic                 intake_idle;

  ut_engine_intake u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .dbl_valid     (dbl_valid),
    .dbl_ready     (dbl_ready),
    .dbl_data      (dbl_data),
    .share_valid   (share_valid),
    .share_ready   (share_ready),
    .share         (share),
    .kick_bin      (kick_bin),
    .kick_ty       (kick_ty),
    .stereo_window (stereo_window),
    .head_valid    (head_valid),
    .head_doublet  (head_doublet),
    .head_tag      (head_tag),
    .head_x0       (head_x0),
    .head_x3       (head_x3),
    .head_ty       (head_ty),
    .head_u_lower  (head_u_lower),
    .head_u_upper  (head_u_upper),
    .head_v_lower  (head_v_lower),
    .head_v_upper  (head_v_upper),
    .take_doublet  (dispatch),
    .take_marker   (marker_take),
    .idle_o        (intake_idle)
  );

  // ==========================================================================
  // Buffer state
  // ==========================================================================
  // spent_q marks a buffer whose region this engine has finished. It clears
  // once list_ready is seen low, that is once the writer has released the
  // buffer, so a list_ready still high for the finished region is not taken
  // for the region two ahead.
  logic [1:0]                ready_q;
  logic [1:0]                spent_q;
  logic [1:0]                buffer_ok;
  logic [1:0][LIST_W-1:0]    u_length;
  logic [1:0][LIST_W-1:0]    v_length;

  logic                      marker_q;
  logic                      marker_alone_q;
  logic [TAG_W-1:0]          marker_tag_q;
  logic [ENTRY_W-1:0]        marker_entry_q;
  logic                      marker_done;
  logic                      done_q;

  assign u_length  = u_len;
  assign v_length  = v_len;
  assign buffer_ok = ready_q & ~spent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      spent_q <= '0;
    end else begin
      ready_q <= list_ready;
      for (int b = 0; b < 2; b++) begin
        if (marker_done && marker_tag_q[0] == 1'(b)) begin
          spent_q[b] <= 1'b1;
        end else if (!ready_q[b]) begin
          spent_q[b] <= 1'b0;
        end
      end
    end
  end

  // Result entries
  logic [RESULT_DEPTH-1:0]                             ent_eor_q;
  logic [RESULT_DEPTH-1:0]                             ent_eor_after_q;
  logic [RESULT_DEPTH-1:0]                             ent_ready_q;
  logic [RESULT_DEPTH-1:0][TAG_W-1:0]                  ent_tag_q;
  logic [RESULT_DEPTH-1:0][POS_W-1:0]                  ent_x0_q;
  logic [RESULT_DEPTH-1:0][POS_W-1:0]                  ent_x3_q;
  logic [RESULT_DEPTH-1:0][POS_W-1:0]                  ent_ty_q;
  logic [RESULT_DEPTH-1:0][BLOCK_HITS-1:0][POS_W-1:0]  ent_u_q;
  logic [RESULT_DEPTH-1:0][BLOCK_HITS-1:0][POS_W-1:0]  ent_v_q;
  logic [RESULT_DEPTH-1:0][2:0]                        ent_u_count_q;
  logic [RESULT_DEPTH-1:0][2:0]                        ent_v_count_q;
  logic [RESULT_DEPTH-1:0]                             ent_drain_q;

  // Parked doublets, one place per result entry
  logic [RESULT_DEPTH-1:0]                             park_valid_q;
  logic [RESULT_DEPTH-1:0]                             park_u_more_q;
  logic [RESULT_DEPTH-1:0]                             park_v_more_q;

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // The result entry of a doublet is allocated at dispatch, so issue order
  // is dispatch order and a search never waits for room. A region end is
  // joined to the entry of the region's last doublet while that entry is
  // not yet ready. Otherwise (a region without doublets here, or a late
  // marker) it takes an entry of its own.
  logic                      act_valid_q;
  logic [3:0]                act_step_q;
  logic [TAG_W-1:0]          act_tag_q;
  logic [ENTRY_W-1:0]        act_entry_q;
  logic                      act_u_more_q;
  logic                      wait_valid_q;
  logic [3:0]                wait_step_q;
  logic [TAG_W-1:0]          wait_tag_q;
  logic [ENTRY_W-1:0]        wait_entry_q;
  logic                      wait_u_more_q;
  logic                      read_buf_q;

  logic [ENTRY_W-1:0]        alloc_q;
  logic [ENTRY_W-1:0]        head_q;
  logic [ENTRY_W:0]          fill_q;
  logic                      entry_room;
  logic [ENTRY_W-1:0]        alloc_last;
  logic                      marker_join;
  logic                      marker_alone;
  logic                      allocate;
  logic                      act_more;
  logic                      act_free;
  logic                      resume;
  logic                      pass_end;
  logic                      drain;
  logic                      pop;

  assign entry_room  = fill_q != (ENTRY_W+1)'(RESULT_DEPTH);
  // A parked doublet whose block pair has been issued takes the free slot
  // ahead of a new doublet
  assign pass_end    = act_valid_q & ((act_step_q == STEP_FIRST_END) | (act_step_q == STEP_PASS_END));
  assign act_more    = act_valid_q & ~pass_end;
  assign act_free    = ~act_more;
  assign resume      = act_free & park_valid_q[head_q] & ent_drain_q[head_q];
  assign dispatch    = act_free & ~resume & head_valid & head_doublet & buffer_ok[head_tag[0]] & entry_room;
  assign alloc_last   = alloc_q - ENTRY_W'(1);
  assign marker_join  = (fill_q != '0) & ~ent_eor_q[alloc_last] & ~ent_eor_after_q[alloc_last]
                      & ~ent_ready_q[alloc_last];
  assign marker_take  = head_valid & ~head_doublet & ~marker_q & buffer_ok[head_tag[0]]
                      & (marker_join | entry_room);
  assign marker_alone = marker_take & ~marker_join;
  assign allocate     = dispatch | marker_alone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= '0;
      head_q  <= '0;
      fill_q  <= '0;
    end else begin
      if (allocate) begin
        alloc_q <= alloc_q + ENTRY_W'(1);
      end
      if (pop) begin
        head_q <= head_q + ENTRY_W'(1);
      end
      fill_q <= fill_q + (ENTRY_W+1)'(allocate) - (ENTRY_W+1)'(pop);
    end
  end

  // ==========================================================================
  // Search ring
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q  <= 1'b0;
      wait_valid_q <= 1'b0;
    end else begin
      act_valid_q  <= wait_valid_q;
      wait_valid_q <= act_more | dispatch | resume;
    end
  end

  always_ff @(posedge clk) begin
    act_step_q   <= wait_step_q;
    act_tag_q    <= wait_tag_q;
    act_entry_q  <= wait_entry_q;
    act_u_more_q <= wait_u_more_q;
    if (dispatch) begin
      wait_step_q   <= '0;
      wait_tag_q    <= head_tag;
      wait_entry_q  <= alloc_q;
      wait_u_more_q <= 1'b0;
    end else if (resume) begin
      wait_step_q   <= STEP_PASS_READ;
      wait_tag_q    <= ent_tag_q[head_q];
      wait_entry_q  <= head_q;
      wait_u_more_q <= park_u_more_q[head_q];
    end else begin
      wait_step_q   <= act_step_q + 4'd1;
      wait_tag_q    <= act_tag_q;
      wait_entry_q  <= act_entry_q;
      wait_u_more_q <= act_u_more_q;
    end
    read_buf_q <= dispatch ? head_tag[0] : act_tag_q[0];
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  // A bank is written only while its list is open, when list_ready of its
  // buffer is low and no doublet of that buffer can be dispatched. It is
  // read only from list_ready rising to this engine's done pulse, and the
  // writer opens the list again only after both engines' done pulses. So a
  // bank is never written and read in one cycle, and the address mux is
  // steered by the write enable alone.
  logic [1:0]           read_en;
  logic [1:0]           u_write;
  logic [1:0]           v_write;
  logic [7:0]           u_read_addr;
  logic [7:0]           v_read_addr;
  logic [HIT_W-1:0]     u0_rdata;
  logic [HIT_W-1:0]     u1_rdata;
  logic [HIT_W-1:0]     v0_rdata;
  logic [HIT_W-1:0]     v1_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank_select
    assign read_en[b] = (act_more & (act_tag_q[0] == 1'(b)))
                      | (dispatch & (head_tag[0] == 1'(b)));
    assign u_write[b] = wr_u_en & (wr_u_buf == 1'(b));
    assign v_write[b] = wr_v_en & (wr_v_buf == 1'(b));
  end

  ut_bank_ram u_bank_u0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (u_write[0] | read_en[0]),
    .we      (u_write[0]),
    .addr    (u_write[0] ? wr_u_addr : u_read_addr),
    .wdata   (wr_u_data),
    .rdata   (u0_rdata)
  );

  ut_bank_ram u_bank_u1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (u_write[1] | read_en[1]),
    .we      (u_write[1]),
    .addr    (u_write[1] ? wr_u_addr : u_read_addr),
    .wdata   (wr_u_data),
    .rdata   (u1_rdata)
  );

  ut_bank_ram u_bank_v0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (v_write[0] | read_en[0]),
    .we      (v_write[0]),
    .addr    (v_write[0] ? wr_v_addr : v_read_addr),
    .wdata   (wr_v_data),
    .rdata   (v0_rdata)
  );

  ut_bank_ram u_bank_v1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (v_write[1] | read_en[1]),
    .we      (v_write[1]),
    .addr    (v_write[1] ? wr_v_addr : v_read_addr),
    .wdata   (wr_v_data),
    .rdata   (v1_rdata)
  );

  // ==========================================================================
  // List searches
  // ==========================================================================
  // A further block pair re-reads u block a + 1 from its start with v block
  // 0, or keeps u block a and reads v block b + 1
  logic               u_hit;
  logic [POS_W-1:0]   u_hit_pos;
  logic [1:0]         u_hit_index;
  logic [2:0]         u_hit_total;
  logic               u_count_we;
  logic               u_collect;
  logic [2:0]         u_total;
  logic               v_hit;
  logic [POS_W-1:0]   v_hit_pos;
  logic [1:0]         v_hit_index;
  logic [2:0]         v_hit_total;
  logic               v_count_we;
  logic               v_collect;
  logic [2:0]         v_total;

  ut_search_list #(
    .ENTRIES (RESULT_DEPTH)
  ) u_search_u (
    .clk            (clk),
    .rst_n          (rst_n),
    .active_valid   (act_valid_q),
    .active_step    (act_step_q),
    .active_entry   (act_entry_q),
    .wait_valid     (wait_valid_q),
    .wait_step      (wait_step_q),
    .wait_length    (u_length[wait_tag_q[0]]),
    .dispatch       (dispatch),
    .head_lower     (head_u_lower),
    .head_upper     (head_u_upper),
    .resume         (resume),
    .resume_entry   (head_q),
    .resume_restart (1'b0),
    .resume_collect (~park_v_more_q[head_q]),
    .read_buf       (read_buf_q),
    .rdata0         (u0_rdata[HIT_W-1 -: POS_W]),
    .rdata1         (u1_rdata[HIT_W-1 -: POS_W]),
    .read_addr      (u_read_addr),
    .collect_o      (u_collect),
    .total_o        (u_total),
    .hit_o          (u_hit),
    .hit_pos_o      (u_hit_pos),
    .hit_index_o    (u_hit_index),
    .hit_total_o    (u_hit_total),
    .hit_count_we_o (u_count_we)
  );

  ut_search_list #(
    .ENTRIES (RESULT_DEPTH)
  ) u_search_v (
    .clk            (clk),
    .rst_n          (rst_n),
    .active_valid   (act_valid_q),
    .active_step    (act_step_q),
    .active_entry   (act_entry_q),
    .wait_valid     (wait_valid_q),
    .wait_step      (wait_step_q),
    .wait_length    (v_length[wait_tag_q[0]]),
    .dispatch       (dispatch),
    .head_lower     (head_v_lower),
    .head_upper     (head_v_upper),
    .resume         (resume),
    .resume_entry   (head_q),
    .resume_restart (~park_v_more_q[head_q]),
    .resume_collect (1'b1),
    .read_buf       (read_buf_q),
    .rdata0         (v0_rdata[HIT_W-1 -: POS_W]),
    .rdata1         (v1_rdata[HIT_W-1 -: POS_W]),
    .read_addr      (v_read_addr),
    .collect_o      (v_collect),
    .total_o        (v_total),
    .hit_o          (v_hit),
    .hit_pos_o      (v_hit_pos),
    .hit_index_o    (v_hit_index),
    .hit_total_o    (v_hit_total),
    .hit_count_we_o (v_count_we)
  );

  // ==========================================================================
  // Block pairs
  // ==========================================================================
  // At a block pair's end, a full v block is followed by the next v block,
  // else a full u block by the next u block with v block 0. After a pair
  // that read u, an empty block on either side ends the doublet. The
  // decision is registered, so a parked doublet is marked one cycle after
  // it left the ring.
  logic                 u_full;
  logic                 v_full;
  logic                 more;
  logic                 pend_q;
  logic [ENTRY_W-1:0]   pend_entry_q;

  assign u_full = u_total == 3'(BLOCK_HITS);
  assign v_full = v_total == 3'(BLOCK_HITS);
  assign more   = u_collect ? (u_total != '0) & (v_total != '0) & (u_full | v_full)
                            : v_full | act_u_more_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_q       <= 1'b0;
      park_valid_q <= '0;
      ent_drain_q  <= '0;
    end else begin
      pend_q <= pass_end & more;
      for (int e = 0; e < RESULT_DEPTH; e++) begin
        if (pend_q && pend_entry_q == ENTRY_W'(e)) begin
          park_valid_q[e] <= 1'b1;
        end else if (resume && head_q == ENTRY_W'(e)) begin
          park_valid_q[e] <= 1'b0;
        end
        if (drain && head_q == ENTRY_W'(e)) begin
          ent_drain_q[e] <= 1'b1;
        end else if (resume && head_q == ENTRY_W'(e)) begin
          ent_drain_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      pend_entry_q <= act_entry_q;
    end
    for (int e = 0; e < RESULT_DEPTH; e++) begin
      if (pass_end && act_entry_q == ENTRY_W'(e)) begin
        park_u_more_q[e] <= u_collect ? u_full : act_u_more_q;
        park_v_more_q[e] <= v_full;
      end
    end
  end

  // ==========================================================================
  // Region end
  // ==========================================================================
  // Every doublet of the region was dispatched before its end marker, so
  // the region is finished once neither ring slot nor a parking place
  // holds one of them.
  logic [RESULT_DEPTH-1:0] parked_here;

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_parked_here
    assign parked_here[e] = (park_valid_q[e] | (pend_q & (pend_entry_q == ENTRY_W'(e))))
                          & (ent_tag_q[e] == marker_tag_q);
  end

  assign marker_done = marker_q
                     & ~(act_valid_q & (act_tag_q == marker_tag_q))
                     & ~(wait_valid_q & (wait_tag_q == marker_tag_q))
                     & ~|parked_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      if (marker_take) begin
        marker_q <= 1'b1;
      end else if (marker_done) begin
        marker_q <= 1'b0;
      end
      done_q <= marker_done;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_take) begin
      marker_alone_q <= ~marker_join;
      marker_tag_q   <= head_tag;
      marker_entry_q <= alloc_q;
    end
  end

  assign done_o = done_q;

  // ==========================================================================
  // Result entries
  // ==========================================================================
  // Hits arrive one cycle after the block compare, so an entry becomes
  // ready one cycle after a block pair's last step. A popped or drained
  // entry clears its ready flag.
  logic                 window_q;
  logic                 window_last_q;
  logic [ENTRY_W-1:0]   window_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q      <= 1'b0;
      window_last_q <= 1'b0;
    end else begin
      window_q      <= act_valid_q & (act_step_q >= STEP_LAST_PROBE) & (act_step_q != STEP_PASS_READ);
      window_last_q <= pass_end;
    end
  end

  always_ff @(posedge clk) begin
    window_entry_q <= act_entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_ready_q <= '0;
    end else begin
      for (int e = 0; e < RESULT_DEPTH; e++) begin
        if (window_last_q && window_entry_q == ENTRY_W'(e)) begin
          ent_ready_q[e] <= 1'b1;
        end else if (marker_done && marker_alone_q && marker_entry_q == ENTRY_W'(e)) begin
          ent_ready_q[e] <= 1'b1;
        end else if ((pop || drain) && head_q == ENTRY_W'(e)) begin
          ent_ready_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RESULT_DEPTH; e++) begin
      if (allocate && alloc_q == ENTRY_W'(e)) begin
        ent_eor_q[e]       <= marker_alone;
        ent_eor_after_q[e] <= 1'b0;
        ent_tag_q[e]       <= head_tag;
      end else if (marker_take && marker_join && alloc_last == ENTRY_W'(e)) begin
        ent_eor_after_q[e] <= 1'b1;
      end
      if (dispatch && alloc_q == ENTRY_W'(e)) begin
        ent_x0_q[e] <= head_x0;
        ent_x3_q[e] <= head_x3;
        ent_ty_q[e] <= head_ty;
      end
      if (marker_alone && alloc_q == ENTRY_W'(e)) begin
        ent_u_count_q[e] <= '0;
        ent_v_count_q[e] <= '0;
      end else if (window_q && window_entry_q == ENTRY_W'(e)) begin
        if (u_hit) begin
          ent_u_q[e][u_hit_index] <= u_hit_pos;
        end
        if (v_hit) begin
          ent_v_q[e][v_hit_index] <= v_hit_pos;
        end
        if (u_count_we) begin
          ent_u_count_q[e] <= u_hit_total;
        end
        if (v_count_we) begin
          ent_v_count_q[e] <= v_hit_total;
        end
      end
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  // One pair per cycle in entry order, u-major, to lanes in turn from lane
  // 0 at each region. After the region's last pair every lane takes one
  // end-of-region token. A word goes out only against a credit of its lane.
  //
  // The head's flags and counts are copied into registers each cycle from
  // the entry that will be at the head, so the issue decision starts from
  // flops. An entry that becomes ready is seen one cycle later.
  logic [LANE_W-1:0]                           lane_q;
  logic [1:0]                                  u_index_q;
  logic [1:0]                                  v_index_q;
  logic                                        tail_q;
  logic [LANES_PER_ENGINE-1:0]                 eor_sent_q;
  logic [LANES_PER_ENGINE-1:0][CREDIT_W-1:0]   credit_q;

  logic                                        top_ready_q;
  logic                                        top_more_q;
  logic                                        top_eor_q;
  logic                                        top_eor_after_q;
  logic                                        top_empty_q;
  logic [1:0]                                  top_u_last_q;
  logic [1:0]                                  top_v_last_q;

  logic [ENTRY_W-1:0]                          head_next;
  logic                                        eor_phase;
  logic                                        pair_go;
  logic                                        pair_row_end;
  logic                                        pair_last;
  logic                                        pairs_end;
  logic                                        eor_end;
  logic [LANES_PER_ENGINE-1:0]                 credit_ok;
  logic [LANES_PER_ENGINE-1:0]                 eor_send;
  logic [LANES_PER_ENGINE-1:0]                 issue;
  logic [QUAD_W-1:0]                           pair_word;
  logic [QUAD_W-1:0]                           eor_word;

  // An entry issues its pairs, then its end-of-region tokens if it has any
  assign eor_phase = top_eor_q | tail_q;

  for (genvar lane = 0; lane < LANES_PER_ENGINE; lane++) begin : g_credit_ok
    assign credit_ok[lane] = credit_q[lane] != '0;
    assign eor_send[lane]  = top_ready_q & eor_phase & ~eor_sent_q[lane] & credit_ok[lane];
    assign issue[lane]     = (pair_go & (lane_q == LANE_W'(lane))) | eor_send[lane];
  end

  assign pair_go      = top_ready_q & ~eor_phase & ~top_empty_q & credit_ok[lane_q];
  assign pair_row_end = v_index_q == top_v_last_q;
  assign pair_last    = pair_row_end & (u_index_q == top_u_last_q);
  assign pairs_end    = top_ready_q & ~eor_phase & (top_empty_q | (pair_go & pair_last));
  assign eor_end      = top_ready_q & eor_phase & (&(eor_sent_q | eor_send));
  assign drain        = pairs_end & top_more_q;
  assign pop          = eor_end | (pairs_end & ~top_more_q & ~top_eor_after_q);
  assign head_next    = pop ? head_q + ENTRY_W'(1) : head_q;

  // A drained entry waits for its next block pair, so its ready flag is
  // not copied in the cycle that clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_ready_q <= 1'b0;
    end else begin
      top_ready_q <= ent_ready_q[head_next] & ~drain;
    end
  end

  always_ff @(posedge clk) begin
    top_more_q      <= park_valid_q[head_next];
    top_eor_q       <= ent_eor_q[head_next];
    top_eor_after_q <= ent_eor_after_q[head_next];
    top_empty_q     <= (ent_u_count_q[head_next] == '0) | (ent_v_count_q[head_next] == '0);
    top_u_last_q    <= 2'(ent_u_count_q[head_next] - 3'd1);
    top_v_last_q    <= 2'(ent_v_count_q[head_next] - 3'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_q     <= '0;
      u_index_q  <= '0;
      v_index_q  <= '0;
      tail_q     <= 1'b0;
      eor_sent_q <= '0;
    end else begin
      if (pair_go) begin
        lane_q <= (lane_q == LANE_W'(LANES_PER_ENGINE - 1)) ? '0 : lane_q + LANE_W'(1);
        if (pair_row_end) begin
          v_index_q <= '0;
          u_index_q <= pair_last ? 2'd0 : u_index_q + 2'd1;
        end else begin
          v_index_q <= v_index_q + 2'd1;
        end
      end
      if (pairs_end && !top_more_q && top_eor_after_q) begin
        tail_q <= 1'b1;
      end
      if (eor_end) begin
        lane_q     <= '0;
        tail_q     <= 1'b0;
        eor_sent_q <= '0;
      end else begin
        eor_sent_q <= eor_sent_q | eor_send;
      end
    end
  end

  assign pair_word = {ent_x0_q[head_q],
                      ent_x3_q[head_q],
                      ent_u_q[head_q][u_index_q],
                      ent_v_q[head_q][v_index_q],
                      ent_ty_q[head_q],
                      ent_tag_q[head_q]};
  assign eor_word  = {{(QUAD_W-TAG_W){1'b0}}, ent_tag_q[head_q]};

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES_PER_ENGINE; lane++) begin
        credit_q[lane] <= CREDIT_W'(LANE_CREDITS);
      end
    end else begin
      for (int lane = 0; lane < LANES_PER_ENGINE; lane++) begin
        if (credit_i[lane] && !issue[lane]) begin
          credit_q[lane] <= credit_q[lane] + CREDIT_W'(1);
        end else if (!credit_i[lane] && issue[lane]) begin
          credit_q[lane] <= credit_q[lane] - CREDIT_W'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Lane registers
  // ==========================================================================
  // These feed the fit lanes directly and are placed next to them, so no
  // logic may follow them.
  logic [LANES_PER_ENGINE-1:0]               quad_valid_q;
  logic [LANES_PER_ENGINE-1:0]               quad_eor_q;
  logic [LANES_PER_ENGINE-1:0][QUAD_W-1:0]   quad_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid_q <= '0;
      quad_eor_q   <= '0;
    end else begin
      quad_valid_q <= issue;
      quad_eor_q   <= eor_send;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES_PER_ENGINE; lane++) begin
      if (issue[lane]) begin
        quad_data_q[lane] <= eor_phase ? eor_word : pair_word;
      end
    end
  end

  assign quad_valid = quad_valid_q;
  assign quad_eor   = quad_eor_q;
  assign quad_data  = quad_data_q;

  assign idle_o = intake_idle & ~act_valid_q & ~wait_valid_q & ~marker_q & ~pend_q & ~|park_valid_q
                & (fill_q == '0) & ~|quad_valid_q;

endmodule
