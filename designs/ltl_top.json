{
  "top": "ltl_top",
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
    "rtl/port/ltl_port.sv",
    "rtl/top/ltl_sram_256x128.sv",
    "rtl/top/ltl_win_bank.sv",
    "rtl/top/ltl_mcast.sv",
    "rtl/top/ltl_mgmt.sv",
    "rtl/top/ltl_rst.sv",
    "rtl/top/ltl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "p0_rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "p1_rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "p2_rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "p3_rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    },
    {
      "port": "p4_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "p4_rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    },
    {
      "port": "p5_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "p5_rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    },
    {
      "port": "p6_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "p6_rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    },
    {
      "port": "p7_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "p7_rx_clk",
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
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p0_rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_rx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ltl_tb",
    "files": [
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ltl_ref.py",
  "macros": [
    "fakeram_256x128",
    "ltl_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ltl_top/config.mk",
    "sdc": [
      "constraints/ltl_top_func.sdc"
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
