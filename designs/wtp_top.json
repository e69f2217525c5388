{
  "top": "wtp_top",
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
    "rtl/slice/wtp_slice.sv",
    "rtl/common/wtp_sync.sv",
    "rtl/common/wtp_reset_sync.sv",
    "rtl/common/wtp_dont_touch_buf.sv",
    "rtl/top/wtp_top_pkg.sv",
    "rtl/top/wtp_tx_gather.sv",
    "rtl/top/wtp_tx_merge.sv",
    "rtl/top/wtp_ats_arbiter.sv",
    "rtl/top/wtp_inv_queue.sv",
    "rtl/top/wtp_inv_fanout.sv",
    "rtl/top/wtp_event_counters.sv",
    "rtl/top/wtp_mbist_ctrl.sv",
    "rtl/top/wtp_axil_regs.sv",
    "rtl/top/wtp_tap.sv",
    "rtl/top/wtp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axil_aclk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "tck",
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
      "port": "por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wtp_top_tb",
    "files": [
      "model/top/wtp_top_model_pkg.sv",
      "tb/top/wtp_top_tb_pkg.sv",
      "tb/top/wtp_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=scaling +seed=2",
      "+test=ats +seed=3",
      "+test=invalidation +seed=4",
      "+test=backpressure +seed=5",
      "+test=axil +seed=6",
      "+test=tap +seed=7",
      "+test=mbist +seed=8",
      "+test=mbist_fault +seed=9 +sram_fault_path=u_tag_ram +sram_fault_addr=20 +sram_fault_bit=7 +sram_fault_value=1",
      "+test=resets +seed=10",
      "+test=random +seed=11",
      "+test=mbist_fault +seed=12 +sram_fault_path=u_bank2 +sram_fault_addr=201 +sram_fault_bit=100 +sram_fault_value=0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top/wtp_top_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "wtp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/wtp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
