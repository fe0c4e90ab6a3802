{
  "top": "hcm_partition",
  "files": [
    "rtl/hcm_partition.v",
    "rtl/hcm_window.v",
    "rtl/hcm_row_group.v",
    "rtl/hcm_run_encoder.v",
    "rtl/hcm_run_queue.v",
    "rtl/hcm_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hcm_tb",
    "files": [
      "rtl/hcm.v",
      "rtl/hcm_apb_bridge.v",
      "rtl/hcm_clear.v",
      "rtl/hcm_divider.v",
      "rtl/hcm_latency_check.v",
      "rtl/hcm_merger.v",
      "rtl/hcm_merger_close_queue.v",
      "rtl/hcm_merger_store.v",
      "rtl/hcm_merger_table.v",
      "rtl/hcm_registers.v",
      "rtl/hcm_reset_sync.v",
      "rtl/hcm_ring.v",
      "rtl/hcm_scan.v",
      "rtl/hcm_scatter.v",
      "rtl/hcm_scatter_charge.v",
      "rtl/hcm_skid_buffer.v",
      "rtl/hcm_sram_bitmap.v",
      "rtl/hcm_sram_charge.v",
      "rtl/hcm_sync.v",
      "tb/hcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=boundaries",
      "+test=ring",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min",
      "+test=apb",
      "+test=partition"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hcm_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hcm_partition.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}