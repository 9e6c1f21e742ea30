{
  "top": "cse_top",
  "files": [
    "rtl/cse_config_pkg.sv",
    "rtl/cse_sync.sv",
    "rtl/cse_clock_gate.sv",
    "rtl/cse_rf_128x64.sv",
    "rtl/cse_ram_256x128.sv",
    "rtl/cse_ram_64x256.sv",
    "rtl/cse_upd_port.sv",
    "rtl/cse_update_pipe.sv",
    "rtl/cse_live_mem.sv",
    "rtl/cse_snap_ctrl.sv",
    "rtl/cse_scanner.sv",
    "rtl/cse_shadow_mem.sv",
    "rtl/cse_delta.sv",
    "rtl/cse_threshold.sv",
    "rtl/cse_packer_varlen.sv",
    "rtl/cse_staging.sv",
    "rtl/cse_slice_cfg.sv",
    "rtl/cse_record_path.sv",
    "rtl/cse_slice.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/release-1.1/cse_cfg_rx.sv",
    "rtl/release-1.1/cse_cfg_tx.sv",
    "rtl/release-1.1/cse_snap_bcast.sv",
    "rtl/cse_merge_node.sv",
    "rtl/cse_crc32.sv",
    "rtl/cse_framer.sv",
    "rtl/cse_export_fifo.sv",
    "rtl/cse_export_port.sv",
    "rtl/cse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_export",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_export_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_cse",
    "files": [
      "tb/cse_ref_pkg.sv",
      "tb/tb_cse.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pipeline",
      "+test=freeze",
      "+test=threshold",
      "+test=config",
      "+test=merge",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_export",
      "+test=reset_core +seed=2",
      "+test=reset_export +seed=3",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cse_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "cse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cse_top.cfg.tcl",
    "sdc": [
      "constraints/cse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
