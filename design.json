{
  "top": "claytonia_ddc",
  "files": [
    "rtl/adc_input.sv",
    "rtl/bin_buffer.sv",
    "rtl/bin_quant.sv",
    "rtl/claytonia_ddc.sv",
    "rtl/fft128.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_commutator.sv",
    "rtl/fft_product_sum.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle8.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/frame_sequencer.sv",
    "rtl/ifft64.sv",
    "rtl/ifft_multiplier.sv",
    "rtl/ifft_stage.sv",
    "rtl/input_buffer.sv",
    "rtl/nco_multiplier.sv",
    "rtl/nco_rotator.sv",
    "rtl/nco_sine_table.sv",
    "rtl/output_buffer.sv",
    "rtl/real_split.sv",
    "rtl/reg_ring.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_settings.sv",
    "rtl/split_dot_product.sv",
    "rtl/split_lane.sv",
    "rtl/sram_64x21.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracking_loop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_tb",
    "files": [
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=latency",
      "+case=ramp",
      "+case=clamp",
      "+case=fullscale",
      "+case=ring",
      "+case=reset_clk",
      "+case=reset_ring",
      "+case=reset_both",
      "+case=integrator",
      "+case=nco_range",
      "+case=load_pair"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeregfile_64x64"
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
