{
  "top": "atsugi_pc",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/rx_frontend.sv",
    "rtl/ols_input.sv",
    "rtl/fft_compressor_tree.sv",
    "rtl/fft_complex_multiplier.sv",
    "rtl/fft_constant_twiddle.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_delay_line.sv",
    "rtl/fft_delay_memory.sv",
    "rtl/fft_butterfly_first.sv",
    "rtl/fft_butterfly_second.sv",
    "rtl/fft_pipeline.sv",
    "rtl/spectrum_multiply.sv",
    "rtl/stride_control.sv",
    "rtl/combiner.sv",
    "rtl/clutter_average.sv",
    "rtl/video_out.sv",
    "rtl/clock_stop.sv",
    "rtl/apb_regs.sv",
    "rtl/smp_regs.sv",
    "rtl/dac_passthrough.sv",
    "rtl/atsugi_pc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "vclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "dac_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "vclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atsugi_pc_tb",
    "files": [
      "tb/atsugi_pc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stop,reset_smp_taken,reset_smp_two_cuts",
      "+test=slow_input,stop_paused",
      "+test=vclk,double_cut",
      "+test=vclk_stall,double_cut_in_sweep",
      "+test=reset_smp,reset_smp_cut,reset_smp_tail,reset_smp_held_last",
      "+test=reset_pclk,stop_in_preset,reset_smp_cut_preset",
      "+test=reset_vclk,reset_vclk_in_stop,reset_vclk_taken",
      "+test=reset_vclk_tail,reset_vclk_last",
      "+test=reset_dac,commit_in_preset",
      "+test=apb,disable_paused",
      "+test=config2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atsugi_pc.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stride_busy_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
