{
  "top": "fse",
  "files": [
    "rtl/fse_gf_pkg.sv",
    "rtl/fse.sv",
    "rtl/fse_axi_port.sv",
    "rtl/fse_bm_solver.sv",
    "rtl/fse_capture.sv",
    "rtl/fse_chien.sv",
    "rtl/fse_clock_divider.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_core_access.sv",
    "rtl/fse_counts.sv",
    "rtl/fse_decoder.sv",
    "rtl/fse_event_counters.sv",
    "rtl/fse_histogram.sv",
    "rtl/fse_intake.sv",
    "rtl/fse_intervals.sv",
    "rtl/fse_outcome.sv",
    "rtl/fse_ram_128x64.sv",
    "rtl/fse_ram_256x128.sv",
    "rtl/fse_ram_256x64.sv",
    "rtl/fse_regfile_128x64.sv",
    "rtl/fse_regfile_64x64.sv",
    "rtl/fse_registers.sv",
    "rtl/fse_revision.sv",
    "rtl/fse_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fse_tb",
    "files": [
      "tb/fse_reference.sv",
      "tb/fse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collide",
      "+test=capture",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=clear",
      "+test=preload +preload=carry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
