{
  "top": "hcm",
  "files": [
    "rtl/hcm.v",
    "rtl/hcm_apb_bridge.v",
    "rtl/hcm_clear.v",
    "rtl/hcm_clock_gate.v",
    "rtl/hcm_divider.v",
    "rtl/hcm_latency_check.v",
    "rtl/hcm_merger.v",
    "rtl/hcm_merger_close_queue.v",
    "rtl/hcm_merger_store.v",
    "rtl/hcm_merger_table.v",
    "rtl/hcm_partition.v",
    "rtl/hcm_registers.v",
    "rtl/hcm_reset_sync.v",
    "rtl/hcm_ring.v",
    "rtl/hcm_row_group.v",
    "rtl/hcm_run_encoder.v",
    "rtl/hcm_run_queue.v",
    "rtl/hcm_scan.v",
    "rtl/hcm_scatter.v",
    "rtl/hcm_scatter_charge.v",
    "rtl/hcm_skid_buffer.v",
    "rtl/hcm_sram_bitmap.v",
    "rtl/hcm_sram_charge.v",
    "rtl/hcm_sync.v",
    "rtl/hcm_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hcm_tb",
    "files": [
      "tb/hcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=boundaries",
      "+test=ring",
      "+test=latency",
      "+test=resync_in_flight",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hcm_model.py",
  "macros": [
    "hcm_partition",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hcm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_slice",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}