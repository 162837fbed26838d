{
  "top": "kenema",
  "files": [
    "rtl/kenema_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/band_frontend.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fir_decimator.sv",
    "rtl/frame_scheduler.sv",
    "rtl/history_writer.sv",
    "rtl/host_link.sv",
    "rtl/kenema.sv",
    "rtl/kenema_core.sv",
    "rtl/mbist_controller.sv",
    "rtl/packet_engine.sv",
    "rtl/power_accumulator.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/revolution_timer.sv",
    "rtl/seq_divider.sv",
    "rtl/sine_table.sv",
    "rtl/sram_sp_256x16.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tune_fitter.sv",
    "rtl/window_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kenema_tb",
    "files": [
      "tb/kenema_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_adc",
      "+test=startup",
      "+test=bist",
      "+test=spectrum_read",
      "+test=marker",
      "+test=dynamic",
      "+test=packets",
      "+test=overrun",
      "+test=fit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kenema_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
