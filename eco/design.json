{
  "top": "afs",
  "files": [
    "build/eco/src/rtl/afs_pkg.sv",
    "build/eco/src/rtl/afs.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/csr.sv",
    "build/eco/src/rtl/dline_write.sv",
    "build/eco/src/rtl/engine.sv",
    "build/eco/src/rtl/mac_lane.sv",
    "build/eco/src/rtl/out_timer.sv",
    "build/eco/src/rtl/rate_track.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sdi_extract.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/slip_ctrl.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/xfade.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afs_tb",
    "files": [
      "build/eco/src/tb/afs_model.sv",
      "build/eco/src/tb/afs_tb_pkg.sv",
      "build/eco/src/tb/afs_tb_sdi.sv",
      "build/eco/src/tb/afs_tb_store.sv",
      "build/eco/src/tb/afs_tb_sync.sv",
      "build/eco/src/tb/afs_tb_sink.sv",
      "build/eco/src/tb/afs_tb_play.sv",
      "build/eco/src/tb/afs_tb_regs.sv",
      "build/eco/src/tb/afs_tb.sv"
    ],
    "inc": [],
    "defines": [
      "AFS_ECO_REVISION"
    ],
    "data": [
      "build/eco/src/tests/cases/coefficients.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=faults",
      "+test=slips",
      "+test=backpressure",
      "+test=mode",
      "+test=review",
      "+test=review_reset",
      "+test=frames",
      "+test=restarts +split_short",
      "+test=aging +step_followon",
      "+test=guard",
      "+test=guard_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/afs_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_output",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
