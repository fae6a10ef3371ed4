{
  "top": "ltl_port",
  "files": [
    "rtl/port/ltl_pkg.sv",
    "rtl/port/ltl_sync.sv",
    "rtl/port/ltl_icg.sv",
    "rtl/port/ltl_cdc_fifo.sv",
    "rtl/port/ltl_xbi.sv",
    "rtl/port/ltl_pack.sv",
    "rtl/port/ltl_retry.sv",
    "rtl/port/ltl_txframe.sv",
    "rtl/port/ltl_rxcheck.sv",
    "rtl/port/ltl_unpack.sv",
    "rtl/port/ltl_link.sv",
    "rtl/port/ltl_cfg.sv",
    "rtl/port/ltl_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ltl_tb",
    "files": [
      "rtl/top/ltl_sram_256x128.sv",
      "rtl/top/ltl_win_bank.sv",
      "rtl/top/ltl_mcast.sv",
      "rtl/top/ltl_mgmt.sv",
      "rtl/top/ltl_rst.sv",
      "rtl/top/ltl_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/ltl_tb_pkg.sv",
      "tb/ltl_tb_link.sv",
      "tb/ltl_tb_xbar.sv",
      "tb/ltl_tb_mcast.sv",
      "tb/ltl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=onevc",
      "+test=mcast",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=reset_all",
      "+test=deadlink",
      "+test=errors +seed=2",
      "+test=reset_all +seed=2"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ltl_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ltl_port/config.mk",
    "sdc": [
      "constraints/ltl_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
