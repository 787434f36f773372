{
  "top": "dfe_top",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_bank_clock_gate.sv",
    "rtl/dfe_active_set.sv",
    "rtl/dfe_output_aligner.sv",
    "rtl/dfe_output_reader.sv",
    "rtl/dfe_output_rotator.sv",
    "rtl/dfe_ram_out.sv",
    "rtl/dfe_collector.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_engine.sv",
    "rtl/dfe_frame_sequencer.sv",
    "rtl/dfe_ram_in.sv",
    "rtl/dfe_rotate_stage.sv",
    "rtl/dfe_read_rotator.sv",
    "rtl/dfe_write_aligner.sv",
    "rtl/dfe_write_rotator.sv",
    "rtl/dfe_feeder.sv",
    "rtl/dfe_lms.sv",
    "rtl/dfe_reg_block.sv",
    "rtl/dfe_reset_tree.sv",
    "rtl/dfe_tile.sv",
    "rtl/dfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfe_tb",
    "files": [
      "model/dfe_model.sv",
      "tb/dfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=commits +seed=3",
      "+test=lms +seed=4",
      "+test=reset +seed=5",
      "+test=registers +seed=6",
      "+test=limits +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=gaps +seed=11",
      "+test=reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "dfe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dfe_top.func.sdc",
      "constraints/dfe_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "lane_symbols_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
