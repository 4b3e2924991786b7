{
  "top": "pec_engine",
  "files": [
    "build/dosemax/src/rtl/pec_pkg.sv",
    "build/dosemax/src/rtl/pec_sync.sv",
    "build/dosemax/src/rtl/pec_reset_sync.sv",
    "build/dosemax/src/rtl/pec_clock_gate.sv",
    "build/dosemax/src/rtl/pec_sram_256x128.sv",
    "build/dosemax/src/rtl/pec_sram_256x64.sv",
    "build/dosemax/src/rtl/pec_apb_regs.sv",
    "build/dosemax/src/rtl/pec_ingest.sv",
    "build/dosemax/src/rtl/pec_row_filter.sv",
    "build/dosemax/src/rtl/pec_column_filter.sv",
    "build/dosemax/src/rtl/pec_term.sv",
    "build/dosemax/src/rtl/pec_sequencer.sv",
    "build/dosemax/src/rtl/pec_output.sv",
    "build/dosemax/src/rtl/pec_dose_max.sv",
    "build/dosemax/src/rtl/pec_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.88888, "target_ns": 0.88888},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pec_engine_tb",
    "files": ["build/dosemax/src/tb/pec_reference_pkg.sv", "build/dosemax/src/tb/pec_apb_master.sv", "build/dosemax/src/tb/pec_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=terms", "+test=extremes", "+test=stalls +seed=1",
                 "+test=stalls +seed=2", "+test=registers", "+test=framing", "+test=core_reset",
                 "+test=apb_reset", "+test=collisions"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pec_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "eco/dosemax/config.mk", "sdc": ["constraints/pec_engine_func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
