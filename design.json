{
  "top": "ascella_ll",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/elastic_buffer.sv",
    "rtl/lane_rx.sv",
    "rtl/deskew.sv",
    "rtl/lane_tx.sv",
    "rtl/control_crc.sv",
    "rtl/lcrc_update.sv",
    "rtl/ecrc_update.sv",
    "rtl/rx_link.sv",
    "rtl/rx_buffer.sv",
    "rtl/tag_table.sv",
    "rtl/replay_buffer.sv",
    "rtl/replay_ctrl.sv",
    "rtl/tx_link.sv",
    "rtl/event_counter.sv",
    "rtl/core_registers.sv",
    "rtl/ahb_slave.sv",
    "rtl/ahb_regs.sv",
    "rtl/ascella_ll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_locked",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ascella_ll_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/partner_link.sv",
      "tb/transaction_model.sv",
      "tb/ascella_ll_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lane_plus",
      "+test=lane_minus",
      "+test=errors",
      "+test=retry",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=regs",
      "+test=credit",
      "+test=init +verilator+rand+reset+1",
      "+test=deskew",
      "+test=shift",
      "+test=framing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ascella_ll_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
