// ============================================================================
// ut_pkg.sv : sizes, word layouts and fit constants
// ============================================================================
package ut_pkg;

  // Sizing
  localparam int LANES_PER_ENGINE = 1;
  localparam int NUM_ENGINES      = 2;
  localparam int NUM_LANES        = NUM_ENGINES * LANES_PER_ENGINE;

  // Field widths
  localparam int POS_W     = 16;
  localparam int HIT_W     = 32;
  localparam int TAG_W     = 4;
  localparam int REGION_W  = 8;
  localparam int LIST_W    = 9;
  localparam int COUNT_W   = 13;
  localparam int SHARE_W   = 12;
  localparam int WINDOW_W  = 12;
  localparam int CHI2_W    = 12;
  localparam int BIN_W     = 6;
  localparam int DOUBLET_W = 64;
  localparam int QUAD_W    = 5 * POS_W + TAG_W;
  localparam int TRACK_W   = 64;

  // Buffer depths
  localparam int MAX_HITS      = 256;
  localparam int HELD_HITS     = 16;
  localparam int QUEUE_DEPTH   = 128;
  localparam int LANE_CREDITS  = 16;
  localparam int BLOCK_HITS    = 4;
  localparam int SEARCH_PROBES = 8;
  localparam int TRACK_COUNT_W = 28;

  // Search context steps: probes 0 to 7, block 0 ends at 10, a further
  // block pair reads at 11 and ends at 15
  localparam logic [3:0] STEP_LAST_PROBE = 4'd7;
  localparam logic [3:0] STEP_FIRST_END  = 4'd10;
  localparam logic [3:0] STEP_PASS_READ  = 4'd11;
  localparam logic [3:0] STEP_PASS_END   = 4'd15;

  // Configuration reset values
  localparam logic [WINDOW_W-1:0] SLOPE_WINDOW_RESET  = 12'h400;
  localparam logic [WINDOW_W-1:0] STEREO_WINDOW_RESET = 12'h040;
  localparam logic [CHI2_W-1:0]   CHI2_CUT_RESET      = 12'h100;

  // Quadruplet word: {x0, x3, u, v, ty, tag}
  localparam int QUAD_X0  = 68;
  localparam int QUAD_X3  = 52;
  localparam int QUAD_U   = 36;
  localparam int QUAD_V   = 20;
  localparam int QUAD_TY  = 4;
  localparam int QUAD_TAG = 0;

  // Doublet word: {x0, x3, u center, v center}
  localparam int DBL_X0 = 48;
  localparam int DBL_X3 = 32;
  localparam int DBL_UC = 16;
  localparam int DBL_VC = 0;

  // Fixed-point coefficients, value = C / 2**FRAC_BITS
  localparam int FRAC_BITS = 16;
  localparam int COEF_W    = 20;

  // Window centers: x0, x3, ty
  localparam int signed UC_X0 = 56863;
  localparam int signed UC_X3 = 8424;
  localparam int signed UC_TY = 8813;
  localparam int signed VC_X0 = 8424;
  localparam int signed VC_X3 = 56863;
  localparam int signed VC_TY = -9668;

  // Fit rows: x0, u, v, x3, ty
  localparam int signed FIT_X_X0  = 13275;
  localparam int signed FIT_X_U   = 16384;
  localparam int signed FIT_X_V   = 16384;
  localparam int signed FIT_X_X3  = 19618;
  localparam int signed FIT_X_TY  = 214;

  localparam int signed FIT_TX_X0 = -324720;
  localparam int signed FIT_TX_U  = 0;
  localparam int signed FIT_TX_V  = 0;
  localparam int signed FIT_TX_X3 = 324720;
  localparam int signed FIT_TX_TY = 0;

  localparam int signed FIT_Y_X0  = -277884;
  localparam int signed FIT_Y_U   = 375971;
  localparam int signed FIT_Y_V   = -375971;
  localparam int signed FIT_Y_X3  = 277884;
  localparam int signed FIT_Y_TY  = 640;

  localparam int signed FIT_R_X0  = 130822;
  localparam int signed FIT_R_U   = -131322;
  localparam int signed FIT_R_V   = -131322;
  localparam int signed FIT_R_X3  = 130822;
  localparam int signed FIT_R_TY  = -1714;

  // chi2 = min(4095, (CHI2_MUL * R * R) >> CHI2_SHIFT)
  localparam int CHI2_MUL   = 3;
  localparam int CHI2_SHIFT = 8;

  // APB register offsets
  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_SLOPE_WINDOW  = 12'h008;
  localparam logic [11:0] REG_STEREO_WINDOW = 12'h00C;
  localparam logic [11:0] REG_CHI2_CUT      = 12'h010;
  localparam logic [11:0] REG_INFO          = 12'h014;
  localparam logic [11:0] REG_KICK_BASE     = 12'h100;

  // ==========================================================================
  // Fit lane arithmetic
  // ==========================================================================
  // Canonical signed digits of a coefficient, lowest digit first
  function automatic int csd_count(int value);
    int count;
    count = 0;
    while (value != 0) begin
      if (value[0]) begin
        value = value - (2 - (value & 3));
        count++;
      end
      value = value >>> 1;
    end
    return count;
  endfunction

  function automatic int csd_shift(int value, int index);
    int shift;
    int count;
    shift = 0;
    count = 0;
    while (value != 0) begin
      if (value[0]) begin
        if (count == index) begin
          return shift;
        end
        value = value - (2 - (value & 3));
        count++;
      end
      value = value >>> 1;
      shift++;
    end
    return -1;
  endfunction

  function automatic bit csd_negative(int value, int index);
    int count;
    count = 0;
    while (value != 0) begin
      if (value[0]) begin
        if (count == index) begin
          return (value & 3) == 3;
        end
        value = value - (2 - (value & 3));
        count++;
      end
      value = value >>> 1;
    end
    return 1'b0;
  endfunction

  // Constant that completes the rows of a product, see ut_const_mult
  function automatic longint csd_offset(int value, int in_width);
    longint offset;
    offset = 0;
    for (int index = 0; index < csd_count(value); index++) begin
      offset = offset - (longint'(1) << (csd_shift(value, index) + in_width - 1));
      if (csd_negative(value, index)) begin
        offset = offset + (longint'(1) << csd_shift(value, index));
      end
    end
    return offset;
  endfunction

  // Rows left after some levels of 3:2 compression
  function automatic int csa_rows(int rows, int levels);
    for (int level = 0; level < levels; level++) begin
      if (rows > 2) begin
        rows = 2 * (rows / 3) + rows % 3;
      end
    end
    return rows;
  endfunction

  function automatic int csa_levels(int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = 2 * (rows / 3) + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  // Rows of one doubled fit sum, 2 S = (c_x0 + c_x3)(x0 + x3) + (c_x3 - c_x0)(x3 - x0)
  // + (c_u + c_v)(u + v) + (c_v - c_u)(v - u) + 2 c_ty ty, and the constant row
  function automatic int fit_rows(int c_x0, int c_u, int c_v, int c_x3, int c_ty);
    return csd_count(c_x0 + c_x3) + csd_count(c_x3 - c_x0) + csd_count(c_u + c_v) + csd_count(c_v - c_u)
         + csd_count(c_ty) + 1;
  endfunction

  // Signed width that holds a doubled fit sum of 16-bit inputs plus its
  // rounding constant
  function automatic int fit_width(int c_x0, int c_u, int c_v, int c_x3, int c_ty);
    int magnitude;
    longint bound;
    int width;
    magnitude = (c_x0 < 0 ? -c_x0 : c_x0) + (c_u < 0 ? -c_u : c_u) + (c_v < 0 ? -c_v : c_v)
              + (c_x3 < 0 ? -c_x3 : c_x3) + (c_ty < 0 ? -c_ty : c_ty) + 1;
    bound = longint'(magnitude) << FRAC_BITS;
    width = 1;
    while ((longint'(1) << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

endpackage
