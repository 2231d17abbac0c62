{
  "top": "zenith_sar",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sram_dp_256x16.sv",
    "rtl/ahb_registers.sv",
    "rtl/ahb_slave.sv",
    "rtl/cell_fifo.sv",
    "rtl/channel_context.sv",
    "rtl/cid_lookup.sv",
    "rtl/clock_monitor.sv",
    "rtl/clock_toggle.sv",
    "rtl/core_reset_tree.sv",
    "rtl/cps_parser.sv",
    "rtl/domain_reset.sv",
    "rtl/playout_reader.sv",
    "rtl/playout_ring.sv",
    "rtl/playout_scheduler.sv",
    "rtl/playout_tick.sv",
    "rtl/playout_writer.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/tx_buffer_pool.sv",
    "rtl/tx_packer.sv",
    "rtl/utopia_rx_port.sv",
    "rtl/utopia_tx_port.sv",
    "rtl/voice_tx_port.sv",
    "rtl/zenith_sar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fabric",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_utopia_rx",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_utopia_tx",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_netref",
      "period_ns": 122.07,
      "target_ns": 122.07
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_utopia_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_utopia_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_netref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zenith_sar_tb",
    "files": [
      "model/zenith_sar_model_pkg.sv",
      "tb/zenith_sar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rx_lengths",
      "+test=rx_errors",
      "+test=tx_packing,tx_move_to_held_phy,tx_header_hec",
      "+test=playout,vcc_config_ends_partial_packet",
      "+test=resets,port_reset_at_pin +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_lengths,rx_reset_counts_one_flush,rx_reset_during_aborts,rx_reset_after_enable +verilator+rand+reset+2 +verilator+seed+4",
      "+test=clock_stop,stop_in_selection_cycle,stop_in_enable_cycle",
      "+test=workload",
      "+test=registers",
      "+test=tick_scan",
      "+test=release_write_waits_for_port",
      "+test=one_vcc_per_channel,tick_skips_lock_packet,completion_meets_tick,header_after_last_payload,header_after_abort,table_write_cancels_claim,table_write_waits_for_decision,pool_free_meets_allocate,tx_hold_fills_assembly"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zenith_sar_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/zenith_sar_func.sdc"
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
