{
  "top": "singaraja_pme",
  "files": [
    "rtl/pme_reset_sync.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_sram_256x64.sv",
    "rtl/pme_twiddle.sv",
    "rtl/pme_lane_booth.sv",
    "rtl/pme_lane_partial.sv",
    "rtl/pme_lane_tree.sv",
    "rtl/pme_lane.sv",
    "rtl/pme_regfile.sv",
    "rtl/pme_fill.sv",
    "rtl/pme_drain.sv",
    "rtl/pme_bank_sched.sv",
    "rtl/pme_load.sv",
    "rtl/pme_unload.sv",
    "rtl/pme_influence.sv",
    "rtl/pme_sequencer.sv",
    "rtl/pme_control.sv",
    "rtl/pme_axi.sv",
    "rtl/singaraja_pme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "axi_clk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pme_tb",
    "files": ["tb/pme_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=axi",
      "+test=table",
      "+test=cases",
      "+test=reset_core +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_core +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_axi +seed=1 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_axi +seed=2 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +seed=2 +verilator+rand+reset+2 +verilator+seed+6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_convolution_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
