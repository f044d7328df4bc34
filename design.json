{
  "top": "lanus_eq",
  "files": [
    "rtl/lanus_eq_sync.sv",
    "rtl/lanus_eq_reset_sync.sv",
    "rtl/lanus_eq_clock_gate.sv",
    "rtl/lanus_eq_sram.sv",
    "rtl/lanus_eq_port.sv",
    "rtl/lanus_eq_chip_buffer.sv",
    "rtl/lanus_eq_mult_pool.sv",
    "rtl/lanus_eq_tap_bank.sv",
    "rtl/lanus_eq_fir.sv",
    "rtl/lanus_eq_updater.sv",
    "rtl/lanus_eq_scrambler.sv",
    "rtl/lanus_eq_despreader.sv",
    "rtl/lanus_eq_slicer.sv",
    "rtl/lanus_eq_respreader.sv",
    "rtl/lanus_eq_symbol_store.sv",
    "rtl/lanus_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "port_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lanus_eq_tb",
    "files": [
      "tb/lanus_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=reload",
      "+case=scrambler",
      "+case=shadows",
      "+case=core_reset",
      "+case=port_reset",
      "+case=resets_min",
      "+case=overrun",
      "+case=limits",
      "+case=backpressure",
      "+case=isolated_access",
      "+cases=tests/cases/resets_alone +case=resets_min +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lanus_eq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}