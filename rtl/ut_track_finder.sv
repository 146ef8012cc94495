// ============================================================================
// ut_track_finder.sv : upstream-tracker track finder slice, top level
// ============================================================================
module ut_track_finder
  import ut_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          apb_clk,
  input  logic                          apb_rst_n,

  // Hit streams, one per layer
  input  logic                          hit0_valid,
  output logic                          hit0_ready,
  input  logic [HIT_W-1:0]              hit0_data,
  input  logic                          hit0_eor,
  input  logic                          hit1_valid,
  output logic                          hit1_ready,
  input  logic [HIT_W-1:0]              hit1_data,
  input  logic                          hit1_eor,
  input  logic                          hit2_valid,
  output logic                          hit2_ready,
  input  logic [HIT_W-1:0]              hit2_data,
  input  logic                          hit2_eor,
  input  logic                          hit3_valid,
  output logic                          hit3_ready,
  input  logic [HIT_W-1:0]              hit3_data,
  input  logic                          hit3_eor,

  // Track output, one channel per lane
  output logic [NUM_LANES-1:0]          track_valid,
  input  logic [NUM_LANES-1:0]          track_ready,
  output logic [NUM_LANES-1:0]          track_eor,
  output logic [NUM_LANES*TRACK_W-1:0]  track_data,

  // APB3 slave
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // Scan
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_sync_n;
  logic core_port_rst_n;
  logic apb_rst_sync_n;
  logic cfg_rst_sync_n;

  // The core logic takes its reset from the flop behind the synchronizer,
  // one edge after the hit readys and track valids have fallen on the
  // synchronized reset, so no port takes a transfer at the edge where the
  // logic behind it resets.
  ut_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .rst_n_out  (core_port_rst_n),
    .rst_n_late (core_rst_sync_n)
  );

  ut_reset_sync u_apb_rst_sync (
    .clk        (apb_clk),
    .rst_n_in   (apb_rst_n),
    .rst_n_out  (apb_rst_sync_n),
    .rst_n_late ()
  );

  // APB reset seen by the core-clock configuration registers
  ut_reset_sync u_cfg_rst_sync (
    .clk        (core_clk),
    .rst_n_in   (apb_rst_n),
    .rst_n_out  (cfg_rst_sync_n),
    .rst_n_late ()
  );

  // ==========================================================================
  // APB and configuration
  // ==========================================================================
  logic        bridge_req;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_write;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_err;

  ut_apb_slave u_apb_slave (
    .clk      (apb_clk),
    .rst_n    (apb_rst_sync_n),
    .psel     (apb_psel),
    .penable  (apb_penable),
    .pwrite   (apb_pwrite),
    .paddr    (apb_paddr),
    .pwdata   (apb_pwdata),
    .prdata   (apb_prdata),
    .pready   (apb_pready),
    .pslverr  (apb_pslverr),
    .req_o    (bridge_req),
    .addr_o   (bridge_addr),
    .wdata_o  (bridge_wdata),
    .write_o  (bridge_write),
    .ack_i    (bridge_ack),
    .rdata_i  (bridge_rdata),
    .err_i    (bridge_err)
  );

  logic                 cfg_enable;
  logic                 cfg_run_set;
  logic [WINDOW_W-1:0]  cfg_slope_window;
  logic [WINDOW_W-1:0]  cfg_stereo_window;
  logic [CHI2_W-1:0]    cfg_chi2_cut;
  logic                 kick_we;
  logic [BIN_W-1:0]     kick_waddr;
  logic [POS_W-1:0]     kick_wdata;
  logic [BIN_W-1:0]     kick_apb_bin;
  logic [POS_W-1:0]     kick_apb_ty;

  logic                 slice_idle;
  logic                 slice_run;
  logic                 slice_overflow;
  logic [REGION_W-1:0]  slice_stop_region;

  ut_config u_config (
    .clk             (core_clk),
    .rst_n           (cfg_rst_sync_n),
    .req_i           (bridge_req),
    .addr_i          (bridge_addr),
    .wdata_i         (bridge_wdata),
    .write_i         (bridge_write),
    .ack_o           (bridge_ack),
    .rdata_o         (bridge_rdata),
    .err_o           (bridge_err),
    .idle_i          (slice_idle),
    .run_i           (slice_run),
    .overflow_i      (slice_overflow),
    .stop_region_i   (slice_stop_region),
    .enable_o        (cfg_enable),
    .run_set_o       (cfg_run_set),
    .slope_window_o  (cfg_slope_window),
    .stereo_window_o (cfg_stereo_window),
    .chi2_cut_o      (cfg_chi2_cut),
    .kick_we_o       (kick_we),
    .kick_waddr_o    (kick_waddr),
    .kick_wdata_o    (kick_wdata),
    .kick_raddr_o    (kick_apb_bin),
    .kick_rdata_i    (kick_apb_ty)
  );

  logic [BIN_W-1:0]                  pred_bin;
  logic [POS_W-1:0]                  pred_ty;
  logic [NUM_ENGINES-1:0][BIN_W-1:0] eng_bin;
  logic [NUM_ENGINES-1:0][POS_W-1:0] eng_ty;

  ut_kick_table u_kick_table (
    .clk       (core_clk),
    .we        (kick_we),
    .waddr     (kick_waddr),
    .wdata     (kick_wdata),
    .pred_bin  (pred_bin),
    .pred_ty   (pred_ty),
    .eng_bin   (eng_bin),
    .eng_ty    (eng_ty),
    .apb_bin   (kick_apb_bin),
    .apb_ty    (kick_apb_ty)
  );

  // ==========================================================================
  // Hit ingest
  // ==========================================================================
  logic [3:0]                 pin_valid;
  logic [3:0]                 pin_ready;
  logic [3:0][HIT_W-1:0]      pin_data;
  logic [3:0]                 pin_eor;

  assign pin_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign pin_data  = {hit3_data, hit2_data, hit1_data, hit0_data};
  assign pin_eor   = {hit3_eor, hit2_eor, hit1_eor, hit0_eor};
  assign hit0_ready = pin_ready[0];
  assign hit1_ready = pin_ready[1];
  assign hit2_ready = pin_ready[2];
  assign hit3_ready = pin_ready[3];

  logic [3:0]                 layer_valid;
  logic [3:0]                 layer_ready;
  logic [3:0][HIT_W-1:0]      layer_data;
  logic [3:0]                 layer_eor;
  logic [3:0][REGION_W-1:0]   layer_region;
  logic [3:0]                 layer_started;
  logic [3:0]                 layer_idle;
  logic [3:0]                 layer_overflow;

  logic                       limit_en;
  logic [REGION_W-1:0]        limit_region;

  for (genvar layer = 0; layer < 4; layer++) begin : g_ingest
    ut_hit_ingest u_ingest (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .port_rst_n     (core_port_rst_n),
      .pin_valid      (pin_valid[layer]),
      .pin_ready      (pin_ready[layer]),
      .pin_data       (pin_data[layer]),
      .pin_eor        (pin_eor[layer]),
      .run_i          (slice_run),
      .limit_en_i     (limit_en),
      .limit_region_i (limit_region),
      .out_valid      (layer_valid[layer]),
      .out_ready      (layer_ready[layer]),
      .out_data       (layer_data[layer]),
      .out_eor        (layer_eor[layer]),
      .region_o       (layer_region[layer]),
      .started_o      (layer_started[layer]),
      .overflow_o     (layer_overflow[layer]),
      .idle_o         (layer_idle[layer])
    );
  end

  // ==========================================================================
  // Enable, stop region and idle
  // ==========================================================================
  logic datapath_idle;

  ut_slice_control u_slice_control (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .enable_i        (cfg_enable),
    .run_set_i       (cfg_run_set),
    .layer_region_i  (layer_region),
    .layer_started_i (layer_started),
    .overflow_i      (layer_overflow),
    .datapath_idle_i (datapath_idle),
    .run_o           (slice_run),
    .limit_en_o      (limit_en),
    .limit_region_o  (limit_region),
    .stop_region_o   (slice_stop_region),
    .overflow_o      (slice_overflow),
    .idle_o          (slice_idle)
  );

  // ==========================================================================
  // Stereo bank writer
  // ==========================================================================
  logic                           wr_u_en;
  logic                           wr_u_buf;
  logic [7:0]                     wr_u_addr;
  logic [HIT_W-1:0]               wr_u_data;
  logic                           wr_v_en;
  logic                           wr_v_buf;
  logic [7:0]                     wr_v_addr;
  logic [HIT_W-1:0]               wr_v_data;
  logic [1:0]                     list_ready;
  logic [1:0][LIST_W-1:0]         u_len;
  logic [1:0][LIST_W-1:0]         v_len;
  logic [NUM_ENGINES-1:0]         eng_done;
  logic                           writer_idle;

  ut_bank_writer u_bank_writer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .u_valid      (layer_valid[1]),
    .u_ready      (layer_ready[1]),
    .u_data       (layer_data[1]),
    .u_eor        (layer_eor[1]),
    .v_valid      (layer_valid[2]),
    .v_ready      (layer_ready[2]),
    .v_data       (layer_data[2]),
    .v_eor        (layer_eor[2]),
    .wr_u_en      (wr_u_en),
    .wr_u_buf     (wr_u_buf),
    .wr_u_addr    (wr_u_addr),
    .wr_u_data    (wr_u_data),
    .wr_v_en      (wr_v_en),
    .wr_v_buf     (wr_v_buf),
    .wr_v_addr    (wr_v_addr),
    .wr_v_data    (wr_v_data),
    .list_ready   (list_ready),
    .u_len        (u_len),
    .v_len        (v_len),
    .eng_done     (eng_done),
    .idle_o       (writer_idle)
  );

  // ==========================================================================
  // Doublet former, predictor and queue
  // ==========================================================================
  logic                 pair_valid;
  logic                 pair_ready;
  logic [POS_W-1:0]     pair_x0;
  logic [POS_W-1:0]     pair_x3;
  logic                 count_valid;
  logic                 count_ready;
  logic [COUNT_W-1:0]   count_value;
  logic                 former_idle;

  ut_doublet_former u_former (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .x0_valid       (layer_valid[0]),
    .x0_ready       (layer_ready[0]),
    .x0_data        (layer_data[0]),
    .x0_eor         (layer_eor[0]),
    .x3_valid       (layer_valid[3]),
    .x3_ready       (layer_ready[3]),
    .x3_data        (layer_data[3]),
    .x3_eor         (layer_eor[3]),
    .slope_window   (cfg_slope_window),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_x0        (pair_x0),
    .pair_x3        (pair_x3),
    .count_valid    (count_valid),
    .count_ready    (count_ready),
    .count_value    (count_value),
    .idle_o         (former_idle)
  );

  logic                 dbl_valid;
  logic                 dbl_ready;
  logic [DOUBLET_W-1:0] dbl_data;
  logic                 predictor_idle;

  ut_predictor u_predictor (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .pair_valid  (pair_valid),
    .pair_ready  (pair_ready),
    .pair_x0     (pair_x0),
    .pair_x3     (pair_x3),
    .kick_bin    (pred_bin),
    .kick_ty     (pred_ty),
    .dbl_valid   (dbl_valid),
    .dbl_ready   (dbl_ready),
    .dbl_data    (dbl_data),
    .idle_o      (predictor_idle)
  );

  logic [NUM_ENGINES-1:0]                  eng_dbl_valid;
  logic [NUM_ENGINES-1:0]                  eng_dbl_ready;
  logic [NUM_ENGINES-1:0][DOUBLET_W-1:0]   eng_dbl_data;
  logic [NUM_ENGINES-1:0]                  eng_share_valid;
  logic [NUM_ENGINES-1:0]                  eng_share_ready;
  logic [NUM_ENGINES-1:0][SHARE_W-1:0]     eng_share;
  logic                                    queue_idle;

  ut_doublet_queue u_doublet_queue (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .dbl_valid       (dbl_valid),
    .dbl_ready       (dbl_ready),
    .dbl_data        (dbl_data),
    .count_valid     (count_valid),
    .count_ready     (count_ready),
    .count_value     (count_value),
    .eng_dbl_valid   (eng_dbl_valid),
    .eng_dbl_ready   (eng_dbl_ready),
    .eng_dbl_data    (eng_dbl_data),
    .eng_share_valid (eng_share_valid),
    .eng_share_ready (eng_share_ready),
    .eng_share       (eng_share),
    .idle_o          (queue_idle)
  );

  // ==========================================================================
  // Gather engines and fit lanes
  // ==========================================================================
  logic [NUM_LANES-1:0]              quad_valid;
  logic [NUM_LANES-1:0]              quad_eor;
  logic [NUM_LANES-1:0][QUAD_W-1:0]  quad_data;
  logic [NUM_LANES-1:0]              lane_credit;
  logic [NUM_ENGINES-1:0]            engine_idle;
  logic [NUM_LANES-1:0]              lane_idle;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    localparam int FIRST = engine * LANES_PER_ENGINE;

    ut_gather_engine u_engine (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .scan_en       (scan_en),
      .wr_u_en       (wr_u_en),
      .wr_u_buf      (wr_u_buf),
      .wr_u_addr     (wr_u_addr),
      .wr_u_data     (wr_u_data),
      .wr_v_en       (wr_v_en),
      .wr_v_buf      (wr_v_buf),
      .wr_v_addr     (wr_v_addr),
      .wr_v_data     (wr_v_data),
      .list_ready    (list_ready),
      .u_len         (u_len),
      .v_len         (v_len),
      .done_o        (eng_done[engine]),
      .dbl_valid     (eng_dbl_valid[engine]),
      .dbl_ready     (eng_dbl_ready[engine]),
      .dbl_data      (eng_dbl_data[engine]),
      .share_valid   (eng_share_valid[engine]),
      .share_ready   (eng_share_ready[engine]),
      .share         (eng_share[engine]),
      .kick_bin      (eng_bin[engine]),
      .kick_ty       (eng_ty[engine]),
      .stereo_window (cfg_stereo_window),
      .quad_valid    (quad_valid[FIRST +: LANES_PER_ENGINE]),
      .quad_eor      (quad_eor[FIRST +: LANES_PER_ENGINE]),
      .quad_data     (quad_data[FIRST +: LANES_PER_ENGINE]),
      .credit_i      (lane_credit[FIRST +: LANES_PER_ENGINE]),
      .idle_o        (engine_idle[engine])
    );
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    ut_fit_lane u_lane (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .port_rst_n (core_port_rst_n),
      .scan_en    (scan_en),
      .in_valid   (quad_valid[lane]),
      .in_eor     (quad_eor[lane]),
      .in_data    (quad_data[lane]),
      .chi2_cut   (cfg_chi2_cut),
      .credit_o   (lane_credit[lane]),
      .out_valid  (track_valid[lane]),
      .out_ready  (track_ready[lane]),
      .out_eor    (track_eor[lane]),
      .out_data   (track_data[lane*TRACK_W +: TRACK_W]),
      .idle_o     (lane_idle[lane])
    );
  end

  assign datapath_idle = &layer_idle & writer_idle & former_idle & predictor_idle
                       & queue_idle & &engine_idle & &lane_idle;

  // Scan outputs are driven once the chains are stitched
  assign scan_out = '0;

endmodule
