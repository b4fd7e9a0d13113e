{
  "top": "jerez_ogf",
  "files": [
    "rtl/ogf_pkg.sv",
    "rtl/ogf_sync.sv",
    "rtl/ogf_reset_sync.sv",
    "rtl/ogf_clock_gate.sv",
    "rtl/ogf_reg_counter.sv",
    "rtl/ogf_table_ram.sv",
    "rtl/ogf_recip.sv",
    "rtl/ogf_lane.sv",
    "rtl/ogf_splat.sv",
    "rtl/ogf_front.sv",
    "rtl/ogf_bank_ram.sv",
    "rtl/ogf_window_add.sv",
    "rtl/ogf_window_moment_add.sv",
    "rtl/ogf_bank_loop.sv",
    "rtl/ogf_window_crossbar.sv",
    "rtl/ogf_window_self.sv",
    "rtl/ogf_window_self_set.sv",
    "rtl/ogf_window_tail.sv",
    "rtl/ogf_window_drain.sv",
    "rtl/ogf_window_clear.sv",
    "rtl/ogf_window.sv",
    "rtl/ogf_update_measure.sv",
    "rtl/ogf_update_combine.sv",
    "rtl/ogf_update_normalize.sv",
    "rtl/ogf_update_predict.sv",
    "rtl/ogf_update_track.sv",
    "rtl/ogf_update.sv",
    "rtl/ogf_sequencer.sv",
    "rtl/ogf_regfile.sv",
    "rtl/ogf_apb_bridge.sv",
    "rtl/jerez_ogf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "jerez_ogf_tb",
    "files": ["tb/ogf_tb_revision.sv", "tb/ogf_tb_apb.sv", "tb/jerez_ogf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pair",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=protocol",
      "+test=table",
      "+test=edges",
      "+test=window",
      "+test=impulse",
      "+test=cdc",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ogf_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/jerez_ogf_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": 66579},
  "lineage": {"kind": "own", "documents": []}
}
