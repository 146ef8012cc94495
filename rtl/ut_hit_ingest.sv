// ============================================================================
// ut_hit_ingest.sv : hit pin flops, skid buffer, region framing
// ============================================================================
module ut_hit_ingest
  import ut_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,   // falls one edge ahead of rst_n

  input  logic                pin_valid,
  output logic                pin_ready,
  input  logic [HIT_W-1:0]    pin_data,
  input  logic                pin_eor,

  input  logic                run_i,
  input  logic                limit_en_i,
  input  logic [REGION_W-1:0] limit_region_i,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [HIT_W-1:0]    out_data,
  output logic                out_eor,

  output logic [REGION_W-1:0] region_o,
  output logic                started_o,
  output logic                overflow_o,
  output logic                idle_o
);

  // ==========================================================================
  // Pin flops
  // ==========================================================================
  logic             ready_q;
  logic             transfer;
  logic             take_q;
  logic [HIT_W-1:0] pin_data_q;
  logic             pin_eor_q;

  assign transfer = pin_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= pin_data;
    pin_eor_q  <= pin_eor;
  end

  // ==========================================================================
  // Region framing
  // ==========================================================================
  // The region is counted behind the pin flop to keep the pins off the
  // incrementer. The stop rule adds the word in the pin flop back in.
  logic [REGION_W-1:0] region_q;
  logic [REGION_W-1:0] region_next;
  logic                started_q;
  logic                pin_ends_region;
  logic [REGION_W-1:0] pin_region;

  assign region_next     = region_q + 1'b1;
  assign pin_ends_region = take_q & pin_eor_q;
  assign pin_region      = pin_ends_region ? region_next : region_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_q  <= '0;
      started_q <= 1'b0;
    end else if (take_q) begin
      region_q  <= pin_region;
      started_q <= !pin_eor_q;
    end
  end

  assign region_o  = region_q;
  assign started_o = started_q;

  // Hit count and overflow drop
  logic [LIST_W-1:0] hit_count_q;
  logic              region_full;
  logic              drop;
  logic              keep;

  assign region_full = hit_count_q[LIST_W-1];
  assign drop        = take_q & !pin_eor_q & region_full;
  assign keep        = take_q & !drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count_q <= '0;
    end else if (take_q) begin
      if (pin_eor_q) begin
        hit_count_q <= '0;
      end else if (!region_full) begin
        hit_count_q <= hit_count_q + 1'b1;
      end
    end
  end

  assign overflow_o = drop;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  // The pin flop is read directly while the buffer is empty, so two entries
  // cover the two words in flight behind the registered ready. A kept word is
  // always written at the write pointer, to keep out_ready off the data.
  logic [1:0][HIT_W:0] skid_q;
  logic                write_ptr_q;
  logic                read_ptr_q;
  logic [1:0]          skid_count_q;
  logic                buffered;
  logic                pop;
  logic                push;
  logic                drain;

  assign buffered  = skid_count_q != 2'd0;
  assign out_valid = buffered | keep;
  assign out_data  = buffered ? skid_q[read_ptr_q][HIT_W-1:0] : pin_data_q;
  assign out_eor   = buffered ? skid_q[read_ptr_q][HIT_W] : pin_eor_q;
  assign pop       = out_valid & out_ready;
  assign push      = keep & (buffered | !out_ready);
  assign drain     = buffered & out_ready;

  always_ff @(posedge clk) begin
    if (keep) begin
      skid_q[write_ptr_q] <= {pin_eor_q, pin_data_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= 1'b0;
      read_ptr_q   <= 1'b0;
      skid_count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (drain) begin
        read_ptr_q <= !read_ptr_q;
      end
      skid_count_q <= skid_count_q + {1'b0, push} - {1'b0, drain};
    end
  end

  assign idle_o = !buffered & !take_q;

  // ==========================================================================
  // Ready
  // ==========================================================================
  // Words held after this cycle plus the one in the pin flop next cycle must
  // leave room for a transfer in the next cycle with no pop from then on.
  logic [1:0]          held;
  logic                space_idle;
  logic                space_taken;
  logic [REGION_W-1:0] limit_diff;
  logic                at_limit;
  logic                past_limit;
  logic                stop_past;
  logic                stop_end;
  (* keep *) logic     ready_idle;
  (* keep *) logic     ready_hit;
  (* keep *) logic     ready_end;
  logic                ready_next;

  assign held        = skid_count_q + {1'b0, keep};
  assign space_idle  = pop ? (held <= 2'd2) : (held <= 2'd1);
  assign space_taken = pop ? (held <= 2'd1) : (held == 2'd0);

  // Stop rule, region minus limit as a signed 8-bit difference
  assign limit_diff = pin_region - limit_region_i;
  assign at_limit   = limit_diff == '0;
  assign past_limit = !limit_diff[REGION_W-1] & !at_limit;
  assign stop_past  = limit_en_i & past_limit;
  assign stop_end   = limit_en_i & (past_limit | at_limit);

  // The pins arrive 580 ps into the cycle, so pin_valid and pin_eor only
  // select between terms that already hold the reset. The terms are kept
  // as nets, because ABC times every input from 0 and had folded the pins
  // seven gates deep into them. port_rst_n falls one edge before rst_n, so
  // the ready is low in the cycle whose closing edge resets the ingest.
  assign ready_idle = rst_n & port_rst_n & run_i & space_idle & !stop_past;
  assign ready_hit  = rst_n & port_rst_n & run_i & space_taken & !stop_past;
  assign ready_end  = rst_n & port_rst_n & run_i & space_taken & !stop_end;
  assign ready_next = !transfer ? ready_idle : pin_eor ? ready_end : ready_hit;

  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

  assign pin_ready = ready_q;

endmodule
