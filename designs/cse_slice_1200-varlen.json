{
  "top": "cse_slice",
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
    "rtl/cse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_slice",
    "files": [
      "tb/cse_ref_pkg.sv",
      "tb/tb_slice.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=freeze",
      "+test=pipeline",
      "+test=threshold",
      "+test=drain",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cse_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cse_slice_1200.cfg.tcl",
    "sdc": [
      "constraints/cse_slice_1200.func.sdc"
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
