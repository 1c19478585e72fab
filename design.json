{
  "top": "ashtabula",
  "files": [
    "rtl/ashtabula_pkg.sv",
    "rtl/twiddle_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_fanout.sv",
    "rtl/clock_gate.sv",
    "rtl/spare_cells.sv",
    "rtl/lane_receiver.sv",
    "rtl/lane_align.sv",
    "rtl/doppler_precomp.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/repetition_buffer.sv",
    "rtl/combiner_column.sv",
    "rtl/metric_divider.sv",
    "rtl/lag_correlator.sv",
    "rtl/peak_tracker.sv",
    "rtl/report_queue.sv",
    "rtl/apb_slave.sv",
    "rtl/register_file.sv",
    "rtl/ashtabula.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "lane0_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "lane1_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "lane2_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "lane3_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ashtabula_tb",
    "files": [
      "tb/ashtabula_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=restart +seed=2",
      "+test=resets +seed=3",
      "+test=apb +seed=4",
      "+test=backpressure +seed=5",
      "+test=session2 +seed=6",
      "+test=burst-beam5 +seed=7",
      "+test=interferer +seed=8",
      "+test=plateau +seed=9",
      "+test=zero-table +seed=10",
      "+test=fullscale +seed=11",
      "+test=lane-fast +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ashtabula_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ashtabula_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
