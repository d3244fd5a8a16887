{
  "top": "vashka_src",
  "files": [
    "rtl/basis_gen.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/delay_line.sv",
    "rtl/downconvert.sv",
    "rtl/frame_handoff.sv",
    "rtl/halfband_decimator.sv",
    "rtl/ingress.sv",
    "rtl/interp_stage1.sv",
    "rtl/interp_stage2.sv",
    "rtl/isqrt.sv",
    "rtl/lms_update.sv",
    "rtl/mixer_multiply.sv",
    "rtl/multiply_16x16.sv",
    "rtl/nco_mixer.sv",
    "rtl/nco_table.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/subtractor.sv",
    "rtl/tap_window.sv",
    "rtl/vashka_src.sv",
    "rtl/weight_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_f_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_h_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vashka_src_tb",
    "files": [
      "tb/vashka_src_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=packets",
      "+case=weights",
      "+case=delay",
      "+case=freeze",
      "+case=adapt",
      "+case=reset_start,resets,reset_alone +verilator+rand+reset+2 +verilator+seed+4",
      "+case=reset_start,reset_all,reset_cross +verilator+rand+reset+2 +verilator+seed+5",
      "+case=reset_start,sync +verilator+rand+reset+2 +verilator+seed+6",
      "+case=us_gap",
      "+case=bins",
      "+case=test_clock"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vashka_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vashka_src_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cancelled_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
