{
  "top": "obf_bank",
  "files": [
    "rtl/obf_pkg.sv",
    "rtl/obf_bank.sv",
    "rtl/obf_bank_combine.sv",
    "rtl/obf_bank_datapath.sv",
    "rtl/obf_bank_ingress.sv",
    "rtl/obf_clock_gate.sv",
    "rtl/obf_drain_sequencer.sv",
    "rtl/obf_first_touch.sv",
    "rtl/obf_fp32_add.sv",
    "rtl/obf_row_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "obf_tb",
    "files": [
      "rtl/obf.sv",
      "rtl/obf_apb_slave.sv",
      "rtl/obf_axi_master.sv",
      "rtl/obf_counter.sv",
      "rtl/obf_crossbar.sv",
      "rtl/obf_drain_merge.sv",
      "rtl/obf_lane_ingress.sv",
      "rtl/obf_registers.sv",
      "rtl/obf_reset_sync.sv",
      "rtl/obf_shrink.sv",
      "rtl/obf_staging_sram.sv",
      "rtl/obf_sync.sv",
      "tb/obf_model_pkg.sv",
      "tb/obf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=drain_rate +seed=2",
      "+test=same_row +seed=3",
      "+test=drain_traffic +seed=4",
      "+test=drain_traffic +seed=5",
      "+test=shrink_edges +seed=6",
      "+test=apb +seed=7",
      "+test=fp32 +seed=8",
      "+test=reset_core +seed=9 +verilator+rand+reset+2",
      "+test=reset_apb +seed=10 +verilator+rand+reset+2",
      "+test=reset_transfer +seed=11 +verilator+rand+reset+2",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/obf_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/obf_bank_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
