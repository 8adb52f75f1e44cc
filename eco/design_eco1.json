{
  "top": "marlin_cas",
  "files": [
    "build/eco1/src/rtl/marlin_pkg.sv",
    "build/eco1/src/rtl/apb_regs.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/completion.sv",
    "build/eco1/src/rtl/ctx_store.sv",
    "build/eco1/src/rtl/dispatcher.sv",
    "build/eco1/src/rtl/engine.sv",
    "build/eco1/src/rtl/engine_sorter.sv",
    "build/eco1/src/rtl/ingress.sv",
    "build/eco1/src/rtl/lock_bank.sv",
    "build/eco1/src/rtl/lock_xbar.sv",
    "build/eco1/src/rtl/mbist.sv",
    "build/eco1/src/rtl/mem_port.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/snapshot.sv",
    "build/eco1/src/rtl/sram_1p.sv",
    "build/eco1/src/rtl/sram_2p.sv",
    "build/eco1/src/rtl/sync_bit.sv",
    "build/eco1/src/rtl/reset_flag_sync.sv",
    "build/eco1/src/rtl/tap.sv",
    "build/eco1/src/rtl/marlin_cas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marlin_cas_bist_reset_tb",
    "files": [
      "model/ref/marlin_ref_pkg.sv",
      "build/eco1/src/tb/marlin_scoreboard_pkg.sv",
      "build/eco1/src/tb/marlin_stimulus_pkg.sv",
      "build/eco1/src/tb/marlin_req_driver.sv",
      "build/eco1/src/tb/marlin_rsp_monitor.sv",
      "build/eco1/src/tb/marlin_axi_memory.sv",
      "build/eco1/src/tb/marlin_apb_master.sv",
      "build/eco1/src/tb/marlin_tap_driver.sv",
      "build/eco1/src/tb/marlin_cas_tb.sv",
      "build/eco1/src/tb/marlin_cas_bist_reset_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=2",
      "+test=locks +seed=3",
      "+test=errors +seed=4",
      "+test=capacity +seed=5",
      "+test=apb +seed=6",
      "+test=bist +seed=7",
      "+test=resets +seed=8",
      "+test=crossings +seed=9",
      "+test=random +seed=10",
      "+test=bist_fault +seed=11 +stuck_instance=g_bank[4]. +stuck_macro=fakeregfile_32x46 +stuck_address=19 +stuck_bit=13 +stuck_value=1",
      "+test=bist +seed=12 +bist_start_under_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/marlin_ref_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
