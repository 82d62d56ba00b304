{
  "top": "pme_lane",
  "files": [
    "rtl/lane/pme_lane_pkg.sv",
    "rtl/common/pme_clock_gate.sv",
    "rtl/common/pme_sram_256x128.sv",
    "rtl/common/pme_sram_256x32.sv",
    "rtl/common/pme_sram_256x64.sv",
    "rtl/lane/pme_lane.sv",
    "rtl/lane/pme_lane_context.sv",
    "rtl/lane/pme_lane_loop.sv",
    "rtl/lane/pme_lane_slot.sv",
    "rtl/lane/pme_lane_span_fifo.sv",
    "rtl/lane/pme_lane_table.sv",
    "rtl/lane/pme_lane_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "flathead_pme_tb",
    "files": [
      "rtl/common/pme_reset_sync.sv",
      "rtl/common/pme_sram_256x34.sv",
      "rtl/common/pme_sync.sv",
      "rtl/mask/pme_mask.sv",
      "rtl/mask/pme_mask_bitmap.sv",
      "rtl/mask/pme_mask_buffer.sv",
      "rtl/mask/pme_mask_combine.sv",
      "rtl/mask/pme_mask_descriptor.sv",
      "rtl/mask/pme_mask_egress.sv",
      "rtl/mask/pme_mask_feed.sv",
      "rtl/mask/pme_mask_fifo.sv",
      "rtl/mask/pme_mask_ingress.sv",
      "rtl/mask/pme_mask_span.sv",
      "rtl/mask/pme_mask_tag_table.sv",
      "rtl/top/flathead_pme.sv",
      "rtl/top/pme_top_arbiter.sv",
      "rtl/top/pme_top_band.sv",
      "rtl/top/pme_top_cross_core.sv",
      "rtl/top/pme_top_cross_ring.sv",
      "rtl/top/pme_top_dispatch.sv",
      "rtl/top/pme_top_egress.sv",
      "rtl/top/pme_top_flow_table.sv",
      "rtl/top/pme_top_ingress.sv",
      "rtl/top/pme_top_regs.sv",
      "rtl/top/pme_top_ring_node.sv",
      "rtl/top/pme_top_save_queue.sv",
      "rtl/top/pme_top_window.sv",
      "tb/pme_tb_pkg.sv",
      "tb/flathead_pme_tb.sv",
      "tb/pme_egress_sink.sv",
      "tb/pme_mac_source.sv",
      "tb/pme_ring_master.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_flows",
      "+test=split +backpressure=30 +ring_gap=2 +then=identifier_break",
      "+test=separators +gap=3",
      "+test=overflow",
      "+test=adjacent +gap=2 +backpressure=50",
      "+test=malformed +backpressure=20",
      "+test=reload",
      "+test=core_reset +gap=1",
      "+test=ring_reset +backpressure=25 +ring_gap=1",
      "+test=short_reset +then=reset_pulse,reset_assertion",
      "+test=buffer_empty"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_lane/config.mk",
    "sdc": [
      "constraints/pme_lane.sdc",
      "constraints/pme_lane_budget.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
