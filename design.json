{
  "top": "frl_decoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_reset.sv",
    "rtl/lane_deskew.sv",
    "rtl/framer.sv",
    "rtl/classifier.sv",
    "rtl/video_packer.sv",
    "rtl/island_gather.sv",
    "rtl/bch_correct.sv",
    "rtl/packet_writer.sv",
    "rtl/trigger.sv",
    "rtl/capture_drain.sv",
    "rtl/apb_regs.sv",
    "rtl/frl_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "frl_decoder_tb",
    "files": ["tb/frl_model_pkg.sv", "tb/frl_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=framing",
      "+test=buffers",
      "+test=latency,lane1_latency",
      "+test=trigger",
      "+test=apb",
      "+test=reset_core,divider_phase",
      "+test=reset_apb",
      "+test=metadata",
      "+test=apb_core_reset",
      "+test=skew_false_lock,skew_lock_loss"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/frl_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
