{
  "top": "mvm",
  "files": [
    "rtl/mvm_clock_gate.sv",
    "rtl/mvm_sync.sv",
    "rtl/mvm_reset_sync.sv",
    "rtl/mvm_sram_line.sv",
    "rtl/mvm_sram_col.sv",
    "rtl/mvm_scale_factor.sv",
    "rtl/mvm_scale_rom.sv",
    "rtl/mvm_scale_round.sv",
    "rtl/mvm_scale.sv",
    "rtl/mvm_builder_merge.sv",
    "rtl/mvm_builder_sequencer.sv",
    "rtl/mvm_builder_lane.sv",
    "rtl/mvm_builder_complete.sv",
    "rtl/mvm_builder.sv",
    "rtl/mvm_line_bank.sv",
    "rtl/mvm_port_beat.sv",
    "rtl/mvm_port_issue.sv",
    "rtl/mvm_port_request.sv",
    "rtl/mvm_port_response.sv",
    "rtl/mvm_xbar_writeback.sv",
    "rtl/mvm_xbar.sv",
    "rtl/mvm_col_fetch.sv",
    "rtl/mvm_compressor.sv",
    "rtl/mvm_ring_node.sv",
    "rtl/mvm_tap.sv",
    "rtl/mvm_bist.sv",
    "rtl/mvm_bist_ring.sv",
    "rtl/mvm_config_pending.sv",
    "rtl/mvm_config_capture.sv",
    "rtl/mvm_control_event.sv",
    "rtl/mvm_control.sv",
    "rtl/mvm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvm_tb",
    "files": [
      "model/mvm_model_pkg.sv",
      "tb/mvm_tb_sram_pkg.sv",
      "tb/mvm_tb_pkg.sv",
      "tb/mvm_tb_client.sv",
      "tb/mvm_tb_writeback.sv",
      "tb/mvm_tb_axi_read.sv",
      "tb/mvm_tb_axi_write.sv",
      "tb/mvm_tb_ring.sv",
      "tb/mvm_tb_tap.sv",
      "tb/mvm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lists",
      "+test=stall",
      "+test=axi",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=config",
      "+test=frames",
      "+test=mbist",
      "+test=tap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mvm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
