{
  "top": "wtp_slice",
  "files": [
    "rtl/common/wtp_clock_gate.sv",
    "rtl/common/wtp_lockup.sv",
    "rtl/common/wtp_sram_256x128.sv",
    "rtl/common/wtp_sram_64x256.sv",
    "rtl/slice/wtp_slice_pkg.sv",
    "rtl/slice/wtp_mbist.sv",
    "rtl/slice/wtp_slice_control.sv",
    "rtl/slice/wtp_slice_ingress.sv",
    "rtl/slice/wtp_slice_lookup.sv",
    "rtl/slice/wtp_slice_scoreboard.sv",
    "rtl/slice/wtp_slice_decision.sv",
    "rtl/slice/wtp_slice_miss_table.sv",
    "rtl/slice/wtp_slice_park_queue.sv",
    "rtl/slice/wtp_slice_chunk_pool.sv",
    "rtl/slice/wtp_slice_buffer.sv",
    "rtl/slice/wtp_slice_release.sv",
    "rtl/slice/wtp_slice_maintenance.sv",
    "rtl/slice/wtp_slice_output_queue.sv",
    "rtl/slice/wtp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wtp_slice_tb",
    "files": [
      "model/slice/wtp_slice_model_pkg.sv",
      "tb/slice/wtp_slice_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hits +seed=2",
      "+test=misses +seed=3",
      "+test=ordering +seed=4",
      "+test=resources +seed=5",
      "+test=invalidation +seed=6",
      "+test=backpressure +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=mbist +seed=9",
      "+test=mbist_fault +seed=10 +sram_fault_path=bank2 +sram_fault_addr=93 +sram_fault_bit=77 +sram_fault_value=1 +expect_fail_ram=2",
      "+test=mbist_fault +seed=10 +sram_fault_path=tag_ram +sram_fault_addr=37 +sram_fault_bit=200 +sram_fault_value=0 +expect_fail_ram=5",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slice/wtp_slice_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "flow/constraints/wtp_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
