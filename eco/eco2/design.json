{
  "top": "pbs_core",
  "files": [
    "build/eco2/src/rtl/pbs_clock_gate.sv",
    "build/eco2/src/rtl/pbs_sync.sv",
    "build/eco2/src/rtl/pbs_reset_sync.sv",
    "build/eco2/src/rtl/pbs_sram_1p.sv",
    "build/eco2/src/rtl/pbs_rf_2p.sv",
    "build/eco2/src/rtl/pbs_acc_store.sv",
    "build/eco2/src/rtl/pbs_apb_regs.sv",
    "build/eco2/src/rtl/pbs_decomposer.sv",
    "build/eco2/src/rtl/pbs_fft.sv",
    "build/eco2/src/rtl/pbs_fft_cmul.sv",
    "build/eco2/src/rtl/pbs_fft_const_cmul.sv",
    "build/eco2/src/rtl/pbs_fft_csa.sv",
    "build/eco2/src/rtl/pbs_fft_delay.sv",
    "build/eco2/src/rtl/pbs_fft_digits.sv",
    "build/eco2/src/rtl/pbs_fft_factors.sv",
    "build/eco2/src/rtl/pbs_fft_frame.sv",
    "build/eco2/src/rtl/pbs_fft_lane.sv",
    "build/eco2/src/rtl/pbs_fft_rom.sv",
    "build/eco2/src/rtl/pbs_fft_rows.sv",
    "build/eco2/src/rtl/pbs_fft_sdf.sv",
    "build/eco2/src/rtl/pbs_fft_twiddle.sv",
    "build/eco2/src/rtl/pbs_fft_twist.sv",
    "build/eco2/src/rtl/pbs_in_port.sv",
    "build/eco2/src/rtl/pbs_key_port.sv",
    "build/eco2/src/rtl/pbs_mac.sv",
    "build/eco2/src/rtl/pbs_mac_product.sv",
    "build/eco2/src/rtl/pbs_out_port.sv",
    "build/eco2/src/rtl/pbs_sequencer.sv",
    "build/eco2/src/rtl/pbs_writeback.sv",
    "build/eco2/src/rtl/pbs_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pbs_core_tb",
    "files": [
      "tb/pbs_tb_apb_master.sv",
      "tb/pbs_tb_east_monitor.sv",
      "tb/pbs_tb_key_network.sv",
      "tb/pbs_tb_west_driver.sv",
      "tb/pbs_core_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rot",
      "+test=short",
      "+test=single",
      "+test=long",
      "+test=stalls",
      "+test=masks",
      "+test=core_reset",
      "+test=min_reset",
      "+test=apb",
      "+test=busy_table",
      "+test=full_range"
    ],
    "defines": [
      "BENCH_PORTS_ONLY"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pbs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pbs_core/setup.tcl",
    "sdc": [
      "constraints/pbs_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ext_product_cycles",
    "claimed": 1536
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
