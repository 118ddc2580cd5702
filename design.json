{
  "top": "lamp_detector",
  "files": [
    "rtl/lamp_pkg.sv",
    "rtl/binner.sv",
    "rtl/blob_path.sv",
    "rtl/blob_table.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_invert.sv",
    "rtl/config_regs.sv",
    "rtl/descriptor_output.sv",
    "rtl/frame_resolver.sv",
    "rtl/labeler.sv",
    "rtl/lamp_age.sv",
    "rtl/lamp_detector.sv",
    "rtl/lamp_marker.sv",
    "rtl/lowest_set.sv",
    "rtl/merge_lane.sv",
    "rtl/pixel_classifier.sv",
    "rtl/pixel_output.sv",
    "rtl/pixel_path.sv",
    "rtl/reset_sync.sv",
    "rtl/row_aligner.sv",
    "rtl/sensor_fifo.sv",
    "rtl/sram_32x256.sv",
    "rtl/sram_32x512.sv",
    "rtl/sram_32x512_single.sv",
    "rtl/sram_8x1024.sv",
    "rtl/stream_control.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "sns_clk",
      "period_ns": 26.936,
      "target_ns": 26.936
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sns_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lamp_detector_tb",
    "files": [
      "tb/lamp_bench_pkg.sv",
      "tb/lamp_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +frames=1 +tail=1",
      "+test=case +case=basic",
      "+test=case +case=tracking +stall=1",
      "+test=case +case=capacity +stall=1",
      "+test=case +case=codes",
      "+test=case +case=gaps +stall=1",
      "+test=case +case=config +verilator+rand+reset+2",
      "+test=case +case=broken +age=expiry",
      "+test=case +case=random +stall=1",
      "+test=resets",
      "+test=overflow +case=overflow",
      "+test=drops +case=many"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lamp_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lamp_detector.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
