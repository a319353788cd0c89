{
  "top": "ufs_tracer",
  "files": [
    "build/eco/src/rtl/ufs_pkg.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_task.sv",
    "build/eco/src/rtl/sram_lun_queue.sv",
    "build/eco/src/rtl/sram_rtt.sv",
    "build/eco/src/rtl/sram_trace.sv",
    "build/eco/src/rtl/timestamp.sv",
    "build/eco/src/rtl/lane_rx.sv",
    "build/eco/src/rtl/deskew_merge.sv",
    "build/eco/src/rtl/frame_decoder.sv",
    "build/eco/src/rtl/upiu_parser.sv",
    "build/eco/src/rtl/header_queue.sv",
    "build/eco/src/rtl/lun_slots.sv",
    "build/eco/src/rtl/window_table.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/trace_buffer.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reg_bank.sv",
    "build/eco/src/rtl/ufs_tracer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "rxclk_h0",
      "period_ns": 3.429,
      "target_ns": 3.429
    },
    {
      "port": "rxclk_h1",
      "period_ns": 3.429,
      "target_ns": 3.429
    },
    {
      "port": "rxclk_d0",
      "period_ns": 3.429,
      "target_ns": 3.429
    },
    {
      "port": "rxclk_d1",
      "period_ns": 3.429,
      "target_ns": 3.429
    },
    {
      "port": "clk_reg",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_h0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_h1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_d0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_d1_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ufs_tracer_tb",
    "files": [
      "build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/eco/src/tb/models/fakeram7_64x256.sv",
      "build/eco/src/tb/models/fakeram7_256x32.sv",
      "build/eco/src/tb/models/fakeram_256x64.sv",
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/ufs_tb_pkg.sv",
      "build/eco/src/tb/ufs_model.sv",
      "build/eco/src/tb/ufs_lane_port.sv",
      "build/eco/src/tb/ufs_reg_driver.sv",
      "build/eco/src/tb/ufs_tracer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=errors",
      "+test=windows",
      "+test=lun",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=backpressure",
      "+test=registers",
      "+test=lane_events",
      "+test=slots",
      "+test=control_burst"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/ufs_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
