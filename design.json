{
  "top": "easelo_rnc",
  "files": [
    "rtl/easelo_rnc.sv",
    "rtl/rnc_bypass_wake.sv",
    "rtl/rnc_clock_gate.sv",
    "rtl/rnc_clock_mux.sv",
    "rtl/rnc_clock_reset.sv",
    "rtl/rnc_core.sv",
    "rtl/rnc_crc8.sv",
    "rtl/rnc_ctrl_channel.sv",
    "rtl/rnc_ctrl_crc16.sv",
    "rtl/rnc_ctrl_direction.sv",
    "rtl/rnc_ctrl_event_merge.sv",
    "rtl/rnc_ctrl_rx.sv",
    "rtl/rnc_ctrl_tx.sv",
    "rtl/rnc_host.sv",
    "rtl/rnc_host_bridge.sv",
    "rtl/rnc_host_counters.sv",
    "rtl/rnc_host_regs.sv",
    "rtl/rnc_host_spi.sv",
    "rtl/rnc_packet_crc32.sv",
    "rtl/rnc_packet_engine.sv",
    "rtl/rnc_packet_event.sv",
    "rtl/rnc_packet_mii_rx.sv",
    "rtl/rnc_packet_mii_tx.sv",
    "rtl/rnc_packet_ring_rx.sv",
    "rtl/rnc_packet_ring_tx.sv",
    "rtl/rnc_ring_rx.sv",
    "rtl/rnc_ring_tx.sv",
    "rtl/rnc_route_engine.sv",
    "rtl/rnc_route_init.sv",
    "rtl/rnc_route_prefetch.sv",
    "rtl/rnc_route_rm_port.sv",
    "rtl/rnc_route_sb_port.sv",
    "rtl/rnc_route_write_queue.sv",
    "rtl/rnc_scrambler.sv",
    "rtl/rnc_sram_1p_256x32.sv",
    "rtl/rnc_sram_2p_1024x32.sv",
    "rtl/rnc_sram_2p_512x32.sv",
    "rtl/rnc_stream_lookup.sv",
    "rtl/rnc_stream_mapper.sv",
    "rtl/rnc_stream_request.sv",
    "rtl/rnc_stream_table.sv",
    "rtl/rnc_sync.sv",
    "rtl/rnc_test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "easelo_rnc_tb",
    "files": [
      "model/rnc_model_pkg.sv",
      "tb/easelo_rnc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=relay",
      "+test=lastnode",
      "+test=master",
      "+test=lock",
      "+test=stream",
      "+test=packet",
      "+test=ctrl",
      "+test=spi",
      "+test=resets",
      "+test=workload",
      "+test=rolechange",
      "+test=dpreset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rnc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/floorplan.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ring_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
