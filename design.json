{
  "top": "snowbell_rfa",
  "files": [
    "rtl/rfa_pkg.sv",
    "rtl/rfa_clock_mux.sv",
    "rtl/rfa_clock_gate.sv",
    "rtl/rfa_sync.sv",
    "rtl/rfa_reset_sync.sv",
    "rtl/rfa_line_in.sv",
    "rtl/rfa_compactor.sv",
    "rtl/rfa_faw_hunter.sv",
    "rtl/rfa_framer.sv",
    "rtl/rfa_sram_256x128.sv",
    "rtl/rfa_deinterleaver.sv",
    "rtl/rfa_dec_port.sv",
    "rtl/rfa_deframer.sv",
    "rtl/rfa_cli_fifo.sv",
    "rtl/rfa_clock_control.sv",
    "rtl/rfa_counters.sv",
    "rtl/rfa_apb_regs.sv",
    "rtl/snowbell_rfa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_line", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cli", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_line_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cli_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rfa_tb",
    "files": ["model/rfa_model_pkg.sv", "tb/rfa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hunt",
      "+test=lockloss",
      "+test=disable",
      "+test=gaps",
      "+test=rate +cli_ppm=-11000",
      "+test=rate +cli_ppm=11000",
      "+test=reset_line",
      "+test=reset_cli",
      "+test=reset_apb",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfa_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
