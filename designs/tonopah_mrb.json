{
  "top": "tonopah_mrb",
  "files": [
    "rtl/common/bit_sync.v",
    "rtl/common/bus_sync.v",
    "rtl/common/reset_sync.v",
    "rtl/common/reset_edge_sync.v",
    "rtl/common/clock_gate.v",
    "rtl/common/latch_file.v",
    "rtl/common/clock_mux.v",
    "rtl/common/crc16_half.v",
    "rtl/common/crc16_word.v",
    "rtl/common/sram_1p_256x32.v",
    "rtl/common/sram_1p_256x64.v",
    "rtl/common/sram_1p_512x64.v",
    "rtl/common/sram_2p_256x32.v",
    "rtl/common/cdc_fifo_256x32.v",
    "rtl/port/rp_config.v",
    "rtl/port/rp_drop_events.v",
    "rtl/port/rp_egress.v",
    "rtl/port/rp_egress_lane.v",
    "rtl/port/rp_ingress.v",
    "rtl/port/rp_mac_tx.v",
    "rtl/port/rp_meter.v",
    "rtl/port/rp_meter_bucket.v",
    "rtl/port/rp_port_ctrl.v",
    "rtl/port/rp_queue_desc.v",
    "rtl/port/rp_queue_port.v",
    "rtl/port/rp_rx_check.v",
    "rtl/port/rp_rx_status_fifo.v",
    "rtl/port/rp_sched.v",
    "rtl/port/rp_shaper.v",
    "rtl/port/rp_status_sync.v",
    "rtl/port/rp_stop_detect.v",
    "rtl/port/rp_tx_rewrite.v",
    "rtl/port/ringlet_port.v",
    "rtl/top/ahb_slave.v",
    "rtl/top/config_relay.v",
    "rtl/top/egress_arbiter.v",
    "rtl/top/event_counters.v",
    "rtl/top/forwarding_engine.v",
    "rtl/top/frame_switch.v",
    "rtl/top/ingress_buffer.v",
    "rtl/top/register_block.v",
    "rtl/top/tonopah_mrb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rclk0",
      "period_ns": 12.7987,
      "target_ns": 12.7987
    },
    {
      "port": "rclk1",
      "period_ns": 12.7987,
      "target_ns": 12.7987
    },
    {
      "port": "rclk2",
      "period_ns": 12.7987,
      "target_ns": 12.7987
    },
    {
      "port": "rclk3",
      "period_ns": 12.7987,
      "target_ns": 12.7987
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tonopah_mrb_tb",
    "files": [
      "model/mrb_model_pkg.sv",
      "tb/mrb_bench_pkg.sv",
      "tb/tonopah_mrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=resets",
      "+test=meters",
      "+test=shaper",
      "+test=remap_flood_wrap",
      "+test=header_errors",
      "+test=ahb_regs",
      "+test=contention",
      "+test=returned_frames",
      "+test=shaped_drop",
      "+test=mac_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mrb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ringlet_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tonopah_mrb/config.mk",
    "sdc": [
      "constraints/tonopah_mrb.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
