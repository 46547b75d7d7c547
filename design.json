{
  "top": "tangier_oca",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/metal_tie.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/multiplier_array.sv",
    "rtl/divider.sv",
    "rtl/ref_capture.sv",
    "rtl/fb_capture.sv",
    "rtl/align_sequencer.sv",
    "rtl/fft_engine.sv",
    "rtl/spectrum_product.sv",
    "rtl/peak_search.sv",
    "rtl/farrow_resampler.sv",
    "rtl/lag_correlator.sv",
    "rtl/ls_fit.sv",
    "rtl/stream_out.sv",
    "rtl/aclr_unit.sv",
    "rtl/cfg_regs.sv",
    "rtl/spare_group.sv",
    "rtl/tangier_oca.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 10.85, "target_ns": 10.85},
    {"port": "clk_tx", "period_ns": 16.275, "target_ns": 16.275},
    {"port": "clk_cfg", "period_ns": 21.7, "target_ns": 21.7},
    {"port": "clk_orx", "period_ns": 16.275, "target_ns": 16.275},
    {"port": "clk_scan", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tx_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_orx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tangier_oca_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/stream_monitor.sv",
      "tb/tangier_oca_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lags_small",
      "+test=lags_large",
      "+test=aclr",
      "+test=idle_gap",
      "+test=phases +then=orx_period",
      "+test=backpressure +seed=3",
      "+test=registers +seed=5",
      "+test=reset_core +seed=7",
      "+test=reset_cfg +seed=11",
      "+test=reset_capture +seed=13",
      "+test=reset_all +seed=17 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tangier_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": null,
  "goal": {"figure": "bench_alignment_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
