{
  "top": "qsmp",
  "files": [
    "rtl/qsmp_icg.sv",
    "rtl/qsmp_sync.sv",
    "rtl/qsmp_reset_sync.sv",
    "rtl/qsmp_clock_mux.sv",
    "rtl/qsmp_clkgen.sv",
    "rtl/qsmp_adc_in.sv",
    "rtl/qsmp_coef_table.sv",
    "rtl/qsmp_lane.sv",
    "rtl/qsmp_mf_ted.sv",
    "rtl/qsmp_loop.sv",
    "rtl/qsmp_quant.sv",
    "rtl/qsmp_xfer.sv",
    "rtl/qsmp_health.sv",
    "rtl/qsmp_extract.sv",
    "rtl/qsmp_east.sv",
    "rtl/qsmp_hist_bank.sv",
    "rtl/qsmp_hist.sv",
    "rtl/qsmp_entropy.sv",
    "rtl/qsmp_cfg_port.sv",
    "rtl/qsmp_ring.sv",
    "rtl/qsmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ring", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "qsmp_tb",
    "files": ["tb/qsmp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slips",
      "+test=edge_low",
      "+test=edge_high",
      "+test=entropy",
      "+test=health",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=adc_invalid",
      "+test=both_resets",
      "+test=loop_step"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qsmp_model.py",
  "macros": ["fakeram7_64x21", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/qsmp_func.sdc"]},
  "goal": {"figure": "bench_out_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
