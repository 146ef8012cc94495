// ============================================================================
// ut_fit_lane.sv : linear fit, chi-square cut and output queue
// ============================================================================
module ut_fit_lane
  import ut_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,   // falls one edge ahead of rst_n
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic                in_eor,
  input  logic [QUAD_W-1:0]   in_data,
  input  logic [CHI2_W-1:0]   chi2_cut,
  output logic                credit_o,

  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_eor,
  output logic [TRACK_W-1:0]  out_data,

  output logic                idle_o
);

  // Smallest |R| whose chi-square saturates
  function automatic int chi2_limit();
    int root;
    root = 0;
    while (((CHI2_MUL * root * root) >> CHI2_SHIFT) < (1 << CHI2_W)) begin
      root++;
    end
    return root;
  endfunction

  function automatic logic [POS_W-1:0] saturate(logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7fff;
    end
    if (value < -32'sd32768) begin
      return 16'h8000;
    end
    return value[POS_W-1:0];
  endfunction

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // Sums are formed doubled, so their low half is one bit wider than the
  // fraction. Five 3:2 levels in stage 2 and the rest in stage 3.
  localparam int LOW_W      = FRAC_BITS + 1;
  localparam int SUM_LEVELS = 5;

  localparam int X_W       = fit_width(FIT_X_X0, FIT_X_U, FIT_X_V, FIT_X_X3, FIT_X_TY);
  localparam int X_HIGH_W  = X_W - LOW_W;
  localparam int X_ROWS1   = fit_rows(FIT_X_X0, FIT_X_U, FIT_X_V, FIT_X_X3, FIT_X_TY);
  localparam int X_ROWS2   = csa_rows(X_ROWS1, SUM_LEVELS);

  localparam int TX_W      = fit_width(FIT_TX_X0, FIT_TX_U, FIT_TX_V, FIT_TX_X3, FIT_TX_TY);
  localparam int TX_HIGH_W = TX_W - LOW_W;
  localparam int TX_ROWS1  = fit_rows(FIT_TX_X0, FIT_TX_U, FIT_TX_V, FIT_TX_X3, FIT_TX_TY);
  localparam int TX_ROWS2  = csa_rows(TX_ROWS1, SUM_LEVELS);

  localparam int Y_W       = fit_width(FIT_Y_X0, FIT_Y_U, FIT_Y_V, FIT_Y_X3, FIT_Y_TY);
  localparam int Y_HIGH_W  = Y_W - LOW_W;
  localparam int Y_ROWS1   = fit_rows(FIT_Y_X0, FIT_Y_U, FIT_Y_V, FIT_Y_X3, FIT_Y_TY);
  localparam int Y_ROWS2   = csa_rows(Y_ROWS1, SUM_LEVELS);

  localparam int R_W       = fit_width(FIT_R_X0, FIT_R_U, FIT_R_V, FIT_R_X3, FIT_R_TY);
  localparam int R_HIGH_W  = R_W - LOW_W;
  localparam int R_ROWS1   = fit_rows(FIT_R_X0, FIT_R_U, FIT_R_V, FIT_R_X3, FIT_R_TY);
  localparam int R_ROWS2   = csa_rows(R_ROWS1, SUM_LEVELS);

  // Square of |R| below the saturation limit, formed as 3 (b + e)^2 with
  // b = R ^ sign and e = sign, because the one's complement needs no carry
  // chain. The rows are written for CHI2_MUL = 3. Stage 5 takes three
  // levels and stage 6 the rest.
  localparam int SQUARE_LEVELS = 3;
  localparam int R_LIMIT       = chi2_limit();
  localparam int ROOT_W        = $clog2(R_LIMIT);
  localparam int ROOT_HALF     = ROOT_W / 2;
  localparam int SQUARE_W      = CHI2_SHIFT + CHI2_W;
  localparam int SQUARE_ROWS1  = 2 * ROOT_HALF + 3;
  localparam int SQUARE_ROWS2  = csa_rows(SQUARE_ROWS1, SQUARE_LEVELS);

  localparam logic signed [R_HIGH_W-1:0] R_HIGH = R_HIGH_W'(R_LIMIT);

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================
  // The rows of stage 2 and the X, TX and Y results of stages 4 and 5 are
  // held inverted. The kit's flops have only a QN output, so a copy or a 3:2
  // tree between two registers of opposite sense needs no inverter.
  logic                                    pipe1_valid_q;
  logic [POS_W:0]                          pipe1_sum03_q;
  logic [POS_W:0]                          pipe1_diff03_q;
  logic [POS_W:0]                          pipe1_sumuv_q;
  logic [POS_W:0]                          pipe1_diffuv_q;
  logic [POS_W-1:0]                        pipe1_ty_q;
  logic [TAG_W-1:0]                        pipe1_tag_q;
  logic                                    pipe1_eor_q;

  logic                                    pipe2_valid_q;
  logic [X_ROWS2-1:0][X_W-1:0]             pipe2_x_q;
  logic [TX_ROWS2-1:0][TX_W-1:0]           pipe2_tx_q;
  logic [Y_ROWS2-1:0][Y_W-1:0]             pipe2_y_q;
  logic [R_ROWS2-1:0][R_W-1:0]             pipe2_r_q;
  logic [TAG_W-1:0]                        pipe2_tag_q;
  logic                                    pipe2_eor_q;

  logic                                    pipe3_valid_q;
  logic [1:0][X_HIGH_W-1:0]                pipe3_x_q;
  logic [1:0][TX_HIGH_W-1:0]               pipe3_tx_q;
  logic [1:0][Y_HIGH_W-1:0]                pipe3_y_q;
  logic [1:0][R_HIGH_W-1:0]                pipe3_r_q;
  logic                                    pipe3_x_up_q;
  logic                                    pipe3_tx_up_q;
  logic                                    pipe3_y_up_q;
  logic                                    pipe3_r_up_q;
  logic [TAG_W-1:0]                        pipe3_tag_q;
  logic                                    pipe3_eor_q;

  logic                                    pipe4_valid_q;
  logic [X_HIGH_W-1:0]                     pipe4_x_q;
  logic [TX_HIGH_W-1:0]                    pipe4_tx_q;
  logic [Y_HIGH_W-1:0]                     pipe4_y_q;
  logic [R_HIGH_W-1:0]                     pipe4_r_q;
  logic [TAG_W-1:0]                        pipe4_tag_q;
  logic                                    pipe4_eor_q;

  logic                                    pipe5_valid_q;
  logic [POS_W-1:0]                        pipe5_x_q;
  logic [POS_W-1:0]                        pipe5_tx_q;
  logic [POS_W-1:0]                        pipe5_y_q;
  logic [SQUARE_ROWS2-1:0][SQUARE_W-1:0]   pipe5_square_q;
  logic                                    pipe5_big_q;
  logic [TAG_W-1:0]                        pipe5_tag_q;
  logic                                    pipe5_eor_q;

  logic                                    pipe6_valid_q;
  logic [POS_W-1:0]                        pipe6_x_q;
  logic [POS_W-1:0]                        pipe6_tx_q;
  logic [POS_W-1:0]                        pipe6_y_q;
  logic [CHI2_W-1:0]                       pipe6_chi2_q;
  logic                                    pipe6_pass_q;
  logic [TAG_W-1:0]                        pipe6_tag_q;
  logic                                    pipe6_eor_q;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // Only the data registers are gated. Each loads in the cycle that its
  // predecessor holds a valid word, so the gate opens while any valid bit
  // below the last stage is set.
  logic pipe_clk;
  logic pipe_load;

  assign pipe_load = in_valid | pipe1_valid_q | pipe2_valid_q | pipe3_valid_q | pipe4_valid_q | pipe5_valid_q;

  ut_clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (pipe_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // ==========================================================================
  // Valid bits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe1_valid_q <= 1'b0;
      pipe2_valid_q <= 1'b0;
      pipe3_valid_q <= 1'b0;
      pipe4_valid_q <= 1'b0;
      pipe5_valid_q <= 1'b0;
      pipe6_valid_q <= 1'b0;
    end else begin
      pipe1_valid_q <= in_valid;
      pipe2_valid_q <= pipe1_valid_q;
      pipe3_valid_q <= pipe2_valid_q;
      pipe4_valid_q <= pipe3_valid_q;
      pipe5_valid_q <= pipe4_valid_q;
      pipe6_valid_q <= pipe5_valid_q;
    end
  end

  // ==========================================================================
  // Stage 1: sums and differences of the pairs
  // ==========================================================================
  logic [POS_W:0] in_x0;
  logic [POS_W:0] in_u;
  logic [POS_W:0] in_v;
  logic [POS_W:0] in_x3;

  assign in_x0 = {in_data[QUAD_X0+POS_W-1], in_data[QUAD_X0 +: POS_W]};
  assign in_u  = {in_data[QUAD_U+POS_W-1], in_data[QUAD_U +: POS_W]};
  assign in_v  = {in_data[QUAD_V+POS_W-1], in_data[QUAD_V +: POS_W]};
  assign in_x3 = {in_data[QUAD_X3+POS_W-1], in_data[QUAD_X3 +: POS_W]};

  always_ff @(posedge pipe_clk) begin
    pipe1_sum03_q  <= in_x0 + in_x3;
    pipe1_diff03_q <= in_x3 - in_x0;
    pipe1_sumuv_q  <= in_u + in_v;
    pipe1_diffuv_q <= in_v - in_u;
    pipe1_ty_q     <= in_data[QUAD_TY +: POS_W];
    pipe1_tag_q    <= in_data[QUAD_TAG +: TAG_W];
    pipe1_eor_q    <= in_eor;
  end

  // ==========================================================================
  // Stages 2 and 3: partial products and carry-save sums
  // ==========================================================================
  logic [X_ROWS1-1:0][X_W-1:0]  x_rows1;
  logic [X_ROWS2-1:0][X_W-1:0]  x_rows2;
  logic [1:0][X_W-1:0]             x_rows3;
  logic [TX_ROWS1-1:0][TX_W-1:0] tx_rows1;
  logic [TX_ROWS2-1:0][TX_W-1:0] tx_rows2;
  logic [1:0][TX_W-1:0]            tx_rows3;
  logic [Y_ROWS1-1:0][Y_W-1:0]  y_rows1;
  logic [Y_ROWS2-1:0][Y_W-1:0]  y_rows2;
  logic [1:0][Y_W-1:0]             y_rows3;
  logic [R_ROWS1-1:0][R_W-1:0]  r_rows1;
  logic [R_ROWS2-1:0][R_W-1:0]  r_rows2;
  logic [1:0][R_W-1:0]             r_rows3;

  // X
  ut_fit_rows #(
    .C_X0 (FIT_X_X0), .C_U (FIT_X_U), .C_V (FIT_X_V), .C_X3 (FIT_X_X3), .C_TY (FIT_X_TY), .WIDTH (X_W)
  ) u_rows_x (
    .sum03  (pipe1_sum03_q),
    .diff03 (pipe1_diff03_q),
    .sumuv  (pipe1_sumuv_q),
    .diffuv (pipe1_diffuv_q),
    .ty     (pipe1_ty_q),
    .rows   (x_rows1)
  );

  ut_csa_reduce #(.ROWS(X_ROWS1), .LEVELS(SUM_LEVELS), .WIDTH(X_W)) u_csa2_x (
    .rows_in  (x_rows1),
    .rows_out (x_rows2)
  );

  ut_csa_reduce #(.ROWS(X_ROWS2), .LEVELS(csa_levels(X_ROWS2)), .WIDTH(X_W)) u_csa3_x (
    .rows_in  (~pipe2_x_q),
    .rows_out (x_rows3)
  );

  // TX
  ut_fit_rows #(
    .C_X0 (FIT_TX_X0), .C_U (FIT_TX_U), .C_V (FIT_TX_V), .C_X3 (FIT_TX_X3), .C_TY (FIT_TX_TY), .WIDTH (TX_W)
  ) u_rows_tx (
    .sum03  (pipe1_sum03_q),
    .diff03 (pipe1_diff03_q),
    .sumuv  (pipe1_sumuv_q),
    .diffuv (pipe1_diffuv_q),
    .ty     (pipe1_ty_q),
    .rows   (tx_rows1)
  );

  ut_csa_reduce #(.ROWS(TX_ROWS1), .LEVELS(SUM_LEVELS), .WIDTH(TX_W)) u_csa2_tx (
    .rows_in  (tx_rows1),
    .rows_out (tx_rows2)
  );

  ut_csa_reduce #(.ROWS(TX_ROWS2), .LEVELS(csa_levels(TX_ROWS2)), .WIDTH(TX_W)) u_csa3_tx (
    .rows_in  (~pipe2_tx_q),
    .rows_out (tx_rows3)
  );

  // Y
  ut_fit_rows #(
    .C_X0 (FIT_Y_X0), .C_U (FIT_Y_U), .C_V (FIT_Y_V), .C_X3 (FIT_Y_X3), .C_TY (FIT_Y_TY), .WIDTH (Y_W)
  ) u_rows_y (
    .sum03  (pipe1_sum03_q),
    .diff03 (pipe1_diff03_q),
    .sumuv  (pipe1_sumuv_q),
    .diffuv (pipe1_diffuv_q),
    .ty     (pipe1_ty_q),
    .rows   (y_rows1)
  );

  ut_csa_reduce #(.ROWS(Y_ROWS1), .LEVELS(SUM_LEVELS), .WIDTH(Y_W)) u_csa2_y (
    .rows_in  (y_rows1),
    .rows_out (y_rows2)
  );

  ut_csa_reduce #(.ROWS(Y_ROWS2), .LEVELS(csa_levels(Y_ROWS2)), .WIDTH(Y_W)) u_csa3_y (
    .rows_in  (~pipe2_y_q),
    .rows_out (y_rows3)
  );

  // R
  ut_fit_rows #(
    .C_X0 (FIT_R_X0), .C_U (FIT_R_U), .C_V (FIT_R_V), .C_X3 (FIT_R_X3), .C_TY (FIT_R_TY), .WIDTH (R_W)
  ) u_rows_r (
    .sum03  (pipe1_sum03_q),
    .diff03 (pipe1_diff03_q),
    .sumuv  (pipe1_sumuv_q),
    .diffuv (pipe1_diffuv_q),
    .ty     (pipe1_ty_q),
    .rows   (r_rows1)
  );

  ut_csa_reduce #(.ROWS(R_ROWS1), .LEVELS(SUM_LEVELS), .WIDTH(R_W)) u_csa2_r (
    .rows_in  (r_rows1),
    .rows_out (r_rows2)
  );

  ut_csa_reduce #(.ROWS(R_ROWS2), .LEVELS(csa_levels(R_ROWS2)), .WIDTH(R_W)) u_csa3_r (
    .rows_in  (~pipe2_r_q),
    .rows_out (r_rows3)
  );

  always_ff @(posedge pipe_clk) begin
    pipe2_x_q   <= ~x_rows2;
    pipe2_tx_q  <= ~tx_rows2;
    pipe2_y_q   <= ~y_rows2;
    pipe2_r_q   <= ~r_rows2;
    pipe2_tag_q <= pipe1_tag_q;
    pipe2_eor_q <= pipe1_eor_q;
  end

  // Stage 3 also decides the rounding increment
  logic x_round_up;
  logic tx_round_up;
  logic y_round_up;
  logic r_round_up;

  ut_fit_round #(.WIDTH(X_W)) u_round_x (
    .rows     (x_rows3),
    .round_up (x_round_up)
  );

  ut_fit_round #(.WIDTH(TX_W)) u_round_tx (
    .rows     (tx_rows3),
    .round_up (tx_round_up)
  );

  ut_fit_round #(.WIDTH(Y_W)) u_round_y (
    .rows     (y_rows3),
    .round_up (y_round_up)
  );

  ut_fit_round #(.WIDTH(R_W)) u_round_r (
    .rows     (r_rows3),
    .round_up (r_round_up)
  );

  always_ff @(posedge pipe_clk) begin
    pipe3_x_q     <= {x_rows3[1][X_W-1:LOW_W], x_rows3[0][X_W-1:LOW_W]};
    pipe3_x_up_q  <= x_round_up;
    pipe3_tx_q    <= {tx_rows3[1][TX_W-1:LOW_W], tx_rows3[0][TX_W-1:LOW_W]};
    pipe3_tx_up_q <= tx_round_up;
    pipe3_y_q     <= {y_rows3[1][Y_W-1:LOW_W], y_rows3[0][Y_W-1:LOW_W]};
    pipe3_y_up_q  <= y_round_up;
    pipe3_r_q     <= {r_rows3[1][R_W-1:LOW_W], r_rows3[0][R_W-1:LOW_W]};
    pipe3_r_up_q  <= r_round_up;
    pipe3_tag_q   <= pipe2_tag_q;
    pipe3_eor_q   <= pipe2_eor_q;
  end

  // ==========================================================================
  // Stage 4: high-half adds
  // ==========================================================================
  // The increment enters as the carry into a bit below the sum.
  logic [X_HIGH_W:0]  x_rounded;
  logic [TX_HIGH_W:0] tx_rounded;
  logic [Y_HIGH_W:0]  y_rounded;
  logic [R_HIGH_W:0]  r_rounded;

  assign x_rounded  = {pipe3_x_q[1], pipe3_x_up_q} + {pipe3_x_q[0], pipe3_x_up_q};
  assign tx_rounded = {pipe3_tx_q[1], pipe3_tx_up_q} + {pipe3_tx_q[0], pipe3_tx_up_q};
  assign y_rounded  = {pipe3_y_q[1], pipe3_y_up_q} + {pipe3_y_q[0], pipe3_y_up_q};
  assign r_rounded  = {pipe3_r_q[1], pipe3_r_up_q} + {pipe3_r_q[0], pipe3_r_up_q};

  always_ff @(posedge pipe_clk) begin
    pipe4_x_q   <= ~x_rounded[X_HIGH_W:1];
    pipe4_tx_q  <= ~tx_rounded[TX_HIGH_W:1];
    pipe4_y_q   <= ~y_rounded[Y_HIGH_W:1];
    pipe4_r_q   <= r_rounded[R_HIGH_W:1];
    pipe4_tag_q <= pipe3_tag_q;
    pipe4_eor_q <= pipe3_eor_q;
  end

  // ==========================================================================
  // Stage 5: saturation and square rows
  // ==========================================================================
  // 3 b^2 is the diagonal bits twice plus the cross products once and
  // doubled. Cross-product rows i and i + ROOT_HALF do not overlap and share
  // one row. 6 e b and 3 e complete the square.
  logic                                    root_negative;
  logic [ROOT_W-1:0]                       root;
  logic                                    root_big;
  logic [SQUARE_ROWS1-1:0][SQUARE_W-1:0]   square_rows1;
  logic [SQUARE_ROWS2-1:0][SQUARE_W-1:0]   square_rows2;

  assign root_negative = pipe4_r_q[R_HIGH_W-1];
  assign root          = pipe4_r_q[ROOT_W-1:0] ^ {ROOT_W{root_negative}};
  assign root_big      = (signed'(pipe4_r_q) >= R_HIGH) | (signed'(pipe4_r_q) <= -R_HIGH);

  always_comb begin
    square_rows1 = '0;

    // Diagonal
    for (int i = 0; i < ROOT_W; i++) begin
      square_rows1[0][2*i]   = root[i];
      square_rows1[0][2*i+1] = root[i];
    end

    // Cross products
    for (int i = 0; i < ROOT_W - 1; i++) begin
      for (int j = i + 1; j < ROOT_W; j++) begin
        square_rows1[1+i%ROOT_HALF][i+j+1]           = root[i] & root[j];
        square_rows1[1+ROOT_HALF+i%ROOT_HALF][i+j+2] = root[i] & root[j];
      end
    end

    // 3 e in the free low bits, 6 e b
    square_rows1[1][0] = root_negative;
    square_rows1[1][1] = root_negative;
    for (int i = 0; i < ROOT_W; i++) begin
      square_rows1[2*ROOT_HALF+1][i+1] = root[i] & root_negative;
      square_rows1[2*ROOT_HALF+2][i+2] = root[i] & root_negative;
    end
  end

  ut_csa_reduce #(.ROWS(SQUARE_ROWS1), .LEVELS(SQUARE_LEVELS), .WIDTH(SQUARE_W)) u_csa5_square (
    .rows_in  (square_rows1),
    .rows_out (square_rows2)
  );

  always_ff @(posedge pipe_clk) begin
    pipe5_x_q      <= ~saturate(32'(signed'(~pipe4_x_q)));
    pipe5_tx_q     <= ~saturate(32'(signed'(~pipe4_tx_q)));
    pipe5_y_q      <= ~saturate(32'(signed'(~pipe4_y_q)));
    pipe5_square_q <= square_rows2;
    pipe5_big_q    <= root_big;
    pipe5_tag_q    <= pipe4_tag_q;
    pipe5_eor_q    <= pipe4_eor_q;
  end

  // ==========================================================================
  // Stage 6: chi-square and cut
  // ==========================================================================
  // The cut is compared on the two rows rather than on their sum, to keep
  // the compare off the end of the carry chain. With T = ~{cut, 8'hff}, the
  // two top bits of s + c + T count the carry out of s + c, plus one when
  // the square lies above the cut.
  logic [1:0][SQUARE_W-1:0] square_rows3;
  logic [CHI2_W-1:0]        cut_q;
  logic [SQUARE_W:0]        square_sum;
  logic [SQUARE_W-1:0]      cut_threshold;
  logic [SQUARE_W-1:0]      cut_sum;
  logic [SQUARE_W-1:0]      cut_carry;
  logic [SQUARE_W+1:0]      cut_total;
  logic                     above_cut;

  ut_csa_reduce #(.ROWS(SQUARE_ROWS2), .LEVELS(csa_levels(SQUARE_ROWS2)), .WIDTH(SQUARE_W)) u_csa6_square (
    .rows_in  (pipe5_square_q),
    .rows_out (square_rows3)
  );

  // The cut is constant while the slice is busy
  always_ff @(posedge clk) begin
    cut_q <= chi2_cut;
  end

  assign square_sum    = {1'b0, square_rows3[0]} + {1'b0, square_rows3[1]};
  assign cut_threshold = {~cut_q, {CHI2_SHIFT{1'b0}}};
  assign cut_sum       = square_rows3[0] ^ square_rows3[1] ^ cut_threshold;
  assign cut_carry     = (square_rows3[0] & square_rows3[1]) | (square_rows3[0] & cut_threshold)
                       | (square_rows3[1] & cut_threshold);
  assign cut_total     = {2'b0, cut_sum} + {1'b0, cut_carry, 1'b0};
  assign above_cut     = cut_total[SQUARE_W+1] | (cut_total[SQUARE_W] & ~square_sum[SQUARE_W]);

  always_ff @(posedge pipe_clk) begin
    pipe6_x_q    <= ~pipe5_x_q;
    pipe6_tx_q   <= ~pipe5_tx_q;
    pipe6_y_q    <= ~pipe5_y_q;
    pipe6_chi2_q <= pipe5_big_q ? {CHI2_W{1'b1}} : square_sum[CHI2_SHIFT +: CHI2_W];
    pipe6_pass_q <= pipe5_big_q ? &cut_q : ~above_cut;
    pipe6_tag_q  <= pipe5_tag_q;
    pipe6_eor_q  <= pipe5_eor_q;
  end

  // ==========================================================================
  // Exit: track count and queue
  // ==========================================================================

  logic                     exit_track;
  logic                     exit_fail;
  logic                     queue_write;
  logic [TRACK_W-1:0]       queue_data;
  logic [TRACK_COUNT_W-1:0] track_count_q;

  assign exit_track  = pipe6_valid_q & ~pipe6_eor_q & pipe6_pass_q;
  assign exit_fail   = pipe6_valid_q & ~pipe6_eor_q & ~pipe6_pass_q;
  assign queue_write = pipe6_valid_q & (pipe6_eor_q | pipe6_pass_q);
  assign queue_data  = pipe6_eor_q ? {16'b0, 32'(track_count_q), {CHI2_W{1'b0}}, pipe6_tag_q}
                                   : {pipe6_x_q, pipe6_tx_q, pipe6_y_q, pipe6_chi2_q, pipe6_tag_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_count_q <= '0;
    end else if (pipe6_valid_q && pipe6_eor_q) begin
      track_count_q <= '0;
    end else if (exit_track) begin
      track_count_q <= track_count_q + 1'b1;
    end
  end

  ut_lane_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (queue_write),
    .in_eor     (pipe6_eor_q),
    .in_data    (queue_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_eor    (out_eor),
    .out_data   (out_data)
  );

  // ==========================================================================
  // Credits
  // ==========================================================================
  // A pop is registered first, to keep the logic behind out_ready short. A
  // pop and a failed quadruplet in the same cycle owe two credits, and the
  // second one waits in the pending count, which never exceeds the credits
  // that the engine holds.
  localparam int PENDING_W = $clog2(LANE_CREDITS + 1);

  logic                  pop_q;
  logic                  pending_any;
  logic                  credit_q;
  logic [PENDING_W-1:0]  pending_q;

  assign pending_any = (pending_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q     <= 1'b0;
      credit_q  <= 1'b0;
      pending_q <= '0;
    end else begin
      pop_q    <= out_valid & out_ready;
      credit_q <= pop_q | exit_fail | pending_any;
      if (pop_q && exit_fail) begin
        pending_q <= pending_q + 1'b1;
      end else if (!pop_q && !exit_fail && pending_any) begin
        pending_q <= pending_q - 1'b1;
      end
    end
  end

  assign credit_o = credit_q;

  // ==========================================================================
  // Idle
  // ==========================================================================
  assign idle_o = ~pipe_load & ~pipe6_valid_q & ~out_valid & ~pop_q & ~credit_q & ~pending_any;

endmodule
