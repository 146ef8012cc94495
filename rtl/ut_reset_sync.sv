// ============================================================================
// ut_reset_sync.sv : reset synchronizer, synchronous assertion
// ============================================================================
// The scan flops of the kit have no asynchronous reset, so the pin is
// sampled like data and the reset both asserts and releases two cycles
// after the pin. The clock must run during reset.
//
// rst_n_late is the synchronized reset one cycle later, from a third flop
// behind the synchronizer. A domain whose ports must close before its
// logic resets clears its logic with rst_n_late and closes its ports with
// rst_n_out, so the ports fall one edge ahead of the reset they guard and
// only the second stage, never the first, feeds logic. A user that leaves
// rst_n_late open loses the third flop in synthesis.
module ut_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst_n_late
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign rst_n_out  = stage2_q;
  assign rst_n_late = stage3_q;

endmodule
