{
  "top": "vault_ctrl",
  "files": [
    "rtl/apb_regs.v",
    "rtl/atomic_unit.v",
    "rtl/bank_queue.v",
    "rtl/bank_sched.v",
    "rtl/cdc_handshake.v",
    "rtl/clock_gate.v",
    "rtl/core_regs.v",
    "rtl/datapath.v",
    "rtl/issue_queue.v",
    "rtl/lock_table.v",
    "rtl/rd_path.v",
    "rtl/req_decode.v",
    "rtl/request_channel.v",
    "rtl/reset_sync.v",
    "rtl/rsp_path.v",
    "rtl/secded_correct.v",
    "rtl/secded_decode.v",
    "rtl/secded_encode.v",
    "rtl/sram_2p_128x64.v",
    "rtl/sram_2p_64x64.v",
    "rtl/sram_array.v",
    "rtl/sync_2ff.v",
    "rtl/wr_path.v",
    "rtl/vault_ctrl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vault_ctrl_tb",
    "files": [
      "tb/vault_tb_pkg.sv",
      "tb/vault_ref_model.sv",
      "tb/vault_dram_model.sv",
      "tb/vault_switch_model.sv",
      "tb/vault_apb_driver.sv",
      "tb/vault_ctrl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=atomic",
      "+test=locks",
      "+test=columns",
      "+test=batching",
      "+test=ecc",
      "+test=ecc +rd_delay=1",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vault_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vault_ctrl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_bus_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
