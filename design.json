{
  "top": "orx_cal",
  "files": [
    "rtl/orx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/occ.sv",
    "rtl/hclk_mux.sv",
    "rtl/nco.sv",
    "rtl/sine_table.sv",
    "rtl/tone_gen.sv",
    "rtl/rx_input.sv",
    "rtl/sample_fifo.sv",
    "rtl/basis_gen.sv",
    "rtl/eq_multiplier.sv",
    "rtl/eq_output_queue.sv",
    "rtl/equalizer.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/capture_buffer.sv",
    "rtl/cmac.sv",
    "rtl/ref_gen.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/basis_acc.sv",
    "rtl/reg_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/orx_regs.sv",
    "rtl/dsp_regs.sv",
    "rtl/orx_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "orx_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "orx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "orx_cal_tb",
    "files": [
      "tb/orx_tb_pkg.sv",
      "tb/orx_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity +orx_ns=1.9",
      "+test=capture",
      "+test=stall",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ahb",
      "+test=capture_errors",
      "+test=tones",
      "+test=registers,status_sweep +watchdog_us=500",
      "+test=long_capture",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/orx_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eq_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}