{
  "top": "ut_track_finder",
  "files": [
    "rtl/ut_pkg.sv",
    "rtl/ut_apb_slave.sv",
    "rtl/ut_bank_ram.sv",
    "rtl/ut_bank_writer.sv",
    "rtl/ut_clock_gate.sv",
    "rtl/ut_config.sv",
    "rtl/ut_const_mult.sv",
    "rtl/ut_csa_reduce.sv",
    "rtl/ut_doublet_former.sv",
    "rtl/ut_doublet_queue.sv",
    "rtl/ut_engine_intake.sv",
    "rtl/ut_fit_lane.sv",
    "rtl/ut_fit_round.sv",
    "rtl/ut_fit_rows.sv",
    "rtl/ut_gather_engine.sv",
    "rtl/ut_hit_ingest.sv",
    "rtl/ut_kick_table.sv",
    "rtl/ut_lane_queue.sv",
    "rtl/ut_list_writer.sv",
    "rtl/ut_predictor.sv",
    "rtl/ut_queue_ram.sv",
    "rtl/ut_reset_sync.sv",
    "rtl/ut_search_list.sv",
    "rtl/ut_shift_fifo.sv",
    "rtl/ut_slice_control.sv",
    "rtl/ut_sync.sv",
    "rtl/ut_track_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.891265, "target_ns": 0.891265},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ut_track_finder_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=lane_stall +seed=2",
      "+test=small",
      "+test=limits",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=disable",
      "+test=reconfig",
      "+test=rate",
      "+test=dense"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ut_model.py",
  "macros": ["fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_region_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
