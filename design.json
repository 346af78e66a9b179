{
  "top": "ijssel_hlr",
  "files": [
    "rtl/hlr_pkg.sv",
    "rtl/hlr_sram_256x32.sv",
    "rtl/hlr_sram_256x48.sv",
    "rtl/hlr_sram_512x32.sv",
    "rtl/hlr_clock_gate.sv",
    "rtl/hlr_reset_sync.sv",
    "rtl/hlr_input_buffer.sv",
    "rtl/hlr_opponent.sv",
    "rtl/hlr_upsampler.sv",
    "rtl/hlr_divider.sv",
    "rtl/hlr_knee.sv",
    "rtl/hlr_stats.sv",
    "rtl/hlr_rolloff.sv",
    "rtl/hlr_bisect.sv",
    "rtl/hlr_encoder_lane.sv",
    "rtl/hlr_encoder.sv",
    "rtl/hlr_output_buffer.sv",
    "rtl/hlr_axi_slave.sv",
    "rtl/hlr_regs.sv",
    "rtl/hlr_passthrough.sv",
    "rtl/ijssel_hlr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "axi_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ijssel_hlr_tb",
    "files": [
      "tb/hlr_tb_pkg.sv",
      "tb/hlr_tb_pixel_source.sv",
      "tb/hlr_tb_pixel_checker.sv",
      "tb/hlr_tb_axi_master.sv",
      "tb/hlr_tb_frame_store.sv",
      "tb/ijssel_hlr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure_long +seed=1",
      "+test=backpressure_toggle +seed=2",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=geometry",
      "+test=encoder",
      "+test=gamut +cases=tests/cases/knee_round",
      "+test=darkbright",
      "+test=passthrough"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hlr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ijssel_hlr_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of Voltage Regulation in a Spread-Spectrum-Clocked Buck Converter"
    ]
  }
}
