{
  "top": "fescue_dfm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/pixel_input.sv",
    "rtl/line_buffer.sv",
    "rtl/window.sv",
    "rtl/gradient.sv",
    "rtl/band_filter.sv",
    "rtl/edge_lane.sv",
    "rtl/tile_accumulator.sv",
    "rtl/tile_statistics.sv",
    "rtl/apb_registers.sv",
    "rtl/fescue_dfm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.843, "target_ns": 7.843},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fescue_dfm_tb",
    "files": ["tb/fescue_dfm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 47,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +verilator+rand+reset+2 +verilator+seed+3",
      "+test=gaps +seed=3",
      "+test=workload",
      "+test=wide",
      "+test=ready +seed=5",
      "+test=commit",
      "+test=baseline",
      "+test=flat",
      "+test=errors",
      "+test=resets +seed=7",
      "+test=blur",
      "+test=events +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fescue_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
