{
  "top": "marlin_cas",
  "files": [
    "rtl/marlin_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/completion.sv",
    "rtl/ctx_store.sv",
    "rtl/dispatcher.sv",
    "rtl/engine.sv",
    "rtl/engine_sorter.sv",
    "rtl/ingress.sv",
    "rtl/lock_bank.sv",
    "rtl/lock_xbar.sv",
    "rtl/mbist.sv",
    "rtl/mem_port.sv",
    "rtl/reset_sync.sv",
    "rtl/snapshot.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_flag_sync.sv",
    "rtl/tap.sv",
    "rtl/marlin_cas.sv"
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
      "tb/marlin_scoreboard_pkg.sv",
      "tb/marlin_stimulus_pkg.sv",
      "tb/marlin_req_driver.sv",
      "tb/marlin_rsp_monitor.sv",
      "tb/marlin_axi_memory.sv",
      "tb/marlin_apb_master.sv",
      "tb/marlin_tap_driver.sv",
      "tb/marlin_cas_tb.sv",
      "tb/marlin_cas_bist_reset_tb.sv"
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