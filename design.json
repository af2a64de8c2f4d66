{
  "top": "nolana_vnf",
  "files": [
    "rtl/vnf_block_divider.v",
    "rtl/vnf_block_engine.v",
    "rtl/vnf_block_multiplier.v",
    "rtl/vnf_clock_gate.v",
    "rtl/vnf_dark_channel.v",
    "rtl/vnf_decimator.v",
    "rtl/vnf_guided_filter.v",
    "rtl/vnf_param_sync.v",
    "rtl/vnf_pyramid.v",
    "rtl/vnf_pyramid_band.v",
    "rtl/vnf_pyramid_mulw.v",
    "rtl/vnf_pyramid_reader.v",
    "rtl/vnf_pyramid_stream.v",
    "rtl/vnf_regs.v",
    "rtl/vnf_reset_sync.v",
    "rtl/vnf_sram_512x32.v",
    "rtl/vnf_sync.v",
    "rtl/vnf_video_in.v",
    "rtl/vnf_video_out.v",
    "rtl/vnf_weight.v",
    "rtl/vnf_weight_upsample.v",
    "rtl/vnf_weight_upsample_lane.v",
    "rtl/nolana_vnf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 11.627,
      "target_ns": 11.627
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nolana_vnf_tb",
    "files": [
      "tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/nolana_vnf_tb.v"
    ],
    "inc": [],
    "data": [
      "build/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line1406",
      "+test=vblank",
      "+test=registers",
      "+test=pixel_reset",
      "+test=cfg_reset",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vnf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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
