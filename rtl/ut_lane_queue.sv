// ============================================================================
// ut_lane_queue.sv : 16-entry lane output queue with registered head
// ============================================================================
// The queue holds LANE_CREDITS words: the head register, which drives the
// port, and LANE_CREDITS - 1 slots behind it. A word enters only against one
// of the engine's credits, which returns after the word has left, so the
// queue cannot overflow and has no full flag. A slot holds a word only while
// the head is valid, so the slots never hold more than LANE_CREDITS - 1.
module ut_lane_queue
  import ut_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,   // falls one edge ahead of rst_n
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_eor,
  input  logic [TRACK_W-1:0] in_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic               out_eor,
  output logic [TRACK_W-1:0] out_data
);

  localparam int SLOTS   = LANE_CREDITS - 1;
  localparam int FILL_W = $clog2(SLOTS + 1);

  logic [SLOTS-1:0][TRACK_W:0] slot_data;
  logic [SLOTS-1:0]            write_slot_q;
  logic [SLOTS-1:0]            read_slot_q;
  logic [FILL_W-1:0]          count_q;
  logic                        head_valid_q;
  logic [TRACK_W:0]            head_inverse_q;

  logic                        slots_empty;
  logic                        head_load;
  logic [FILL_W-1:0]           count_if_load;
  logic [FILL_W-1:0]           count_if_stay;
  logic                        write_if_load;
  logic [TRACK_W:0]            slot_read;

  // ==========================================================================
  // Control
  // ==========================================================================
  // out_ready only decides whether the head loads, and that choice is made
  // last. The slot write does not depend on it: a word that goes straight to
  // the head is also written to its slot, and the write pointer then stays.
  assign slots_empty = (count_q == '0);
  assign head_load   = ~head_valid_q | out_ready;

  assign count_if_load = slots_empty ? count_q : count_q + FILL_W'(in_valid) - 1'b1;
  assign count_if_stay = count_q + FILL_W'(in_valid);
  assign write_if_load = in_valid & ~slots_empty;

  // One-hot slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= SLOTS'(1);
      read_slot_q  <= SLOTS'(1);
      count_q      <= '0;
    end else begin
      if (head_load ? write_if_load : in_valid) begin
        write_slot_q <= {write_slot_q[SLOTS-2:0], write_slot_q[SLOTS-1]};
      end
      if (head_load && !slots_empty) begin
        read_slot_q <= {read_slot_q[SLOTS-2:0], read_slot_q[SLOTS-1]};
      end
      count_q <= head_load ? count_if_load : count_if_stay;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================
  // Each slot is clocked only when it is written, which saves the hold
  // multiplexer of every bit.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic             slot_clk;
    logic [TRACK_W:0] slot_q;

    ut_clock_gate u_cg (
      .clk         (clk),
      .enable      ((in_valid & write_slot_q[slot]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= {in_eor, in_data};
    end

    assign slot_data[slot] = slot_q;
  end

  always_comb begin
    slot_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_read = slot_read | ({(TRACK_W + 1){read_slot_q[slot]}} & slot_data[slot]);
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  // The head is held inverted, so that the port is driven straight from the
  // QN output of the kit's flops. It clears on port_rst_n, one edge before
  // the rest of the queue, so that out_valid is low in the cycle whose
  // closing edge resets the queue.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      head_valid_q   <= 1'b0;
      head_inverse_q <= '1;
    end else if (head_load) begin
      head_valid_q   <= ~slots_empty | in_valid;
      head_inverse_q <= ~(slots_empty ? {in_eor, in_data} : slot_read);
    end
  end

  assign out_valid = head_valid_q;
  assign out_eor   = ~head_inverse_q[TRACK_W];
  assign out_data  = ~head_inverse_q[TRACK_W-1:0];

endmodule
