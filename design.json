{
  "top": "afs",
  "files": [
    "rtl/afs_pkg.sv",
    "rtl/afs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/csr.sv",
    "rtl/dline_write.sv",
    "rtl/engine.sv",
    "rtl/mac_lane.sv",
    "rtl/out_timer.sv",
    "rtl/rate_track.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sdi_extract.sv",
    "rtl/sequencer.sv",
    "rtl/slip_ctrl.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/xfade.sv"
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
      "tb/afs_model.sv",
      "tb/afs_tb_pkg.sv",
      "tb/afs_tb_sdi.sv",
      "tb/afs_tb_store.sv",
      "tb/afs_tb_sync.sv",
      "tb/afs_tb_sink.sv",
      "tb/afs_tb_play.sv",
      "tb/afs_tb_regs.sv",
      "tb/afs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/coefficients.hex"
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
      "+test=restarts",
      "+test=aging",
      "+test=split_short",
      "+test=step_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/afs_model.sv",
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
