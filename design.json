{
  "top": "ufs_tracer",
  "files": [
    "rtl/ufs_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_task.sv",
    "rtl/sram_lun_queue.sv",
    "rtl/sram_rtt.sv",
    "rtl/sram_trace.sv",
    "rtl/timestamp.sv",
    "rtl/lane_rx.sv",
    "rtl/deskew_merge.sv",
    "rtl/frame_decoder.sv",
    "rtl/upiu_parser.sv",
    "rtl/header_queue.sv",
    "rtl/lun_slots.sv",
    "rtl/window_table.sv",
    "rtl/correlator.sv",
    "rtl/trace_buffer.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bank.sv",
    "rtl/ufs_tracer.sv"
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
      "build/bench/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/bench/tb/models/fakeram7_64x256.sv",
      "build/bench/tb/models/fakeram7_256x32.sv",
      "build/bench/tb/models/fakeram_256x64.sv",
      "build/bench/tb/models/fakeram_256x128.sv",
      "build/bench/tb/ufs_tb_pkg.sv",
      "build/bench/tb/ufs_model.sv",
      "build/bench/tb/ufs_lane_port.sv",
      "build/bench/tb/ufs_reg_driver.sv",
      "build/bench/tb/ufs_tracer_tb.sv"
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
  "model": "build/bench/tb/ufs_model.sv",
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
