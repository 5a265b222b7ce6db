{
  "top": "rdp_top",
  "files": [
    "rtl/lib/rdp_sync2.sv",
    "rtl/lib/rdp_reset_sync.sv",
    "rtl/lib/rdp_clock_gate.sv",
    "rtl/lib/rdp_clock_mux.sv",
    "rtl/lib/rdp_capture_delay.sv",
    "rtl/lib/rdp_bank_sram.sv",
    "rtl/pc/rdp_pc_pkg.sv",
    "rtl/pc/rdp_pc_clock_reset.sv",
    "rtl/pc/rdp_pc_capture.sv",
    "rtl/pc/rdp_pc_slip.sv",
    "rtl/pc/rdp_pc_lane_decode.sv",
    "rtl/pc/rdp_pc_settings_core.sv",
    "rtl/pc/rdp_pc_settings_rck.sv",
    "rtl/pc/rdp_pc_fifo_write.sv",
    "rtl/pc/rdp_pc_fifo_storage.sv",
    "rtl/pc/rdp_pc_fifo_read.sv",
    "rtl/pc/rdp_pc_ecc_syndrome.sv",
    "rtl/pc/rdp_pc_ecc_correct.sv",
    "rtl/pc/rdp_pc.sv",
    "rtl/top/rdp_event_counter.sv",
    "rtl/top/rdp_config_port.sv",
    "rtl/top/rdp_status_registers.sv",
    "rtl/top/rdp_pc_settings.sv",
    "rtl/top/rdp_tag_pipeline.sv",
    "rtl/top/rdp_slot_busy.sv",
    "rtl/top/rdp_slot_fifo.sv",
    "rtl/top/rdp_order_queue.sv",
    "rtl/top/rdp_pc_control.sv",
    "rtl/top/rdp_pick.sv",
    "rtl/top/rdp_reorder_bank.sv",
    "rtl/top/rdp_read_port.sv",
    "rtl/top/rdp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rck0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rck1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rck2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rck3",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rck0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rck1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rck2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rck3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdp_top_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/rdp_bench_pkg.sv",
      "tb/rdp_phy_model.sv",
      "tb/rdp_port_scoreboard.sv",
      "tb/rdp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=deskew",
      "+test=ecc",
      "+test=rck_reset",
      "+test=core_reset",
      "+test=cfg",
      "+test=protocol",
      "+test=conflict",
      "+test=reuse",
      "+test=lead",
      "+test=reorder"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rdp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "rdp_pc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdp_top/config.mk",
    "sdc": [
      "flow/sdc/rdp_top.sdc"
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
